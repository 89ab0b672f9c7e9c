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

Release 1.5 (commit c73a5a2) is signed off, and `build/final` is the
database to hand over. It puts every pin where a committed pin map puts it
and every output on a buffer of its own, on the RTL of release 1.4. The
[release notes](doc/release_notes.rst) give every release with its commit,
its runs and its figures against the release before. Every figure below
names the run that made it, and all are of the release 1.5 layout. Run
`signoff-12` is `make signoff SIGNOFF_ARGS=--record THREADS=8` on a clean
clone of commit 1937c0b: it rebuilt synthesis and the layout to GDS, ran the
sign-off command and every own check, and recorded `runs/signoff.csv`
(record `runs/signoff-12.rst`). "Final report" is the flow's final timing
report of the same run, on the flow's own extraction. The enable and
`scan_en` reports were made on a build of the same scripts whose DEF is
byte-identical to that of run `signoff-12`.

| Target | Limit | Result | Margin | Run | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed (record run), 29 passed with the release bars | | `signoff-12`, `release-1.5` | met |
| Own checks | all pass | 8 of 8: floorplan, pins and output drivers, feed points, scan shift, four-state, clock report, crossing report, SLVT | | `signoff-12` | met |
| Pin map | every pin on the map | 1,064 of 1,064 pins where `flow/pin_map.csv` puts them, 612 of 612 outputs on a driver of their own | | `make check-floorplan`, `make check-ports`, `signoff-12` | met |
| Clock network power at the workload | 7.5 mW | 6.53 mW | 0.97 mW | `signoff-12` | met |
| Power at the workload | 62.5 mW | 60.80 mW | 1.70 mW | `signoff-12` | met |
| Setup, sign-off, both modes | 0 ps | +73.3 ps (func, slow), +775.5 ps (shift, slow, on the recovery of `rst_n`) | 73.3 ps | `signoff-12` | met |
| Hold, sign-off | 0 ps | +6.7 ps (func and shift, fast) | 6.7 ps | `signoff-12` | met, 0.3 ps below release 1.4 |
| Setup, slow corner, extracted | 0 ps | CLK +66.4, DIV2 +158.6, DIV4 +409.7, HCLK +378.9, SCLK +5,067.6 | 66.4 ps | final report, `signoff-12` | met |
| Hold, fast corner, extracted | 0 ps | CLK +6.6, DIV2 +7.8, DIV4 +9.2, HCLK +9.9, SCLK +6.6 | 6.6 ps | final report, `signoff-12` | met |
| CLK insertion, skew (slow / fast) | 350 ps with 15 ps of margin, 80 ps | 306.6 / 34.8 ps, 205.0 / 34.3 ps | 43.4 ps | clock report, `signoff-12` | met |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 308.1 / 29.8 ps, 203.9 / 23.3 ps | 111.9 ps | clock report, `signoff-12` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 308.0 / 20.0 ps, 204.2 / 18.8 ps | 112.0 ps | clock report, `signoff-12` | met |
| Skew at crossing registers (slow / fast) | 80 ps | worst 36.3 / 29.3 ps (DIV2>CLK, CLK>DIV2) | 43.7 ps | clock report, `signoff-12` | met |
| Crossing groups, worst setup / hold | 0 ps | all six groups met at both corners; HCLK>CLK keeps 121.2 ps of its 888 ps bound | 18.0 ps (CLK>DIV2 hold, fast) | crossing report, `signoff-12` | met |
| Gate enables, worst setup (slow) | 0 ps | CLK +104.8, DIV2 +356.0, DIV4 +2,263.9, HCLK +1,944.5 ps | 104.8 ps | `make enable-report` | met |
| `scan_en` in the shift mode, worst setup / hold | 0 ps | +5,986.5 ps (slow), +41.9 ps (fast), at every scan flop and gate | 41.9 ps | `make scan-enable-report` | met |
| Static IR drop | 3% a rail | VDD 0.96% (6.72 mV), VSS 1.12% (7.83 mV) at 60.80 mW | 1.88 points | `signoff-12` | met, estimate (typical-only macro power) |
| Die area | 54,000 um2 | 53,581.5 um2, 567.000 x 94.500 um | 418.5 um2 | `signoff-12` | met |
| SLVT share | 32% | 5.1% | | `make slvt-share`, `signoff-12` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations | | `signoff-12` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 17,380 scan flops (791 at most), all shifted with every gate open | | `make scan-shift`, `signoff-12` | met |
| Size | 100,000 locked | 63,114 cells after synthesis, 18 macros | | `signoff-12` | under the limit, over the 50,000 estimate (floorplan chapter, Size by unit) |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 | | testbench `test=workload`, `signoff-12` | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 30.86, 3.00 bubbles a fetch | | testbench `test=workload`, `signoff-12` | met |
| Testbench | 12 runs pass | 12 of 12 on the RTL, and on the synthesized and final netlists from every start | | `signoff-12`, and CI | met |
| LANES = 1 and 3 | every run passes | every run passes at both | | `make bench-lanes` in the CI dry run of the final commit | met |
| Mutants | 85% and 70% of control | 100% and 95.0% (default draw), 96.7% and 100% (`--seed 2`), survivors in the open items | | `signoff-12`, `mutants-03` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.6% branches | | `signoff-12` | met |
| Equivalence, sign-off | routed netlist equal to RTL | equiv 6 of 6 items, rtl 7 of 7 | | `signoff-12` | met |
| Hand-off read-back | every check within 10 ps | 3,528 of 3,528, the largest 2.0 ps | 8.0 ps | `release-1.5` | met |

Figures that depend on the SRAM macros rest on their typical-only timing and
power views and are estimates. The block is flat, so the sign-off timing is
the flat timing of the whole design, and no separate flat-timing run is
needed. The sign-off command's rtl check proves 54,561 of 55,034 compare
points and rests 473 on 20,000 random cycles.

## Open items

`signoff/pending` holds no row. A miss of a sign-off check stands there
under its check's key, and a miss of an own check under a key of the
project's own without a colon (such as `clock-report`), each with its figure
and cause. These weaknesses remain in release 1.5:

- Hold keeps 6.7 ps at sign-off, 0.3 ps less than release 1.4, on register
  to register paths inside the AXI slices at the fast corner. The post-route
  ECO repairs hold to its own margin of 2 ps, which was not raised, and the
  difference was not traced (run `signoff-12`).
- The `CLK` skew is 34.8 ps at the slow corner, 6.1 ps wider than in release
  1.4. The tree is balanced on the tree step's estimate at the slow corner,
  whose error differs by tap, and LVT and SLVT paths scale apart towards the
  fast corner, so only the clock report of the routed layout counts (design
  review, T4 and T5). The balance left the `CLK` leaf drivers from -22.5 to
  +17.3 ps of their target at the estimate, and 259 leaf drivers carry a pad
  (run `signoff-12`).
- The post-route ECO takes the data pins' shift-mode tester minimum 10 ps
  early, because the flow's timer and the sign-off command pick different
  registers near the mean arrival to count the port budgets from. On this
  placement the ECO adds about 920 hold buffers, and their padding of the
  AXI read data pins took the margin of `axi_rvalid` on the first build of
  the map, which the ECO's setup repair below 60 ps now takes back (run
  `pins-01`).
- The scan ports stand together in their region, 287.5 to 295.6 um on the
  south edge, while the chains are slices along the whole strip, so the
  wires from the chain ends to the ports add up to about 9,200 um and reach
  372 um. They are timed in the shift mode only (design review, P2).
- `axi_rready` and `axi_bready` leave the same register and stand 152 um
  apart, and each of the 114 tied outputs has a buffer behind its tie cell
  (design review, P5 and P6). Both need a change that was not made.
- 159 gates and copies drove four registers or fewer in the review of
  release 1.4. Merging such clusters and wider branches would save more
  power, and were not tried (design review, T8).
- One mutant survives the default draw, so the mutant figures are 100% and
  95.0% (bars 85% and 70%): bit 25 of `CNT_MISSES` stuck at 0. A write
  clears the counter and nothing presets it, so the bit needs 2^25 missing
  lookups, about 144 ms of simulated time at the `flush` run's rate. No test
  through the ports reaches it within the bench's time.
- The second draw (`--seed 2`) leaves #20, the read enable of the first
  return buffer quarter held at 1, which no test through the ports can see
  (run `mutants-02`). Its #8 is now caught by the hazards run (run
  `mutants-03`).
- The scoreboard takes the stride at its own row end, a few cycles apart
  from the block, so the stride change under traffic accepts a write-back at
  any place that a row can have and does not check that each row lies at
  exactly one of them (run `mutants-03`).
- The memory model of the bench merges a partly written beat into the
  simulator's default for an absent beat, which is random in the netlist
  runs. No check reads such a half today, as far as the runs show, but a
  future check could (design review, E7).
- The sign-off command's rtl check rests 473 of 55,034 compare points on
  random simulation, and the equivalence step proves registers one by one
  only from the synthesized to the placed netlist. The register-paired proof
  from the RTL ended inconclusive (tools/README.rst).
- The wide trunks still jog to M7 at the M9 straps (run `clk-04`).
- The macros have typical-only timing and power views, so macro paths, the
  drop and the power are estimates. The macro share of the power saving of
  release 1.1, 52.5 mW, rests on the views' charge for every clock edge
  (clocking chapter, Power and clock gating). The sign-off DRC leaves 72,568
  markers in rules that stock blocks also break unjudged (its figure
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
| `make ci` | the test command: testbench, the testbench at `LANES` = 1 and 3, mutants, coverage, synthesis, layout through placement, the pin map, floorplan and feed-point checks, equivalence, early sign-off |
| `make signoff` | every stage to GDS, then the whole sign-off run of `signoff/rfc.toml` and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make own-checks` | the own checks on the final layout, each report made again: floorplan, pins and output drivers of the final DEF, feed points, scan shift, four-state simulation, clock report, crossing report, SLVT share |
| `make pin-map`, `make check-pin-map` | write the pin map from the RTL top's ports without moving a committed pin; hold the committed map to its generator and show that grown buses move no pin |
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
| `make doc-pin-table`, `make doc-port-table` | the integration notes' tables of the pin groups and of the port timing, generated from the map and a release's port sheet |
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
| [Floorplan](doc/floorplan.rst) | outline, zones and macros, the pin map and its rules, power grid and scan |
| [Clock tree](doc/clocking.rst) | clock structure, insertion delay, skew and clock power |
| [Integration](doc/integration.rst) | hand-off views, the pin map with its tables, port timing, crossings and skew |
| [Design review](doc/design_review.rst) | each failing case found by review, with its fix and the run that covers it |
| [Release notes](doc/release_notes.rst) | every release with its commit, runs and figures |

The reference model is [model/rfc_model.py](model/rfc_model.py), the tools
that run synthesis, routing, simulation and equivalence are described in
[tools/README.rst](tools/README.rst), and [runs/](runs/) records the layout
runs.
