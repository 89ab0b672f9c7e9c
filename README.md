# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
at 1.125 GHz, a strip six times as wide as it is tall, with 18 SRAM macros
and its own 2:1 and 4:1 clock dividers.

![Routed layout](doc/images/rfc_routed.png)

The block is signed off on the layout of run `signoff-04`: the sign-off
command gave SIGNOFF PASS in both modes at both corners, every own check
passed, and `signoff/pending` is empty. Its figures come from commit be131a1,
built from a clean clone. The release run is recorded in the section Release
1.0 below.

## RTL freeze

The RTL is frozen at commit 76a7ddb. From then on an RTL change needs a reason
from a report, a review or a failing test. The outline comes from the frozen
netlist: 25,310.8 um2 of cells with scan flops and macros (the figure that
the floorplan script prints) at 50% utilization gives a core of
562.680 x 90.180 um and a die of 567.000 x 94.500 um, six times as wide as
tall, with a 2.16 um margin on every side (53,581.5 um2, under the 54,000 um2
goal). The floorplan chapter derives the zones and channels inside it.

Release 1.1 is a new RTL revision on that outline, made for two reasons. The
specification's section Scan and clock gating asks every domain to gate the
clocks of its wide registers, and release 1.0 gated none: the size table of
the floorplan chapter counted 14,937 hold multiplexers and only the three
root gates, and 135 register bits that nothing read. The power split of
release 1.0 (run `power-01`) also showed that 52.5 mW of its 128.7 mW of
sign-off power was drawn by the macros on clock edges without an access. The revision gates
every register group of 8 bits or more that loads under an enable, gates
each macro's clock on access, and removes the unread bits. The die stays
567.000 x 94.500 um, because the strip is the SoC's.

## Targets and results

Every figure names the run that made it. Run `signoff-04` is
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit be131a1: it
rebuilt synthesis and the layout to GDS, ran the sign-off command and every
own check, and recorded `runs/signoff.csv` (record `runs/signoff-04.rst`).
"Layout report" is the final timing report of the layout that the same run
built (`build/final/rfc_final.log`).

| Target | Limit | Result | Margin | Run | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed, 6 not applicable | | `signoff-04` | met |
| Own checks | all pass | 7 of 7: floorplan, feed points, scan shift, four-state, clock report, crossing report, SLVT | | `signoff-04` | met |
| Setup, sign-off, both modes | 0 ps | +58.1 ps (func, slow), +816.6 ps (shift, slow) | 58.1 ps | `signoff-04` | met |
| Hold, sign-off | 0 ps | +6.2 ps (fast) | 6.2 ps | `signoff-04` | met |
| Setup, slow corner, extracted | 0 ps | CLK +40.7, DIV2 +46.4, DIV4 +430.9, HCLK +422.9, SCLK +2438.4 | 40.7 ps | layout report, `signoff-04` | met |
| Hold, fast corner, extracted | 0 ps | CLK +9.5, DIV2 +7.0, DIV4 +8.1, HCLK +12.7, SCLK +12.7 | 7.0 ps | layout report, `signoff-04` | met |
| CLK insertion, skew (slow / fast) | 350 ps, 80 ps | 332.9 / 29.8 ps, 219.7 / 20.1 ps | 17.1 ps | clock report, `signoff-04` | met |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 341.8 / 23.2 ps, 223.3 / 13.5 ps | 78.2 ps | clock report, `signoff-04` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 304.3 / 16.2 ps, 200.0 / 12.7 ps | 115.7 ps | clock report, `signoff-04` | met |
| Skew at crossing registers (slow / fast) | 80 ps | worst 31.6 / 22.3 ps (CLK>DIV4) | 48.4 ps | clock report, `signoff-04` | met |
| Crossing groups, worst setup / hold | 0 ps | all six groups met at both corners, worst hold +24.8 ps (fast) | 24.8 ps | crossing report, `signoff-04` | met |
| Static IR drop | 3% a rail | VDD 2.71% (19.0 mV), VSS 2.52% (17.6 mV) at 128.7 mW | 0.29 points | `signoff-04` | met, estimate (typical-only macro power) |
| Die area | 54,000 um2 | 53,581.5 um2, 567.000 x 94.500 um | 418.5 um2 | `signoff-04` | met |
| SLVT share | 32% | 3.6% | | `scripts/slvt_share.py`, `signoff-04` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations (114 of 570 windows) | | `signoff-04` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 118 to 790 flops, all shifted | | `make scan-shift`, `signoff-04` | met |
| Size | 100,000 locked | 83,785 cells after synthesis, 18 macros | | `signoff-04` | under the limit, over the 50,000 estimate (floorplan chapter, Size by unit) |
| Placed CLK WNS (ideal clocks) | about 5% of the period | -1.6 ps (0.2%, one endpoint), DIV2 +43.9, DIV4 +483.7, HCLK +611.2 | | placement report of the `signoff-04` layout | within 5% |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 | | testbench `test=workload`, `signoff-04` | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 30.86, 3.00 bubbles a fetch | | testbench `test=workload`, `signoff-04` | met |
| Testbench | 12 runs pass | 12 of 12 | | `signoff-04`, and CI | met |
| LANES = 1 and 3 | every run passes | 24 of 24, decode 16.00 and 36.45 | | `make bench-lanes`, CI | met |
| Mutants | both draws | all caught, no survivor | | `signoff-04` | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | | `signoff-04` | met |
| Equivalence, own step | every point proved | placed against synthesized 37,461 of 37,461, RTL against placed 2,861 of 2,861 | | `make equiv` in the CI run of be131a1 (tools/README.rst) | met |
| Equivalence, sign-off | routed netlist equal to RTL | equiv 6 of 6 items | | `signoff-04` | met |

Figures that depend on the SRAM macros rest on their typical-only timing and
power views and are estimates. The block is flat, so the sign-off timing is
the flat timing of the whole design, and no separate flat-timing run is
needed.

## Release 1.0

Release 1.0 is commit 249e0bf. A clean clone of it rebuilt synthesis and the
layout to GDS, ran the sign-off command with its release bars
(`signoff run signoff/rfc.toml --release`), every own check,
`make handoff` and `make handoff-readback` (record `runs/release-1.0.rst`).
The verdict was `SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (its record check passed 21 of 21 items against `runs/signoff.csv`), and every own check passed. The layout
and the views equal those of run `signoff-04` and `handoff-02`, so the
figures above hold for the release. The hand-off read-back stays a listed
miss (below).

## Open items

Nothing stands in `signoff/pending`. These weaknesses remain:

- The macros have typical-only timing and power views, so macro paths, the
  drop and the power are estimates. The DRC deck ran on 114 of the die's 570
  windows, and 70,399 markers in 17 rules that stock blocks also break are not
  judged.
- The hand-off read-back finds 7 checks where the timing views read up to
  58 ps less slack than flat timing (`axi_rready` setup, `axi_wdata[117]`
  hold). The views are pessimistic there, and `make handoff-readback` stays a
  listed miss (integration notes, section on the views).
- The wide clock trunks still jog to M7 at the M9 straps (run `clk-04`), and
  the `CLK` insertion is set by the padding target, which is chosen on the
  placement estimate.
- The ECO stage has sized clock buffers on a trial layout, but its repair of
  setup, hold and electrical violations has not yet met a layout that needed
  it.
- The RTL has 135 register bits that nothing reads (for example 34 of
  `u_fetch.wait_q` and 34 of `u_align.queue_q`), and the units gate no wide
  registers with clock gates, against the specification's section on scan
  and clock gating, which gives 14,937 hold multiplexers. The RTL is frozen,
  so both stay as they are.
- The equivalence step proves registers one by one only from the synthesized
  to the placed netlist. From the RTL it proves outputs and macro pins.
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

You need the installed tools that `tools/README.rst` lists (synthesis, the
router, the simulator and the equivalence check), OpenROAD, Verilator, Yosys,
KLayout, rumur, and the `signoff` command, which is the project's sign-off.
Make `build` a link to a folder outside the checkout if you want builds to
survive a fresh clone.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, the testbench at `LANES` = 1 and 3, mutants, coverage, synthesis, layout through placement, floorplan and feed-point checks, equivalence, early sign-off |
| `make signoff` | every stage to GDS, then the whole sign-off run and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make own-checks` | the own checks on the current layout, each report made again: floorplan, feed points, scan shift, four-state simulation, clock report, crossing report, SLVT share |
| `make eco` | the post-route ECO stage on the routed database |
| `make feed-points` | the sign-off feed points, generated from the placed DEF into `signoff/rfc.toml` |
| `make bench-lanes` | the top-level testbench at `LANES` = 1 and 3 through the simulator |
| `make handoff` | the hand-off views: GDS, abstract LEF, Liberty at both corners, netlists, SPEF, both modes' SDCs and the port sheet |
| `make handoff-readback` | the views read back as integration uses them |
| `make crossing-report`, `make unit-size` | the crossing report and the size table of the units |
| `make model` | the header cache's Murphi models (outside CI) |
| `make coverage` | line and branch coverage of the testbench runs |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make xcheck` | the four-state simulation after reset |
| `make routed-picture` | a picture of the routed layout |

`scripts/clock_trace.tcl` prints the clock path of one register stage by
stage, with each cell, wire length, layer and delay (see `runs/clk-04.rst`).

CI runs `.ci/run`, which installs the Debian packages and calls `make ci`.

## Documents

The specification is in `doc/`: `spec.rst` (how the block works),
`interface.rst` (ports, registers and memory formats), `units.rst` (signals
between units), `header_cache.rst`, `floorplan.rst`, `clocking.rst`, `integration.rst`
(hand-over notes, port timing sheet, crossing report and skew table) and
`design_review.rst`. The reference model is `model/rfc_model.py`, and
`runs/` records the layout runs.
