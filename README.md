# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
with a root clock of 1.125 GHz, or 1.25 GHz in the faster speed grade, on one
layout: a strip six times as wide as it is tall, with 18 SRAM macros and its
own 2:1 and 4:1 clock dividers.

![Routed layout of release 1.6](doc/images/rfc_routed.png)

## Targets and results

Release 1.6 (commit b7821d2) is signed off at 1.125 GHz, and `build/final`
is the database to hand over, for both speed grades. It closes the layout at
the 1.25 GHz grade (`CLK` 800 ps), with the RTL, outline, macros and pin map
of release 1.5. `signoff/rfc.toml` judges the 1.125 GHz grade and
`signoff/rfc_1250.toml` the 1.25 GHz grade on the same files. The
[release notes](doc/release_notes.rst) give every release with its commit,
its runs and its figures against the release before. Every figure below
names the run that made it, and all are of the release 1.6 layout. Run
`signoff-13` is the record: two clean clones that built synthesis and the
layout to GDS from commit 963791d, were advanced to e67564d, which changes
only `signoff/pending` and the specification, and each ran one configuration
with `--record` and every own check (record `runs/signoff-13.rst`). "Final report" is the
flow's final timing report of the same build, against the 1.25 GHz
constraints, on the extraction that sign-off also uses. The enable,
`scan_en` and hold buffer reports were made on the layout of run
`signoff-13`.

| Target | Limit | 1.125 GHz | 1.25 GHz | Run | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed (record), SIGNOFF PASS rfc: 29 passed with the release bars | SIGNOFF OPEN rfc_1250: 24 passed, open: bench, coverage, mutants, gatesim (record), SIGNOFF FAIL rfc_1250 with the release bars, which admit no open row: 25 passed, failed on the same four checks | `signoff-13`, `release-1.6` | met at 1.125 GHz; open at 1.25 GHz on the locked testbench's sync run |
| Own checks | all pass | 9 of 9: floorplan, pins and output drivers, feed points, scan shift, four-state, clock report, SLVT, crossing report at each grade | same | `signoff-13` | met |
| Pin map | every pin on the map | 1,064 of 1,064 pins where `flow/pin_map.csv` puts them, 612 of 612 outputs on a driver of their own | same layout | `make check-ports`, `signoff-13` | met |
| Clock network power at the workload | 7.5 mW; 8.3 mW | 7.34 mW | 8.14 mW | `signoff-13` | met, 0.16 mW of margin at each grade |
| Power at the workload | 62.5 mW; 69.4 mW | 61.61 mW | 68.08 mW | `signoff-13` | met |
| Setup, sign-off, func / shift (slow) | 0 ps | +131.2 / +764.5 ps | +42.4 / +675.6 ps | `signoff-13` | met |
| Hold, sign-off, func and shift (fast) | 0 ps | +7.6 ps | +7.6 ps | `signoff-13` | met, 0.6 ps above release 1.4 |
| Setup, slow corner, extracted | 0 ps | not timed: the flow closes at 800 ps | CLK +36.9, DIV2 +110.3, DIV4 +350.4, HCLK +267.1, SCLK +5,318.7 ps | final report, `signoff-13` | met |
| Hold, fast corner, extracted | 0 ps | CLK +7.6, DIV2 +8.1, DIV4 +8.2, HCLK +13.7, SCLK +7.6 ps | same | final report, `signoff-13` | met |
| CLK insertion, skew (slow / fast) | 350 ps with 15 ps of margin, 80 ps | 334.5 / 43.6 ps, 220.9 / 33.2 ps | same layout | clock report, `signoff-13` | met, 0.5 ps inside the margin |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 323.0 / 29.5 ps, 219.6 / 22.8 ps | same layout | clock report, `signoff-13` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 306.8 / 22.2 ps, 203.0 / 14.8 ps | same layout | clock report, `signoff-13` | met |
| Skew at crossing registers (slow / fast) | 80 ps | worst 33.3 / 21.7 ps (DIV4>CLK, CLK>DIV2) | same layout | clock report, `signoff-13` | met |
| Crossing groups, worst setup / hold | 0 ps | +140.3 ps (DIV2>CLK) / +17.6 ps (CLK>DIV2, fast); HCLK>CLK keeps 170.9 ps of its 888.888 ps bound | +51.4 ps (DIV2>CLK) / +17.6 ps; HCLK>CLK keeps 82.0 ps of its 800 ps bound | crossing report at each grade, `signoff-13` | met |
| Gate enables, worst setup (slow) | 0 ps | CLK +161.2 ps | CLK +72.3 ps | `make enable-report` | met |
| `scan_en` in the shift mode, worst setup / hold | 0 ps | +6,611.6 ps (slow), +94.7 ps (fast), at every scan flop and gate | same | `make scan-enable-report` | met |
| Static IR drop | 3% a rail | VDD 0.96%, VSS 1.03% at 61.61 mW | VDD 1.06%, VSS 1.14% at 68.08 mW | `signoff-13` | met, estimate (typical-only macro power) |
| Die area | 54,000 um2 | 53,581.5 um2, 567.000 x 94.500 um | same | `signoff-13` | met |
| SLVT share | 32% | 4.4% | same | `make slvt-share`, `signoff-13` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations | same | `signoff-13` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 17,380 scan flops, all shifted with every gate open | same | `make scan-shift`, `signoff-13` | met |
| Hold buffers | | 6,599, 538.63 um2 (5,030 in release 1.5) | same | `make hold-buffers`, `hold-01` | see the open items |
| Size | 100,000 locked | 63,101 cells after synthesis, 18 macros | same | `signoff-13` | under the limit, over the 50,000 estimate (floorplan chapter, Size by unit) |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 (4.5 Gsamples/s) | 16.00 (5.0 Gsamples/s) | testbench `test=workload`, `signoff-13` | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 30.86 (17.4 Gsamples/s), 3.00 bubbles a fetch | 30.86 (19.3 Gsamples/s) | testbench `test=workload`, `signoff-13` | met |
| Testbench | 12 runs pass | 12 of 12 on the RTL, and on the synthesized and final netlists from every start | 11 of 12: the sync run fails its all-phases check (open item) | `signoff-13`, and CI | met at 1.125 GHz |
| LANES = 1 and 3 | every run passes | every run passes at both | | `make bench-lanes` in the CI dry run of the final commit | met |
| Mutants | 85% and 70% of control | 100% and 95.0% (default draw) | not judged: the check stops on the sync run | `signoff-13` | met at 1.125 GHz |
| Coverage | 90% lines and branches | 99.6% lines, 99.6% branches | not judged: the check stops on the sync run | `signoff-13` | met at 1.125 GHz |
| Equivalence, sign-off | routed netlist equal to RTL | equiv 6 of 6 items, rtl 7 of 7 | same | `signoff-13` | met |
| Hand-off read-back | every check within 10 ps | 3,528 of 3,528, the largest 3.2 ps | 3,528 of 3,528, the largest 3.2 ps | `release-1.6` | met |

Figures that depend on the SRAM macros rest on their typical-only timing and
power views and are estimates. The block is flat, so the sign-off timing is
the flat timing of the whole design, and no separate flat-timing run is
needed. Throughput in Gsamples/s is the per-cycle figure at the grade's
`DIV2` or `DIV4` rate.

## Open items

`signoff/pending` holds four rows, all under `rfc_1250`, so none can excuse
the 1.125 GHz sign-off. A miss of a sign-off check stands there under its
check's key, and a miss of an own check under a key of the project's own
without a colon (such as `clock-report`), each with its figure and cause.
These weaknesses remain in release 1.6:

- The 1.25 GHz grade is not signed off. The locked testbench's sync run
  reads STATUS 16 times on its 2.5 ns AHB clock and expects the phase field
  to show all four values. At the 0.8 ns root period the reads start only in
  root phases 0 and 2, so the run fails on the RTL and both netlists, and
  the coverage and mutant checks, which need every run to pass, stop on it.
  Every read matched the testbench's phase model, and every other check of
  the grade passed (runs `grade-01`, `signoff-13`). The testbench is locked,
  so the check stays as it is.
- The clock network keeps 0.16 mW of its goal at each grade (7.34 of
  7.5 mW, 8.14 of 8.3 mW). The tree step aimed the `CLK` leaf drivers at
  321.7 ps against 298.6 ps in release 1.5, on its estimate before routing,
  and padded 853 leaf drivers (246 in release 1.4), which draw 2.26 mW. The
  cause of the later target was not traced (clocking chapter, Known
  limits).
- The `CLK` skew is 43.6 ps at the slow corner in the clock report, against
  34.8 ps in release 1.5, whose report read the router's extraction (run
  `signoff-13`). The limit is 80 ps.
- The layout has 6,599 hold buffers (538.63 um2) against 5,030 in release
  1.5. The shift mode's data pins no longer need any (621 before), but the
  `CLK` register to register and scan input paths need 1,956 more at 800
  ps, and the functional inputs keep theirs, because the locked minimum of
  0 ps at the mean arrival is timed from a reference register at its early
  arrival against a capturing register at its late one. A trial without the
  router's padding at global route left 5,852 with +7.07 ps of hold, and
  was not taken (runs `hold-01`, `grade-01`).
- In the flow's merged constraints `SCLK` also reaches the registers through
  the logic that the free `scan_mode` leaves open, up to 2.7 ns late, so the
  flow's tester reference register is not sign-off's. With the tester's
  100 ps window no buffer depends on it, and sign-off judges the shift mode
  with its own constraints (run `hold-01`).
- The tester must change each data pin no earlier than 100 ps after the
  mean `SCLK` arrival in the shift mode (specification, Port budgets). A
  test program that drives the pins at the clock edge breaks this.
- The RTL changes that the review of the grade proposed (design review,
  S1 to S7) were not made, because the layout closed at 800 ps without them.
  The AXI input paths keep +42.4 ps at the grade.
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
  (run `mutants-02`). It was not run again on this release.
- The scoreboard takes the stride at its own row end, a few cycles apart
  from the block, so the stride change under traffic accepts a write-back at
  any place that a row can have and does not check that each row lies at
  exactly one of them (run `mutants-03`).
- The memory model of the bench merges a partly written beat into the
  simulator's default for an absent beat, which is random in the netlist
  runs. No check reads such a half today, as far as the runs show, but a
  future check could (design review, E7).
- The sign-off command's rtl check rests 490 of 55,034 compare points on
  random simulation (run `signoff-13`), and the equivalence step proves
  registers one by one only from the synthesized to the placed netlist. The
  register-paired proof from the RTL ended inconclusive (tools/README.rst).
- The wide trunks still jog to M7 at the M9 straps (run `clk-04`).
- The macros have typical-only timing and power views, so macro paths, the
  drop and the power are estimates. The macro share of the power saving of
  release 1.1, 52.5 mW, rests on the views' charge for every clock edge
  (clocking chapter, Power and clock gating). The sign-off DRC leaves 72,347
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
survive a fresh clone. Every layout stage closes at 800 ps. `GRADE=1125` or
`GRADE=1250` (the default) picks the grade that the reports judge, and the
constraints read the root clock period from `RFC_CLK_PERIOD`, which the
Makefile and both sign-off configurations set.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, the testbench at `LANES` = 1 and 3, the top-level test benches, mutants, coverage, synthesis, layout through placement, the pin map, floorplan and feed-point checks, the 1.25 GHz design description, equivalence, early sign-off of both grades |
| `make signoff` | every stage to GDS, then the whole sign-off runs of `signoff/rfc.toml` and `signoff/rfc_1250.toml` side by side (`SIGNOFF_GRADES=1125` or `1250` picks one) and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and runs the grades one after the other, `--release` applies the release bars). Each run takes about 9 GB of memory |
| `make own-checks` | the own checks on the final layout, each report made again: floorplan, pins and output drivers of the final DEF, feed points, scan shift, four-state simulation, clock report, SLVT share, and the crossing report at each grade |
| `make pin-map`, `make check-pin-map` | write the pin map from the RTL top's ports without moving a committed pin; hold the committed map to its generator and show that grown buses move no pin |
| `make eco` | the post-route repair stage on the routed database |
| `make feed-points` | the sign-off feed points, generated from the placed DEF into `signoff/rfc_impl.toml`, which both configurations include |
| `make bench-lanes` | the top-level testbench at `LANES` = 1 and 3 through the simulator |
| `make top-tests` | the top-level test benches of `tests/top` (phase counter and port handshakes at the `rst_n` fall, headers lost to write errors, payload addresses across pointer 2^24, decode rate against the throughput formula) at `LANES` = 1, 2 and 3 and both grades' root periods (`TOP_RTL` runs them on another copy of the RTL) |
| `make workload-latency` | the workload run's decode rate at several payload read latencies and testbench seeds, on copies of the testbench |
| `make handoff` | the hand-off views of `build/final`: GDS, abstract LEF, Liberty at both corners, netlists, SPEF, and for each grade both modes' SDCs, the port sheet and the crossing report |
| `make handoff-readback` | the views read back as integration uses them, against each grade's port sheet |
| `make hold-buffers` | every hold buffer of the final layout, and the post-route ECO's, by check, mode and port group (`hold-buffers-checks` shows it failing on bad inputs) |
| `make grade-design`, `make check-grade-design` | write `designs/rfc_1250.json` from `design.json`, and hold it to its generator |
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
