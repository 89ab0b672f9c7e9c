# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
at 1.125 GHz, a strip six times as wide as it is tall, with 18 SRAM macros
and its own 2:1 and 4:1 clock dividers.

![Routed layout of release 1.5](doc/images/rfc_routed.png)

## Targets and results

Release 1.4 (commit 36f44a3) is signed off, and `build/final` is the
database to hand over. The [release notes](doc/release_notes.rst) give every
release with its commit, its runs and its figures against the release
before. Every figure below names the run that made it, and all are of the
release 1.4 layout. Run `signoff-11` is
`make signoff SIGNOFF_ARGS=--record THREADS=8` on a clean clone of commit
944c8ff: it rebuilt synthesis and the layout to GDS, ran the sign-off command and every own check, and recorded
`runs/signoff.csv` (record `runs/signoff-11.rst`). "Final report" is the
flow's final timing report of the same run, on the flow's own extraction.
Run `tree-03` built the same layout byte for byte, and the enable and
`scan_en` reports were made on it.

| Target | Limit | Result | Margin | Run | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed (record run), 29 passed with the release bars | | `signoff-11`, `release-1.4` | met |
| Own checks | all pass | 7 of 7: floorplan, feed points, scan shift, four-state, clock report, crossing report, SLVT | | `signoff-11` | met |
| Clock network power at the workload | 7.5 mW | 6.69 mW | 0.81 mW | `signoff-11` | met |
| Power at the workload | 62.5 mW | 60.93 mW | 1.57 mW | `signoff-11` | met |
| Setup, sign-off, both modes | 0 ps | +51.5 ps (func, slow), +6,079.2 ps (shift, slow, from `scan_en`; +772.5 ps on the recovery of `rst_n`) | 51.5 ps | `signoff-11` | met |
| Hold, sign-off | 0 ps | +7.0 ps (func and shift, fast) | 7.0 ps | `signoff-11` | met |
| Setup, slow corner, extracted | 0 ps | CLK +48.8, DIV2 +122.7, DIV4 +446.8, HCLK +462.1, SCLK +5,016.7 | 48.8 ps | final report, `signoff-11` | met |
| Hold, fast corner, extracted | 0 ps | CLK +7.3, DIV2 +9.4, DIV4 +9.9, HCLK +20.5, SCLK +7.3 | 7.3 ps | final report, `signoff-11` | met |
| CLK insertion, skew (slow / fast) | 350 ps with 15 ps of margin, 80 ps | 326.3 / 28.7 ps, 220.2 / 29.0 ps | 23.7 ps | clock report, `signoff-11` | met, 8.7 ps beyond the margin |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 318.1 / 29.7 ps, 213.1 / 26.0 ps | 101.9 ps | clock report, `signoff-11` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 292.5 / 17.4 ps, 189.7 / 14.5 ps | 127.5 ps | clock report, `signoff-11` | met |
| Skew at crossing registers (slow / fast) | 80 ps | worst 42.9 / 34.4 ps (DIV4>CLK) | 37.1 ps | clock report, `signoff-11` | met |
| Crossing groups, worst setup / hold | 0 ps | all six groups met at both corners; HCLK>CLK keeps 110.1 ps of its 888 ps bound | 19.1 ps (CLK>DIV2 hold, fast) | crossing report, `signoff-11` | met |
| Gate enables, worst setup (slow) | 0 ps | CLK +119.3, DIV2 +331.8, DIV4 +2,183.9, HCLK +1,932.9 ps | 119.3 ps | `make enable-report`, `tree-03` | met |
| `scan_en` in the shift mode, worst setup / hold | 0 ps | +6,063.0 ps (slow), +122.7 ps (fast), at every scan flop and gate | 122.7 ps | `make scan-enable-report`, `tree-03` | met |
| Static IR drop | 3% a rail | VDD 0.96% (6.71 mV), VSS 1.18% (8.24 mV) at 60.93 mW | 1.82 points | `signoff-11` | met, estimate (typical-only macro power) |
| Die area | 54,000 um2 | 53,581.5 um2, 567.000 x 94.500 um | 418.5 um2 | `signoff-11` | met |
| SLVT share | 32% | 4.3% | | `make slvt-share`, `signoff-11` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations | | `signoff-11` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 17,380 scan flops (791 at most), all shifted with every gate open | | `make scan-shift`, `signoff-11` | met |
| Size | 100,000 locked | 63,114 cells after synthesis, 18 macros | | `signoff-11` | under the limit, over the 50,000 estimate (floorplan chapter, Size by unit) |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 | | testbench `test=workload`, `signoff-11` | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 30.86, 3.00 bubbles a fetch | | testbench `test=workload`, `signoff-11` | met |
| Testbench | 12 runs pass | 12 of 12 on the RTL, and on the synthesized and final netlists from every start | | `signoff-11`, and CI | met |
| LANES = 1 and 3 | every run passes | every run passes at both | | `make bench-lanes` in the CI dry run of the final commit | met |
| Mutants | 85% and 70% of control | 100% and 95.0%, one survivor in control logic (open items) | | `signoff-11` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.6% branches | | `signoff-11` | met |
| Equivalence, sign-off | routed netlist equal to RTL | equiv 6 of 6 items, rtl 7 of 7 | | `signoff-11` | met |
| Hand-off read-back | every check within 10 ps | 3,528 of 3,528, the largest 1.1 ps | 8.9 ps | `release-1.4` | met |

Figures that depend on the SRAM macros rest on their typical-only timing and
power views and are estimates. The block is flat, so the sign-off timing is
the flat timing of the whole design, and no separate flat-timing run is
needed. The sign-off command's rtl check proves 54,553 of 55,034 compare
points and rests 481 on 20,000 random cycles.

## Open items

`signoff/pending` holds no row. A miss of a sign-off check stands there
under its check's key, and a miss of an own check under a key of the
project's own without a colon (such as `clock-report`), each with its figure
and cause. These weaknesses remain in release 1.4:

- The tree is balanced on the tree step's estimate at the slow corner. That
  estimate's error differs by tap (from -11 to +3 ps), and LVT and SLVT paths
  scale apart towards the fast corner, so only the clock report of the
  routed layout counts (design review, T4 and T5). The balance leaves the
  `CLK` leaf drivers from -19.4 to +13.5 ps of their target at the estimate,
  and 246 leaf drivers still carry a pad (run `tree-03`).
- The pins were placed anew inside their edge regions, because the pin step
  orders each region by the netlist: 967 of 1,066 pins moved against the
  release 1.3 abstract, by 4.0 um at the median and 185.1 um at most
  (integration notes, History, Release 1.4). Holding them to the release 1.3 places
  needs a pin table from that layout and a new build, which was not made.
- Two outputs lie behind another output's net (`axi_wdata[98]` behind
  `scan_out[1]`, `axi_awaddr[36]` behind `scan_out[6]`), so their views
  assume the constraints' 10 fF on those pins.
- The latest `CLK` pin is the data macro of the first header cache way
  (326.3 ps), so the `CLK` insertion keeps 8.7 ps beyond its 15 ps margin.
- 159 gates and copies drive four registers or fewer, and 64 a single
  register. Merging such clusters and wider branches would save more power,
  and were not tried (design review, T8).
- The worst functional setup, +51.5 ps, is the AXI read port (`axi_rvalid`
  into the enables of `u_axi.r_data_q`), because the balance raised the mean
  `CLK` latency that the port budgets count from while these registers stay
  early (runs `tree-02` and `tree-03`). Hold has 7.0 ps of margin at
  sign-off.
- The post-route ECO takes the data pins' shift-mode tester minimum 10 ps
  early. Reading the wires before the constraints did not remove the
  difference to sign-off, which lies in the register that the port budgets
  count from: the flow's timer and the sign-off command pick different
  registers near the mean arrival (run `tree-03`).
- One mutant survives the testbench in run `signoff-11`, so the mutant
  figures are 100% and 95.0% (bars 85% and 70%): bit 25 of `CNT_MISSES`
  stuck at 0. A write clears the counter and nothing presets it, so the bit
  needs 2^25 missing lookups, about 144 ms of simulated time at the `flush`
  run's rate. No test through the ports reaches it within the bench's time.
- A second draw of the mutant check (`--seed 2`) leaves two survivors in
  logic of release 1.2 (run `mutants-02`). #8 inverts the miss table's replay
  entry test for entry 6 alone, and the replay steps of the hazards run do
  not catch it, for a reason that was not found. #20 holds the read enable of
  the first return buffer quarter at 1, which no test through the ports can
  see. The bench is locked for release 1.4, so #8 keeps no new test.
- Two parts of the stride change under traffic were never seen to fail on a
  bad input: the wait for the compressor's rows and the marking of the frame
  in flight (run `mutants-02`). The bench's scoreboard keys a region by the
  stride that it last saw, so a region open across a stride change lands
  under two keys, which the test works around.
- The memory model of the bench merges a partly written beat into the
  simulator's default for an absent beat, which is random in the netlist
  runs. No check reads such a half today, as far as the runs show, but a
  future check could (design review, E7).
- The sign-off command's rtl check rests 481 of 55,034 compare points on
  random simulation, and the equivalence step proves registers one by one
  only from the synthesized to the placed netlist. The register-paired proof
  from the RTL ended inconclusive (tools/README.rst).
- The wide trunks still jog to M7 at the M9 straps (run `clk-04`).
- The macros have typical-only timing and power views, so macro paths, the
  drop and the power are estimates. The macro share of the power saving of
  release 1.1, 52.5 mW, rests on the views' charge for every clock edge
  (clocking chapter, Power and clock gating). The sign-off DRC leaves 73,705
  markers in 17 rules that stock blocks also break unjudged (its figure
  `drc_stock_markers`).
- At `LANES` = 2 the simulator gives a decode figure of 31.28 and the sign-off
  run 30.86. The testbench passes a block's two random offsets as arguments of
  one call, and the two simulators evaluate them in opposite order, so they
  place different blocks (run `decode-01`). The goal rests on the sign-off
  figure, and `make bench-lanes` runs a different draw from sign-off.
- One random draw of the workload in 21 has a fetch mix whose two-set ceiling
  (30.27) lies below the goal. The sign-off run uses the default draw.
- Fetch coordinates reach 8191, so in frames of more than 512 regions across
  or down no block can start beyond that column or row.

## Building

You need the installed tools that [tools/README.rst](tools/README.rst)
lists for synthesis, the router, the simulator and the equivalence check,
with their versions and the steps that each runs. You also need OpenROAD,
Verilator, Yosys, KLayout, rumur, and the machine's `signoff` command, which
is the project's sign-off. Only its verdict SIGNOFF PASS signs the block off.
Make `build` a link to a folder outside the checkout if you want builds to
survive a fresh clone.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, the testbench at `LANES` = 1 and 3, mutants, coverage, synthesis, layout through placement, floorplan and feed-point checks, equivalence, early sign-off |
| `make signoff` | every stage to GDS, then the whole sign-off run of `signoff/rfc.toml` and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make own-checks` | the own checks on the final layout, each report made again: floorplan, feed points, scan shift, four-state simulation, clock report, crossing report, SLVT share |
| `make eco` | the post-route repair stage on the routed database |
| `make feed-points` | the sign-off feed points, generated from the placed DEF into `signoff/rfc.toml` |
| `make bench-lanes` | the top-level testbench at `LANES` = 1 and 3 through the simulator |
| `make handoff` | the hand-off views of `build/final`: GDS, abstract LEF, Liberty at both corners, netlists, SPEF, both modes' SDCs and the port sheet |
| `make handoff-readback` | the views read back as integration uses them |
| `make crossing-report`, `make unit-size` | the crossing report and the size table of the units, with the clock gates of each domain |
| `make dead-cells` | the cells that drive no register, macro or port, in the database of every layout stage |
| `make enable-report` | the worst clock gate enable paths of each clock, placed and on the final layout |
| `make scan-enable-report` | the worst `scan_en` paths of the shift mode at both corners, by scan flop, gate and clock unit enable |
| `make power-split` | the sign-off power by group, register group and macro, and the clock network by tree stage with its cells, from a sign-off run's power check and the layout's DEF (`POWER_RUN`, `POWER_DEF`) |
| `make power-split-checks` | the split by tree stage on four bad copies, each of which must fail |
| `make xcheck-gate-broken` | the four-state run on a copy with one unknown gate enable, which must fail |
| `make model` | the header cache's Murphi models (outside CI) |
| `make coverage` | line and branch coverage of the testbench runs |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make xcheck` | the four-state simulation after reset |
| `make routed-picture`, `make tree-picture` | pictures of the routed layout and of the clock tree's drivers by stage; `doc-routed-picture` and `doc-tree-picture` copy them into `doc/images` |

`make tree-power` prices every cell of the tree step's database at the
typical corner and splits the clock network by stage (clocking chapter,
Power budget by stage).
`scripts/clock_trace.tcl` prints the clock path of one register stage by
stage, with each cell, wire length, layer and delay (see `runs/clk-04.rst`).

CI runs `.ci/run`, which installs the Debian packages and calls `make ci`.

## Documents

The documents are in `doc/`:

| Document | Contents |
|---|---|
| [Kaduna-RFC specification](doc/spec.rst) | how the block works, its clocks, resets, ordering rules and port budgets |
| [Kaduna-RFC interface](doc/interface.rst) | ports, registers and memory formats |
| [Kaduna-RFC units](doc/units.rst) | signals between units |
| [Header cache](doc/header_cache.rst) | the header cache pipeline, its ordering rules and protocol models |
| [Floorplan](doc/floorplan.rst) | outline, zones and macros, pins, power grid and scan |
| [Clock tree](doc/clocking.rst) | clock structure, insertion delay, skew and clock power |
| [Integration](doc/integration.rst) | hand-off views, port timing sheet, crossing report and skew table |
| [Design review](doc/design_review.rst) | each failing case found by review, with its fix and the run that covers it |
| [Release notes](doc/release_notes.rst) | every release with its commit, runs and figures |

The reference model is [model/rfc_model.py](model/rfc_model.py), the tools
that run synthesis, routing, simulation and equivalence are described in
[tools/README.rst](tools/README.rst), and [runs/](runs/) records the layout
runs.
