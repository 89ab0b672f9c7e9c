# Kaduna-RFC

Kaduna-RFC is the reference-frame compressor of the codec's memory interface.
It codes each 16x4 unit of a reference frame with gradient prediction and
grouped residual widths on its way to memory, keeps one 64-bit header for
each 16x16 region in a 4-way header cache, and rebuilds blocks of up to 23x23
samples at any position for motion compensation. It is one flat ASAP7 block
at 1.125 GHz, a strip six times as wide as it is tall, with 18 SRAM macros
and its own 2:1 and 4:1 clock dividers.

![Routed layout of release 1.4](doc/images/rfc_routed.png)

Release 1.4 builds a new layout from RTL that carries the header row stride
register `HDR_STRIDE` of release 1.3, and recovers the clock network's power
with a tree balanced by cell size instead of pads. Record run `signoff-11`
gave SIGNOFF PASS on `signoff/rfc.toml` in both modes at both corners, with
the new goals of 7.5 mW for the clock network and 62.5 mW in all, and all
seven own checks passing. The release bars are recorded in
`runs/release-1.4.rst` (section Release 1.4), and `build/final` is the
database to hand over.

Release 1.3 is commit f4636a3 and builds from that commit, release 1.2 is
commit 0893c63, and both stay reproducible from their own checkouts.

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
sign-off power was drawn by the macros on clock edges without an access. The
revision gates every register group of 8 bits or more that loads under an enable, gates
each macro's clock on access, and removes the unread bits. Its RTL, last
changed in commit c607e87, is frozen for release 1.1. The die stays
567.000 x 94.500 um, because the strip is the SoC's.

Release 1.2 keeps that RTL and its synthesized netlist unchanged. It changes
the clock tree below the trunk taps, the shift-mode constraints of `scan_en`
and the flow's repair of shift-mode hold at the data pins, and adds two tests
to the testbench. Every check that the testbench made before stays as it
was.

Release 1.3 kept the frozen RTL and bench of release 1.2 as they were and
added the header row stride register through a patch applied to a copy
(section Release 1.3).

Release 1.4 applies that patch to `rtl/` itself (commit f1dae30), and the
bench in `tb/` is the bench of release 1.3 with its stride tests. The reason
is the layout: release 1.4 builds a new layout from RTL to recover the clock
network's power, and a layout built from the frozen RTL would lose the
released function of release 1.3. No other RTL line changed. The functional
ECO stage that edited the release 1.2 database goes with the patch, since
every later layout is built from RTL; it stays in the history at commit
f4636a3 for a future functional ECO.

## Targets and results

Every figure names the run that made it, and all are of the release 1.4
layout. Run `signoff-11` is `make signoff SIGNOFF_ARGS=--record THREADS=8`
on a clean clone of commit 944c8ff: it rebuilt synthesis and the layout to
GDS, ran the sign-off command and every own check, and recorded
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

## Release 1.4

Release 1.4 folds the patch of release 1.3 into the RTL (section RTL freeze)
and builds the layout from it with these changes to the tree and the flow:

- The tree below the taps keeps its structure (copies of 16 registers, leaf
  buffers, branches of 12, stems of 8) but is balanced by the size and
  threshold voltage of its stems, branches and leaf drivers, with a pad only
  where these do not reach (clocking chapter, Balancing by cell size). The
  power budget by stage was set on the tree step's database before routing
  (clocking chapter, Power budget by stage), and the plan was reviewed by
  worked cases on the first trial before the tree was routed for release
  (design review, T1 to T8, which also closes C3).
- The tree step prices each clock net on the layers that it is routed on
  and reads the kit's extraction rules, which brings its estimate from 41 ps
  to 3.5 ps of extraction on `CLK` (run `tree-02`).
- The trunk nets are held to M6 and M7 in routing, where a trunk root had
  taken up to 76 um of M4 (run `tree-02`).
- The post-route ECO and the final report read the wires before the
  constraints, as the hand-off scripts do since design review E8. The ECO's
  10 ps margin on the data pins stays, because the difference to sign-off
  lies in the register that the port budgets count from (run `tree-03`).
- The functional ECO stage and the second sign-off configuration are gone.

![The clock tree's drivers by stage: gates and copies (orange), leaf buffers (green), pads (red), branches (blue), stems (violet), trunk and taps (black), over the other cells (light grey) and the macros (dark grey)](doc/images/rfc_tree.png)

The picture is drawn by `make doc-tree-picture` from the layout of run
`signoff-11`.

Release 1.4 is commit 36f44a3, the commit that holds the record of run
`signoff-11`. A clean clone of it ran `make signoff SIGNOFF_ARGS=--release
THREADS=12`, which rebuilt the layout byte for byte and gave `SIGNOFF PASS
rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
with its record check passing 21 of 21 items and all seven own checks
passing, then `make handoff`, `make handoff-readback`, `make handoff-checks`
and `make handoff-readback-checks` (record `runs/release-1.4.rst`). The
read-back passed all 3,528 checks (largest 1.1 ps), and every hand-off check
failed on its bad input. The pins lie in the same edge regions as before but
were placed anew inside them, so a top built around the release 1.3 abstract
must route to the new pins (integration notes, Release 1.4). The commits
after 36f44a3 change documents only.

| Figure | Release 1.3 (`signoff-09`) | Release 1.4 (`signoff-11`) |
|---|---|---|
| Power at the workload, clock network | 64.47 mW, 10.13 mW | 60.93 mW, 6.69 mW |
| Clock network: trunk, taps and root; stems; branches | 0.37, 0.75, 3.24 mW | 0.38, 0.53, 2.37 mW |
| Clock network: leaf buffers; pads; gate copies and macro gates; HCLK | 1.77, 2.50, 1.44, 0.07 mW | 1.22, 0.81, 1.29, 0.09 mW |
| Cells by tree stage: stems, branches, leaf buffers, pads, gates and copies | 41, 224, 296, 333, 1,365 | 40, 227, 314, 246, 1,396 |
| Registers, logic, macros | 5.26, 2.49, 46.59 mW | 5.17, 2.49, 46.59 mW |
| Setup, worst (func, slow) | +38.2 ps | +51.5 ps |
| Setup, worst (shift, slow) | +5,958.3 ps | +6,079.2 ps |
| Hold, worst (func, fast) | +7.0 ps | +7.0 ps |
| Hold, worst (shift, fast) | +5.8 ps | +7.0 ps |
| CLK insertion and skew, slow / fast | 331.9 and 64.3 / 221.7 and 46.9 ps | 326.3 and 28.7 / 220.2 and 29.0 ps |
| DIV2 insertion and skew, slow / fast | 314.1 and 47.5 / 209.9 and 36.5 ps | 318.1 and 29.7 / 213.1 and 26.0 ps |
| DIV4 insertion and skew, slow / fast | 294.3 and 38.8 / 195.0 and 21.0 ps | 292.5 and 17.4 / 189.7 and 14.5 ps |
| HCLK insertion and skew, slow / fast | 192.1 and 14.8 / 128.9 and 13.3 ps | 216.0 and 6.8 / 149.3 and 8.2 ps |
| Crossing skew, worst slow / fast | 65.2 / 44.7 ps | 42.9 / 34.4 ps |
| HCLK>CLK bounded paths, slack of 888 ps | 12.6 ps | 110.1 ps |
| Cell area (sign-off), utilization | 12,795 um2, 50% | 12,739 um2, 50% |
| Static drop, VDD / VSS | 0.96% / 1.09% | 0.96% / 1.18% |
| Mutants, control mutants | 100%, 95.0% | 100%, 95.0% |
| Lines, branches covered | 99.6%, 99.6% | 99.6%, 99.6% |

The release 1.3 figures come from run `signoff-09` (its ECO layout) and its
reports, the release 1.4 figures from run `signoff-11`, its clock and
crossing reports and `make power-split` on its power check. The release 1.3
split by stage counts its 3 tap pads with the pads. The shift-mode setup row
gives the worst path from `scan_en`. The recovery of `rst_n` into the reset
synchronizers is the worst shift-mode check of release 1.4 at +772.5 ps, as
in release 1.2 (+774.7 ps). The `HCLK` registers lie 24 ps later than in release 1.3, because its gates are slowed to the mean of its free registers instead of padded to it, and `HCLK` has no insertion limit.

## Release 1.3

Release 1.3 is commit f4636a3, the commit that holds the record of run
`signoff-09`. It adds the register `HDR_STRIDE` at offset 0x02C (interface
chapter, section Registers), so that a frame's header array can be wider
than the frame. Its reset value keeps the release 1.2 layout of headers. In
release 1.3 the frozen RTL and bench stayed as they were, the change was a
patch that `make` applied to a copy, and a functional ECO stage edited the
rebuilt release 1.2 database without moving any of its cells (run `eco-01`).
Its own sign-off configuration had the same limits, a `[frozen]`
table that keeps pins, pin order, outline and placement, and bounds on the
cells added, removed and moved and the nets rerouted. The change was
reviewed by worked cases before the layout edit was finished (design review,
E1 to E6), and three faults of the ECO method were found and fixed. The
gate-level miss of run `signoff-08` was traced to the bench patch's padding
check (E7), and the hand-off's port sheet was found to read its constraints
ahead of the wires (E8).

The checkout of f4636a3 holds the patch, the ECO stage and its picture of
the cells that the ECO added and removed. Most of the 1,184 new cells sit
among the fetch, issue and register units, where the stride enters the
header addresses.

A clean clone of f4636a3 ran `make signoff SIGNOFF_ARGS=--release
THREADS=12`, which rebuilt both layouts byte for byte and ran the release
bars of both configurations with every own check, then `make handoff`,
`make handoff-readback`, `make handoff-checks` and `make
handoff-readback-checks` on the ECO layout (record `runs/release-1.3.rst`).
The verdicts were `SIGNOFF PASS rfc_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults` and `SIGNOFF PASS rfc: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, each with its record check passing
21 of 21 items. All 8 and 7 own checks passed, the read-back passed all 3,528
checks (largest 4.2 ps), and every hand-off check failed on its bad input.
The port sheet of that run reads its constraints ahead of the wires (design
review, E8), so hand over the views of run `handoff-09`, which are
byte-identical but for the corrected sheet. The commits after f4636a3 change
the hand-off scripts, add the tests of run `mutants-02` to the bench patch
and mend documents, and leave both layouts unchanged.

| Figure | Release 1.2 (`signoff-07`) | Release 1.3 (`signoff-09`) |
|---|---|---|
| Cells added, removed, moved, resized | - | 1,184, 398, 0, 0 |
| Nets rerouted | - | 2,913 |
| Cells after synthesis, registers | 62,727, 17,294 | 63,114, 17,386 |
| Setup, worst (func, slow) | +84.0 ps | +38.2 ps |
| Setup, worst (shift, slow) | +5,959.1 ps | +5,958.3 ps |
| Hold, worst (func, fast) | +6.6 ps | +7.0 ps |
| Hold, worst (shift, fast) | +6.6 ps | +5.8 ps |
| CLK insertion and skew, slow / fast | 328.6 and 61.0 / 221.6 and 46.8 ps | 331.9 and 64.3 / 221.7 and 46.9 ps |
| DIV2 insertion and skew, slow / fast | 314.1 and 47.5 / 209.9 and 36.5 ps | 314.1 and 47.5 / 209.9 and 36.5 ps |
| DIV4 insertion and skew, slow / fast | 290.8 and 35.2 / 192.8 and 18.8 ps | 294.3 and 38.8 / 195.0 and 21.0 ps |
| HCLK insertion and skew, slow / fast | 191.6 and 14.6 / 128.5 and 13.1 ps | 192.1 and 14.8 / 128.9 and 13.3 ps |
| Crossing skew, worst slow / fast | 54.7 / 36.7 ps | 65.2 / 44.7 ps (CLK>DIV2) |
| HCLK>CLK bounded paths, slack of 888 ps | 178.1 ps | 12.6 ps |
| Power at the workload, clock network | 64.41 mW, 10.11 mW | 64.47 mW, 10.13 mW |
| Static drop, VDD / VSS | 0.96% / 1.09% | 0.96% / 1.09% |
| Mutants, control mutants | 100%, 95.0% | 100%, 95.0% |
| Lines, branches covered | 99.5%, 99.3% | 99.6%, 99.6% |

The sign-off figures come from the runs named in the header, the clock and
crossing figures from their clock and crossing reports. Run `signoff-09`
rebuilt the release 1.2 layout byte for byte (DEF sha256 `16b1b740...`), and
its figures for `signoff/rfc.toml` equal those of run `signoff-07`. The
functional setup margin falls to 38.2 ps on a new path from the AHB address
register into the register read-back, `u_ahb.addr_q[2]` to
`u_regs.rdata_q[4]`, and the latest `CLK` pin is now a register of
`HDR_STRIDE`.

## Release 1.2

Release 1.2 is commit 0893c63, the commit that holds the record of run
`signoff-07`. Release 1.1 is commit 9c46671. A clean clone of 0893c63
rebuilt synthesis and the layout to GDS at 4 threads, ran
`signoff run signoff/rfc.toml --release -j 12`, every own check,
`make handoff` and `make handoff-readback` (record `runs/release-1.2.rst`).
The verdict was `SIGNOFF PASS rfc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, with its record check passing 21 of 21
items. All seven own checks passed, the layout is byte-identical to that of
run `signoff-07`, the views to those of run `handoff-06` (the GDS but for its
dates), and the read-back passed all 3,528 checks. Later commits leave the
release 1.2 build unchanged in effect (run `signoff-09`).

Release 1.1 missed the `CLK` insertion limit: a gate copy hung below the tree
builder's leaf level added a level instead of taking the place of one. Below
each tap, every register now hangs on exactly one leaf driver, a gate copy of
at most 16 registers or a leaf buffer of free registers, with branch and
stem buffers above them placed by script (clocking chapter, Tree below the
taps). The structure was reviewed by worked cases before it was built
(design review, C1 to C7), and the trials are recorded in run `tree-01`. The
shift mode now times `scan_en` as a tester input (design review G6, run
`shift-01`), and the post-route ECO repairs shift-mode hold at the data pins.
Two tests were added to the testbench for two of the three mutants that
survived release 1.1 (run `mutants-01`). The size table's count of cells that
drive nothing was a miscount of macro buses (run `deadcells-01`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| CLK insertion and skew, slow / fast | 355.4 and 52.7 / 235.4 and 39.0 ps | 328.6 and 61.0 / 221.6 and 46.8 ps |
| DIV2 insertion and skew, slow / fast | 330.3 and 57.4 / 218.6 and 43.8 ps | 314.1 and 47.5 / 209.9 and 36.5 ps |
| DIV4 insertion and skew, slow / fast | 325.3 and 21.9 / 212.4 and 15.2 ps | 290.8 and 35.2 / 192.8 and 18.8 ps |
| HCLK insertion and skew, slow / fast | 227.2 and 10.3 / 150.8 and 5.3 ps | 191.6 and 14.6 / 128.5 and 13.1 ps |
| Crossing skew, worst slow / fast | 53.3 / 45.7 ps | 54.7 / 36.7 ps |
| Latest CLK pin, stages (slow) | pin to gate output 86.3, trunk to tap output 115.5, tree builder 118.8, gate copy 34.8 ps | pin to gate output 84.6, trunk to tap output 127.8, stem and branch 70.3, macro gate 45.9 ps |
| Setup, worst (func, shift, slow) | +24.1, +771.9 ps | +84.0, +774.7 ps |
| Hold, worst (fast) | +5.9 ps | +6.6 ps |
| Power at the workload | 60.81 mW | 64.41 mW |
| Clock network, registers, logic, macros | 6.56, 5.20, 2.46, 46.59 mW | 10.11, 5.23, 2.49, 46.59 mW |
| Cells after synthesis | 62,727 | 62,727 |
| Gate instances in the layout | 854: 3 root gates, 248 register gates with 581 copies, 22 macro gates | 1,365: 3 root gates, 248 register gates with 1,092 copies, 22 macro gates |
| Other cells of the tree below the taps | tree builder's buffers, 57 pads | 296 leaf buffers, 224 branches, 41 stems, 333 pads |
| Cell area (sign-off), utilization | 12,344 um2, 49% | 12,683 um2, 50% |
| Mutants, control mutants | 93.3%, 95.0% (three survivors) | 100%, 95.0% (one survivor) |
| Timed endpoints, exceptions | 74,877, 18 | 94,553, 17 |

Release 1.1 figures are those of run `signoff-06` and its clock report,
release 1.2 figures those of run `signoff-07`, its clock, crossing and enable
reports and `make power-split` on its power check. The stage rows come from
`scripts/clock_trace.tcl` (clocking chapter, Stage budget). The shift figures of that row are the recovery of `rst_n` into the reset
synchronizers, the worst setup-side check in that mode. The worst shift
setup of release 1.2 is 5,959.1 ps, from `scan_en`, which release 1.1 held.

## Release 1.1

Release 1.1 is commit 9c46671, the commit that holds the record of run
`signoff-06`. A clean clone of it rebuilt
synthesis and the layout to GDS at 4 threads, ran
`signoff run signoff/rfc.toml --release -j 12`, every own check,
`make handoff` and `make handoff-readback` (record `runs/release-1.1.rst`).
The verdict was `SIGNOFF PASS rfc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, with its record check passing 21 of 21
items against `runs/signoff.csv`. Six of the seven own checks passed, and the
clock report failed on the `CLK` insertion, a listed miss. The layout is
byte-identical to that of run `signoff-06`, the views to those of run
`handoff-05` (the GDS but for its dates), and the read-back passed all 3,528
checks.
Release 1.2 followed it (above).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells after synthesis | 83,785 | 62,727 |
| Registers | 17,294 | 17,294 |
| Clock gates in the RTL, CLK / DIV2 / DIV4 / HCLK | the 3 root gates only | 213 / 34 / 20 / 3, besides the 3 root gates (22 of them for macros) |
| Gate instances in the layout | 3 | 854: 3 root gates, 248 register gates with 581 copies, 22 macro gates |
| Hold multiplexers | 14,937 | 1,646 |
| Cell area, synthesized | 11,766.8 um2 | 9,808.7 um2 |
| Cell area, sign-off | 14,048 um2 | 12,344 um2 |
| Placed cells, utilization | 98,904, 52% | 78,043, 49% |
| Power at the workload | 128.67 mW | 60.81 mW |
| Clock network, registers, logic, macros | 8.57, 18.05, 2.92, 99.13 mW | 6.56, 5.20, 2.46, 46.59 mW |
| Setup, worst (func, shift, slow) | +58.1, +816.6 ps | +24.1, +771.9 ps |
| Hold, worst (fast) | +6.2 ps | +5.9 ps |
| CLK insertion and skew, slow / fast | 332.9 and 29.8 / 219.7 and 20.1 ps | 355.4 and 52.7 / 235.4 and 39.0 ps |
| DIV2 insertion and skew, slow / fast | 341.8 and 23.2 / 223.3 and 13.5 ps | 330.3 and 57.4 / 218.6 and 43.8 ps |
| DIV4 insertion and skew, slow / fast | 304.3 and 16.2 / 200.0 and 12.7 ps | 325.3 and 21.9 / 212.4 and 15.2 ps |
| HCLK insertion and skew, slow / fast | 183.0 and 1.3 / 127.2 and 1.4 ps | 227.2 and 10.3 / 150.8 and 5.3 ps |
| Static drop, VDD / VSS | 2.71% (19.0 mV) / 2.52% (17.6 mV) | 0.96% (6.71 mV) / 1.15% (8.05 mV) |

Release 1.0 figures are those of run `signoff-04`, its clock report and run
`power-01`, except the placed cells and utilization, which come from the
rebuild of 249e0bf in run `power-01`. Release 1.1 figures are those of run
`signoff-06` and `make unit-size`.

## Release 1.0

Release 1.0 is commit 249e0bf, and it builds from its own checkout: a clean
clone of that commit rebuilt synthesis and the layout to GDS, ran the
sign-off command with its release bars, every own check, `make handoff` and
`make handoff-readback` (record `runs/release-1.0.rst`). Its verdict was
`SIGNOFF PASS rfc: 29 passed`, on the layout of run `signoff-04`. It gated
no register, and its hand-off read-back failed on 7 checks, whose cause run
`handoff-03` traced and mended.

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
  (integration notes, Release 1.4). Holding them to the release 1.3 places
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

You need the installed tools that `tools/README.rst` lists (synthesis, the
router, the simulator and the equivalence check), OpenROAD, Verilator, Yosys,
KLayout, rumur, and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS signs the block off.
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

The specification is in `doc/`: `spec.rst` (how the block works),
`interface.rst` (ports, registers and memory formats), `units.rst` (signals
between units), `header_cache.rst`, `floorplan.rst`, `clocking.rst`, `integration.rst`
(hand-over notes, port timing sheet, crossing report and skew table) and
`design_review.rst`. The reference model is `model/rfc_model.py`, and
`runs/` records the layout runs.
