# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
at 1.125 GHz, a strip six times as wide as it is tall, with 18 SRAM macros
and its own 2:1 and 4:1 clock dividers.

![Placed layout](doc/images/rfc_placed.png)

The design is **not signed off**. No routed layout has passed the whole
sign-off run yet, and the decode throughput goal is missed (see below).

## Targets and results

Every figure names the run that made it. "CI run" is `make ci` on a clean
clone of commit 3b71901, which also gave the placement report.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Clock | 1.125 GHz at SS, 0.63 V, 100 C | placed WNS CLK +37.5 ps, DIV2 +134.1, DIV4 +491.8, HCLK +681.0 (ideal clocks, 5% OCV) | `make place-report`, commit 3b71901 | met at placement |
| Size | about 50,000 cells, 100,000 locked | 80,675 logic cells, 82,313 in all, 18 macros | `make synth`, CI run | over the estimate, under the limit |
| Utilization at the start | 50% | 51.0% after placement, core 549.23 x 91.53 um | `make check-floorplan`, CI run | met |
| Compressor throughput | 15.2 samples a DIV4 cycle | 16.00 | testbench `test=workload`, commit d575a81 | met |
| Decode throughput | 30.4 samples a DIV2 cycle | 25.41, 7.07 bubbles a fetch | testbench `test=workload`, commit d575a81 | open |
| SLVT share | 32% | 3.6% of cells after synthesis | `make synth`, CI run | met before the clock tree |
| Testbench | 12 runs pass | 12 of 12 | `signoff --only lock,design,bench`, CI run | met |
| Mutants | 26 of 30, 14 of 20 | both draws pass, 3 survivors | `signoff --only mutants`, CI run | met, survivors open |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | `signoff --only coverage` at commit 21d2554 | met, not yet in CI |
| Equivalence | placed netlist equal to RTL | equivalent | `make equiv`, CI run | met |
| Constraints | every mode | sdc, constrained, exceptions pass | `signoff --early` on the placed DEF, CI run | met |
| Insertion delay, skew | 350 ps CLK, 420 ps DIV2/DIV4, 80 ps | not yet measured on a routed layout | | open |
| Static IR drop | 3% a rail | estimate 10.5 mV (1.5%) before the clock tree | `make place-report`, commit 3b71901 | estimate |

Figures that depend on the SRAM macros rest on their typical-only timing view
and are estimates.

## Open items

The sign-off tool's misses stand in `signoff/pending`, the testbench's in
`tb/pending`. These are open now:

- Decode throughput is 25.41 against 30.4 samples a DIV2 cycle.
- The layout has not been routed and signed off in both modes, so slack,
  clocks, electrical, routing, power, drop, DRC and LVS are not yet judged.
- The sign-off structure check sees the scan inputs as unread in the netlist
  exported from the placed DEF (two rows in `signoff/pending`).
- The cell count is 80,675 against the plan's estimate of 50,000. `LANES` = 1
  would remove about 8,000 cells and still be far from the estimate, and it
  would miss the decode goal, so the block keeps the planned 2 lanes.
- The testbench cannot override parameters, so `LANES` = 1 and 3 are tested
  only by the unit testbenches.

## Building

You need the installed tools that `tools/README.rst` lists (synthesis, the
router, the simulator and the equivalence check), OpenROAD, Verilator, Yosys,
KLayout, rumur, and the `signoff` command, which is the project's sign-off.
Make `build` a link to a folder outside the checkout if you want builds to
survive a fresh clone.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants, synthesis, layout through placement, floorplan check, equivalence, early sign-off |
| `make signoff` | every stage to GDS, then the whole sign-off run |
| `make model` | the header cache's Murphi models (outside CI) |
| `make scan-shift` | a pattern through every scan chain of the placed netlist |
| `make xcheck` | the four-state simulation after reset |

CI runs `.ci/run`, which installs the Debian packages and calls `make ci`.

## Documents

The specification is in `doc/`: `spec.rst` (how the block works),
`interface.rst` (ports, registers and memory formats), `units.rst` (signals
between units), `header_cache.rst`, `floorplan.rst`, `clocking.rst` and
`design_review.rst`. The reference model is `model/rfc_model.py`, and
`runs/` records the layout runs.
