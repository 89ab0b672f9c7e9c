# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
with a root clock of 1.125 GHz, or 1.25 GHz in the faster speed grade, on one
layout: a strip six times as wide as it is tall, with 18 SRAM macros and its
own 2:1 and 4:1 clock dividers.

![Routed layout of the signed-off design](doc/images/rfc_routed.png)

## Targets and results

The design at commit 40eb028 is signed off at 1.125 GHz, and `build/final`
of its layout is the database to hand over, for both speed grades. It holds
five mends to the RTL of release 1.6, each found at the block's ports and
each held by a top-level test bench in `tests/top` (run `function-01`): the
phase counter keeps a `div_sync` pulse taken just after an `rst_n` fall,
`comp_ready`, `fetch_req_ready` and `fetch_rsp_valid` close with the `rst_n`
pin, a fetch that needs a header lost to a write error returns the error
flag, payload addresses wrap modulo 2^24 beats on both sides, and three lanes
share the return buffer's read slots. The design went through a new layout,
closed at 800 ps as before. Later commits change the RTL only in a comment,
and synthesis gives a byte-identical netlist (run `function-02`). Release 1.6 (commit b7821d2) is the last release,
and its hand-off views do not hold these mends; `make handoff` writes the
views of the current layout. The [release notes](doc/release_notes.rst)
give every release with its commit, runs and figures.

`signoff/rfc.toml` judges the 1.125 GHz grade and `signoff/rfc_1250.toml`
the 1.25 GHz grade on the same files. Every figure below names the run that
made it, and all are of this layout. Run `signoff-14` is the record: two
clean clones of commit 40eb028 each built synthesis and the layout to GDS and
ran one configuration with `--record` and every own check (record
`runs/signoff-14.rst`). "Final report" is the flow's final timing report of
the same build, against the 1.25 GHz constraints, on the extraction that
sign-off also uses. The enable, `scan_en` and hold buffer reports were made
on the layout of run `signoff-14`.

| Target | Limit | 1.125 GHz | 1.25 GHz | Run | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed (record) | SIGNOFF OPEN rfc_1250: 24 passed, open: bench, coverage, mutants, gatesim (record) | `signoff-14` | met at 1.125 GHz; open at 1.25 GHz on the locked testbench's sync run |
| Own checks | all pass | 9 of 9: floorplan, pins and output drivers, feed points, scan shift, four-state, clock report, SLVT, crossing report at each grade | same | `signoff-14` | met |
| Top-level test benches | every run passes | 24 of 24 runs (4 benches at `LANES` 1 to 3 and both periods) | same runs | `make top-tests`, `function-01` | met |
| Pin map | every pin on the map | 1,064 of 1,064 pins where `flow/pin_map.csv` puts them, 612 of 612 outputs on a driver of their own | same layout | own checks, `signoff-14` | met |
| Clock network power at the workload | 7.5 mW; 8.3 mW | 6.60 mW | 7.32 mW | `signoff-14` | met |
| Power at the workload | 62.5 mW; 69.4 mW | 60.94 mW | 67.33 mW | `signoff-14` | met |
| Setup, sign-off, func / shift (slow) | 0 ps | +113.6 / +740.6 ps | +24.7 / +651.7 ps | `signoff-14` | met |
| Hold, sign-off, func and shift (fast) | 0 ps | +6.5 ps | +6.5 ps | `signoff-14` | met, 1.1 ps below release 1.6 |
| `rst_n` to the codec port handshakes | 400 ps at the pins | +164.9 ps of the bound (`fetch_rsp_valid`, slow) | same paths | `signoff-14` | met |
| Setup, slow corner, extracted | 0 ps | not timed: the flow closes at 800 ps | CLK +22.4, DIV2 +109.5, DIV4 +355.4, HCLK +265.8, SCLK +164.9 ps | final report, `signoff-14` | met |
| Hold, fast corner, extracted | 0 ps | CLK +6.5, DIV2 +6.7, DIV4 +9.7, HCLK +11.7, SCLK +6.5 ps | same | final report, `signoff-14` | met |
| CLK insertion, skew (slow / fast) | 350 ps with 15 ps of margin, 80 ps | 317.5 / 33.8 ps, 217.3 / 32.1 ps | same layout | clock report, `signoff-14` | met |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 305.8 / 32.0 ps, 206.3 / 28.8 ps | same layout | clock report, `signoff-14` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 299.3 / 16.8 ps, 207.5 / 27.0 ps | same layout | clock report, `signoff-14` | met |
| Skew at crossing registers (slow / fast) | 80 ps | worst 39.7 / 38.0 ps (CLK>DIV2) | same layout | clock report, `signoff-14` | met |
| Crossing groups, worst setup / hold | 0 ps | +127.9 ps (DIV4>CLK) / +47.5 ps (CLK>DIV4); HCLK>CLK keeps 169.6 ps of its 888.888 ps bound | +39.1 ps (DIV4>CLK) / +47.5 ps; HCLK>CLK keeps 80.8 ps of its 800 ps bound | crossing report at each grade, `signoff-14` | met |
| Gate enables, worst setup (slow) | 0 ps | CLK +149.1 ps | CLK +60.2 ps | `make enable-report` | met |
| `scan_en` in the shift mode, worst setup / hold | 0 ps | +6,009.7 ps (slow), +112.1 ps (fast), at every scan flop and gate | same | `make scan-enable-report` | met |
| Static IR drop | 3% a rail | VDD 0.96%, VSS 0.97% at 60.94 mW | VDD 1.06%, VSS 1.08% at 67.33 mW | `signoff-14` | met, estimate (typical-only macro power) |
| Die area | 54,000 um2 | 53,581.5 um2, 567.000 x 94.500 um | same | `signoff-14` | met |
| SLVT share | 32% | 4.6% | same | `make slvt-share`, `signoff-14` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations | same | `signoff-14` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 17,554 scan flops, all shifted with every gate open | same | `make scan-shift`, `signoff-14` | met |
| Hold buffers | | 5,555, 453.02 um2 (6,599 in release 1.6) | same | `make hold-buffers`, `signoff-14` | see the open items |
| Size | 100,000 locked | 65,474 cells after synthesis, 18 macros | same | `signoff-14` | under the limit, over the 50,000 estimate (floorplan chapter, Size by unit) |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 (4.5 Gsamples/s) | 16.00 (5.0 Gsamples/s) | testbench `test=workload`, `signoff-14` | met |
| Decode throughput | 30.4 samples a DIV2 cycle, on content of up to 4 beats a unit with payload reads answered in AR order within 32 CLK cycles (in any order, within 24 and up to about 3 beats a unit) | 30.86 (17.4 Gsamples/s) at 20 cycles, 3.00 bubbles a fetch | 30.86 (19.3 Gsamples/s) | testbench `test=workload`, `signoff-14`; read latency, order and content, `function-02`, `function-03` | met |
| Testbench | 12 runs pass | 12 of 12 on the RTL, and on the synthesized and final netlists from every start | 11 of 12: the sync run fails its all-phases check (open item) | `signoff-14` | met at 1.125 GHz |
| LANES = 1 and 3 | every run passes | every run passes at both | | `make bench-lanes` in the CI dry run of the final commit | met |
| Mutants | 85% and 70% of control | 100% and 95.0% (default draw) | not judged: the check stops on the sync run | `signoff-14` | met at 1.125 GHz |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches | not judged: the check stops on the sync run | `signoff-14` | met at 1.125 GHz |
| Equivalence, sign-off | routed netlist equal to RTL | equiv 6 of 6 items, rtl 7 of 7 | same | `signoff-14` | met |
| Hand-off read-back | every check within 10 ps | 3,528 of 3,528, the largest 3.6 ps | 3,528 of 3,528, the largest 3.6 ps | `make handoff-readback` on the layout of `signoff-14` | met |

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
These weaknesses remain:

- The 1.25 GHz grade is not signed off. The locked testbench's sync run
  reads STATUS 16 times on its 2.5 ns AHB clock and expects the phase field
  to show all four values. At the 0.8 ns root period the reads start only in
  root phases 0 and 2, so the run fails on the RTL and both netlists, and
  the coverage and mutant checks, which need every run to pass, stop on it.
  Every read matched the testbench's phase model, and every other check of
  the grade passed (runs `grade-01`, `signoff-14`). The testbench is locked,
  so the check stays as it is.
- Hold keeps +6.5 ps at the fast corner, 1.1 ps less than release 1.6
  (run `signoff-14`). The worst path in sign-off is a scan input inside the
  AXI read address slice (`u_axi.u_ar.out_q[28]` to `spare_q[2]`), and in the
  flow's final report the `axi_rdata` inputs.
- The layout has 5,555 hold buffers (453.02 um2), fewer than the 6,599 of
  release 1.6 but more than the 5,030 of release 1.5. The functional inputs
  keep theirs, because the locked minimum of 0 ps at the mean arrival is
  timed from a reference register at its early arrival against a capturing
  register at its late one (runs `hold-01`, `signoff-14`).
- The tree step padded 293 leaf drivers on this placement, against 853 in
  release 1.6, and the clock network draws 6.60 mW against 7.34 mW (run
  `signoff-14`). Why the tree step padded fewer drivers was not traced, so
  the margin to the clock power goals can shrink again on another placement.
- A lost header's error answer ends 32 lookups after the latest loss
  (header cache chapter, ordering rule 9). That this covers every fetch
  taken before `FB_WERR` was set rests on the chapter's count of the
  descriptors that can wait, which the review of the change recomputed
  (design review, R1 to R3). The protocol model holds lost headers without
  that limit, so the window and the fallback after a fifth loss are not
  model-checked. After the window, and once software clears `FB_WERR`, a
  fetch of the lost region returns the older header's samples without the
  error flag. More than four losses within one window flag every fetch, of
  every frame buffer, until the window ends.
- A codec edge up to 400 ps plus the port's output budget after the `rst_n`
  fall can still complete a transfer at the pins, which the block, already
  in reset, discards (interface, section Resets).
- Only two lanes are laid out. Synthesis of three lanes at 800 ps put a
  `DIV2` path into lane 0's buffer at -120 ps before repair, so a
  three-lane layout needs its own closure (run `function-01`).
- The locked testbench's scoreboard wraps a unit's first payload beat at
  2^24 but counts the unit's other beats linearly, so it would misjudge a
  unit whose beats pass pointer 2^24. None of its runs reaches that case;
  `wrap_tb` checks it with a memory of its own.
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
  The AXI input paths keep +24.7 ps at the grade (run `signoff-14`).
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
- One mutant survives the default draw of the sign-off check, so the
  mutant figures are 100% and 95.0% (bars 85% and 70%): the lost-header
  window counter held (`lost_window - 6'd0`), because the locked testbench
  loses no header. Case D of `werr_tb` fails on that mutant, but the
  sign-off check runs only the locked testbench (run `function-01`). The
  second draw (`--seed 2`) gives 90% and 90%. Four of its five survivors
  fail a top-level bench when applied by hand, and the fifth, the read
  enable of the first return buffer quarter held at 1, no test through the
  ports can see (runs `mutants-02`, `function-01`).
- Coverage of the locked testbench fell to 99.1% of lines and 99.0% of
  branches (99.6% in release 1.6), because it makes no lost header. The
  top-level test benches reach that logic, but coverage is not measured on
  them.
- The scoreboard takes the stride at its own row end, a few cycles apart
  from the block, so the stride change under traffic accepts a write-back at
  any place that a row can have and does not check that each row lies at
  exactly one of them (run `mutants-03`).
- The memory model of the bench merges a partly written beat into the
  simulator's default for an absent beat, which is random in the netlist
  runs. No check reads such a half today, as far as the runs show, but a
  future check could (design review, E7).
- The sign-off command's rtl check rests 447 of 55,556 compare points on
  random simulation (run `signoff-14`), and the equivalence step proves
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
- With payload reads answered in any order other than AR order, the decode
  goal holds only within 24 CLK cycles of read latency and on content of up
  to about 3 beats a unit: units of 4 beats miss it at every latency (27.9
  to 29.5 at 16), and 16x2 blocks at three lanes decode up to 8.4% below the
  formula. In AR order it holds within 32 cycles (lowest 30.32 at 40). The benches
  of run `function-03` are not in the repository.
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
