# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
at 1.125 GHz, a strip six times as wide as it is tall, with 18 SRAM macros
and its own 2:1 and 4:1 clock dividers.

![Routed layout](doc/images/rfc_routed.png)

The design is **not signed off**. The whole sign-off has run on the routed
layout in both modes (run `signoff-03`), and its open items are listed below
and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 76a7ddb. From then on an RTL change needs a reason
from a report, a review or a failing test. The outline comes from the first
synthesis of the frozen RTL: 23,753 um2 of cells with scan flops and macros,
at 50% utilization and six times as wide as tall, gives a core of
552.474 x 92.070 um and a die of 556.794 x 96.390 um (2.16 um margin on every
side). The floorplan chapter derives the zones and channels inside it.

## Targets and results

Every figure names the run that made it. Run `signoff-03` is
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 14bf034: it
rebuilt synthesis and the layout to GDS, ran the sign-off command and the
project's scripts, and recorded `runs/signoff.csv` (record
`runs/signoff-03.rst`). "Layout report" is the final timing report of the
layout that the same run built (`build/final/rfc_final.log`).

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rfc: 28 passed, 6 not applicable | `signoff-03` | met; one own-script miss open (below) |
| Setup, slow corner, extracted | 0 ps | CLK +11.1, DIV2 +73.6, DIV4 +363.7, HCLK +481.7, SCLK +2209.2 | layout report, `signoff-03` | met |
| Hold, fast corner, extracted | 0 ps | CLK +14.7, DIV2 +6.2, DIV4 +10.0, HCLK +14.4, SCLK +14.4 | layout report, `signoff-03` | met |
| Setup and hold, sign-off, both modes | 0 ps | setup +21.0 ps (func, slow), +812.9 ps (shift); hold +6.1 ps (fast) | `signoff-03` | met |
| CLK insertion, skew (slow / fast) | 350 ps, 80 ps | 361.0 / 41.6 ps, 238.5 / 27.6 ps | clock report, `signoff-03` | insertion missed by 11.0 ps at the slow corner |
| DIV2 insertion, skew (slow / fast) | 420 ps, 80 ps | 356.2 / 27.8 ps, 241.7 / 21.8 ps | clock report, `signoff-03` | met |
| DIV4 insertion, skew (slow / fast) | 420 ps, 80 ps | 336.2 / 8.4 ps, 224.7 / 5.7 ps | clock report, `signoff-03` | met |
| Skew at crossing registers (slow) | 80 ps | CLK>DIV2 32.1, DIV2>CLK 31.7, CLK>DIV4 11.9, DIV4>CLK 14.4 | clock report, `signoff-03` | met |
| Crossing groups, worst setup / hold | 0 ps | all four groups met at both corners, worst hold +14.6 ps (CLK>DIV2, fast) | crossing report, `signoff-03` | met |
| Static IR drop | 3% a rail | VDD 2.70% (18.9 mV), VSS 2.22% (15.6 mV) at 128.8 mW | `signoff-03` | met, estimate (typical-only macro power) |
| SLVT share | 32% | 3.0% | `scripts/slvt_share.py`, `signoff-03` | met |
| Router and DRC markers | 0 | 0 router violations, 0 DRC violations | `signoff-03` | met |
| Scan chains | 24 chains, at most 1,000 flops | 24 chains, 118 to 790 flops, all shifted | `make scan-shift`, `signoff-03` | met |
| Size | 100,000 locked | 83,785 cells after synthesis, 18 macros | `signoff-03` | under the limit, over the 50,000 estimate |
| Placed CLK WNS (ideal clocks) | about 5% of the period | -6.5 ps (0.7%), DIV2 +145.3, DIV4 +483.2, HCLK +628.0 | `make place-report` on the clone of `signoff-03` | within 5% |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 | testbench `test=workload`, `signoff-03` | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 30.86, 3.00 bubbles a fetch | testbench `test=workload`, `signoff-03` | met |
| Testbench | 12 runs pass | 12 of 12 | `signoff-03`, and CI | met |
| Mutants | both draws | all caught, no survivor | `signoff-03` | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | `signoff-03` | met |
| Equivalence | routed netlist equal to RTL | equivalent (825 of 54,742 points by random simulation in signoff-02) | `signoff-03` | met |

Figures that depend on the SRAM macros rest on their typical-only timing and
power views and are estimates. The block is flat, so the sign-off timing is
the flat timing of the whole design, and no separate flat-timing run is
needed.

## Open items

The sign-off tool's misses and those of the project's own scripts stand in
`signoff/pending`. These are open now:

- The project's clock report misses the CLK insertion limit at the slow
  corner: 361.0 ps against 350 ps (`signoff/pending`, key `clock_report`).
  `make signoff` kept that report from an earlier call, so its own exit
  status did not show the miss in run `signoff-03`.
- The cell count is 83,785 against the plan's estimate of 50,000. `LANES` = 1
  would remove about 8,000 cells and still be far from the estimate, and it
  would miss the decode goal, so the block keeps the planned 2 lanes.
- The testbench cannot override parameters, so `LANES` = 1 and 3 are tested
  only by the unit testbenches.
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
| `make ci` | the test command: testbench, mutants, coverage, synthesis, layout through placement, floorplan check, equivalence, early sign-off |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make model` | the header cache's Murphi models (outside CI) |
| `make handoff` | the hand-off views: GDS, abstract LEF, Liberty at both corners, netlists, SPEF and both modes' SDCs |
| `make coverage` | line and branch coverage of the testbench runs |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make xcheck` | the four-state simulation after reset |
| `make routed-picture` | a picture of the routed layout |

CI runs `.ci/run`, which installs the Debian packages and calls `make ci`.

## Documents

The specification is in `doc/`: `spec.rst` (how the block works),
`interface.rst` (ports, registers and memory formats), `units.rst` (signals
between units), `header_cache.rst`, `floorplan.rst`, `clocking.rst`, `integration.rst`
(hand-over notes, port timing sheet, crossing report and skew table) and
`design_review.rst`. The reference model is `model/rfc_model.py`, and
`runs/` records the layout runs.
