Release notes
=============

Kaduna-RFC is released as one commit that builds from its own clean checkout.
That commit holds the record of a whole sign-off run, the record run, whose
figures the sign-off command's record check compares against. A second run
on a clean clone of the commit applies the release bars, runs every own
check, and writes and reads back the hand-off views. That run is the
release-bar run. Each section below gives what the release changed, its
runs, and its figures against the release before it.

=======  ========  ==============  ===============  ==========  ===============================
Release  Commit    Record run      Release-bar run  Own checks  Hand-off read-back
=======  ========  ==============  ===============  ==========  ===============================
1.5      c73a5a2   ``signoff-12``  ``release-1.5``  8 of 8      3,528 of 3,528, largest 2.0 ps
1.4      36f44a3   ``signoff-11``  ``release-1.4``  7 of 7      3,528 of 3,528, largest 1.1 ps
1.3      f4636a3   ``signoff-09``  ``release-1.3``  8 and 7     3,528 of 3,528, largest 4.2 ps
1.2      0893c63   ``signoff-07``  ``release-1.2``  7 of 7      3,528 of 3,528
1.1      9c46671   ``signoff-06``  ``release-1.1``  6 of 7      3,528 of 3,528
1.0      249e0bf   ``signoff-04``  ``release-1.0``  7 of 7      failed on 7 checks
=======  ========  ==============  ===============  ==========  ===============================

Every release-bar run ended with SIGNOFF PASS. Release 1.1 missed the ``CLK``
insertion limit in its clock report, and the read-back of release 1.0 failed,
as the sections below describe.

Release 1.5
-----------

Release 1.5 makes the pin map a committed part of the floorplan and rebuilds
the layout on it, with every target and goal of release 1.4 held. The RTL is
that of release 1.4. Record run ``signoff-12`` gave SIGNOFF PASS on
``signoff/rfc.toml`` in both modes at both corners, with both power goals,
and all eight own checks passed. ``build/final`` is the database to hand
over.

* Every pin stands where ``flow/pin_map.csv`` puts it (floorplan chapter,
  Pins). The map is generated from the RTL top's ports by
  ``scripts/pin_map.py`` and committed with it. Each bus stands in bit order
  on M5 (north and south) or M4 (east) at 0.144 um, in a field with spare
  slots from a fixed anchor, so that a wider bus or a new group moves no
  pin. ``make check-pin-map`` shows it in CI. The floorplan check and the new
  own check ``check-ports`` fail on a pin off the map or missing.
* Every output has a buffer of its own, so no output lies behind another
  output's net. The hand-off stops on such an output instead of timing its
  arcs again, and the floorplan check fails on one.
* A reviewer who had no part in the map worked seven cases through its first
  version before the release layout was built (design review, P1 to P12).
  Growth moved up to 270 pins in that version, so the fields with spares and
  fixed anchors were added, and ``axi_wdata`` moved next to the payload
  buffer.
* The post-route ECO repairs setup below 60 ps, because on the first build
  of the map the hold padding of the AXI read data pins took the margin of
  ``axi_rvalid`` (run ``pins-01``).
* The bench catches mutant #8 of the second draw, keys each scoreboard
  region once across a stride change, and shows the stride step's wait for
  the compressor's rows failing on a bad RTL copy (run ``mutants-03``).


The figures of release 1.4 come from runs ``signoff-11`` and
``release-1.4``, those of release 1.5 from runs ``signoff-12`` and
``mutants-03``. Clock figures are those of the clock report, at the slow and
the fast corner.

======================================  ========================  ========================
Figure                                  Release 1.4               Release 1.5
======================================  ========================  ========================
Pins moved against release 1.4          -                         1,057 of 1,064, 12.5 um
                                                                  at the median, 254.9 um
                                                                  at most
Outputs behind another output's net     2                         0
Setup, func / shift (slow)              +51.5 / +772.5 ps         +73.3 / +775.5 ps
Hold, func / shift (fast)               +7.0 / +7.0 ps            +6.7 / +6.7 ps
``CLK`` latest, skew, slow              326.3, 28.7 ps            306.6, 34.8 ps
``CLK`` latest, skew, fast              220.2, 29.0 ps            205.0, 34.3 ps
``DIV2`` latest, skew, slow             318.1, 29.7 ps            308.1, 29.8 ps
``DIV2`` latest, skew, fast             213.1, 26.0 ps            203.9, 23.3 ps
``DIV4`` latest, skew, slow             292.5, 17.4 ps            308.0, 20.0 ps
``DIV4`` latest, skew, fast             189.7, 14.5 ps            204.2, 18.8 ps
``HCLK`` latest, skew, slow             216.0, 6.8 ps             198.3, 14.6 ps
Crossing skew, worst slow / fast        42.9 / 34.4 ps            36.3 / 29.3 ps
Power at the workload                   60.93 mW                  60.80 mW
Clock network                           6.69 mW                   6.53 mW
Die, cell area (sign-off)               53,581.5 um2, 12,739 um2  53,581.5 um2, 12,528 um2
Placed cells                            80,049                    79,199
Mutants, default draw                   100%, control 95.0%       100%, control 95.0%
Mutants, ``--seed 2``                   93.3%, control 100%       96.7%, control 100%
                                        (``mutants-02``)
Lines, branches covered                 99.6%, 99.6%              99.6%, 99.6%
======================================  ========================  ========================

The ``--seed 2`` draw of release 1.4 comes from run ``mutants-02``, which
ran on the same RTL. Setup is 21.8 ps better than in release 1.4 because the
post-route ECO now repairs setup below 60 ps (run ``pins-01``).
Hold is 0.3 ps and the ``CLK`` skew 6.1 ps short of release 1.4, for the
reasons that the record of run ``signoff-12`` gives. The pins moved once,
onto the map, and a top built around the abstract of release 1.4 must route
to them again (integration notes, Pin map).

Release 1.5 is commit c73a5a2, the commit that holds the record of run
``signoff-12``. A clean clone of it ran ``make signoff
SIGNOFF_ARGS=--release THREADS=12``, which rebuilt the layout byte for byte
(DEF sha256 ``78373636...``) and gave ``SIGNOFF PASS rfc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with its record check
passing 21 of 21 items and all eight own checks passing. It then ran ``make
handoff``, ``make handoff-readback``, ``make handoff-checks`` and ``make
handoff-readback-checks`` (run ``release-1.5``). The read-back passed all
3,528 checks (largest 2.0 ps), no output lies behind another output, and
every hand-off check failed on its bad input. Hand over ``build/final`` with
the views of this run.

Release 1.4
-----------

Release 1.4 builds a new layout from RTL that carries the header row stride
register ``HDR_STRIDE`` of release 1.3, and recovers the clock network's
power with a tree balanced by cell size instead of pads. Record run
``signoff-11`` gave SIGNOFF PASS on ``signoff/rfc.toml`` in both modes at
both corners, with the new goals of 7.5 mW for the clock network and 62.5 mW
in all, and all seven own checks passed. ``build/final`` is the database to
hand over.

The patch of release 1.3 is applied to ``rtl/`` itself (commit f1dae30), and
the bench in ``tb/`` is the bench of release 1.3 with its stride tests. The
reason is the layout: release 1.4 builds a new layout from RTL to recover the
clock network's power, and a layout built from the frozen RTL would lose the
released function of release 1.3. No other RTL line changed. The functional
ECO stage that edited the release 1.2 database goes with the patch, since
every later layout is built from RTL. It stays in the history at commit
f4636a3 for a future functional ECO.

The layout is built from that RTL with these changes to the tree and the
flow:

* The tree below the taps keeps its structure (copies of 16 registers, leaf
  buffers, branches of 12, stems of 8) but is balanced by the size and
  threshold voltage of its stems, branches and leaf drivers, with a pad only
  where these do not reach (clocking chapter, Balancing by cell size). The
  power budget by stage was set on the tree step's database before routing
  (clocking chapter, Power budget by stage), and the plan was reviewed by
  worked cases on the first trial before the tree was routed for release
  (design review, T1 to T8, which also closes C3).
* The tree step prices each clock net on the layers that it is routed on and
  reads the kit's extraction rules, which brings its estimate from 41 ps to
  3.5 ps of extraction on ``CLK`` (run ``tree-02``).
* The trunk nets are held to M6 and M7 in routing, where a trunk root had
  taken up to 76 um of M4 (run ``tree-02``).
* The post-route ECO and the final report read the wires before the
  constraints, as the hand-off scripts do since design review E8. The ECO's
  10 ps margin on the data pins stays, because the difference to sign-off
  lies in the register that the port budgets count from (run ``tree-03``).
* The functional ECO stage and the second sign-off configuration are gone.

The clocking chapter shows the tree's drivers by stage on this layout under
Tree below the taps.

Release 1.4 is commit 36f44a3, the commit that holds the record of run
``signoff-11``. A clean clone of it ran ``make signoff
SIGNOFF_ARGS=--release THREADS=12``, which rebuilt the layout byte for byte
and gave ``SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with its record check passing 21 of 21 items and
all seven own checks passing. It then ran ``make handoff``, ``make
handoff-readback``, ``make handoff-checks`` and ``make
handoff-readback-checks`` (run ``release-1.4``). The read-back passed all
3,528 checks (largest 1.1 ps), and every hand-off check failed on its bad
input. The pins lie in the same edge regions as before but were placed anew
inside them, so a top built around the release 1.3 abstract must route to
the new pins (integration notes, History, Release 1.4). The commits after
36f44a3 change documents only.

==========================================================================  ==================================  ==================================
Figure                                                                      Release 1.3 (``signoff-09``)        Release 1.4 (``signoff-11``)
==========================================================================  ==================================  ==================================
Power at the workload, clock network                                        64.47 mW, 10.13 mW                  60.93 mW, 6.69 mW
Clock network: trunk, taps and root; stems; branches                        0.37, 0.75, 3.24 mW                 0.38, 0.53, 2.37 mW
Clock network: leaf buffers; pads; gate copies and macro gates; HCLK        1.77, 2.50, 1.44, 0.07 mW           1.22, 0.81, 1.29, 0.09 mW
Cells by tree stage: stems, branches, leaf buffers, pads, gates and copies  41, 224, 296, 333, 1,365            40, 227, 314, 246, 1,396
Registers, logic, macros                                                    5.26, 2.49, 46.59 mW                5.17, 2.49, 46.59 mW
Setup, worst (func, slow)                                                   +38.2 ps                            +51.5 ps
Setup, worst (shift, slow)                                                  +5,958.3 ps                         +6,079.2 ps
Hold, worst (func, fast)                                                    +7.0 ps                             +7.0 ps
Hold, worst (shift, fast)                                                   +5.8 ps                             +7.0 ps
CLK insertion and skew, slow / fast                                         331.9 and 64.3 / 221.7 and 46.9 ps  326.3 and 28.7 / 220.2 and 29.0 ps
DIV2 insertion and skew, slow / fast                                        314.1 and 47.5 / 209.9 and 36.5 ps  318.1 and 29.7 / 213.1 and 26.0 ps
DIV4 insertion and skew, slow / fast                                        294.3 and 38.8 / 195.0 and 21.0 ps  292.5 and 17.4 / 189.7 and 14.5 ps
HCLK insertion and skew, slow / fast                                        192.1 and 14.8 / 128.9 and 13.3 ps  216.0 and 6.8 / 149.3 and 8.2 ps
Crossing skew, worst slow / fast                                            65.2 / 44.7 ps                      42.9 / 34.4 ps
HCLK>CLK bounded paths, slack of 888 ps                                     12.6 ps                             110.1 ps
Cell area (sign-off), utilization                                           12,795 um2, 50%                     12,739 um2, 50%
Static drop, VDD / VSS                                                      0.96% / 1.09%                       0.96% / 1.18%
Mutants, control mutants                                                    100%, 95.0%                         100%, 95.0%
Lines, branches covered                                                     99.6%, 99.6%                        99.6%, 99.6%
==========================================================================  ==================================  ==================================

The release 1.3 figures come from run ``signoff-09`` (its ECO layout) and its
reports, the release 1.4 figures from run ``signoff-11``, its clock and
crossing reports and ``make power-split`` on its power check. The release 1.3
split by stage counts its 3 tap pads with the pads. The shift-mode setup row
gives the worst path from ``scan_en``. The recovery of ``rst_n`` into the
reset synchronizers is the worst shift-mode check of release 1.4 at
+772.5 ps, as in release 1.2 (+774.7 ps). The ``HCLK`` registers lie 24 ps
later than in release 1.3, because its gates are slowed to the mean of its
free registers instead of padded to it, and ``HCLK`` has no insertion limit.

Release 1.3
-----------

Release 1.3 is commit f4636a3, the commit that holds the record of run
``signoff-09``, and it builds from that commit. It adds the register
``HDR_STRIDE`` at offset 0x02C (interface chapter, section Registers), so
that a frame's header array can be wider than the frame. Its reset value
keeps the release 1.2 layout of headers. In release 1.3 the frozen RTL and
bench of release 1.2 stayed as they were, the change was a patch that
``make`` applied to a copy, and a functional ECO stage edited the rebuilt
release 1.2 database without moving any of its cells (run ``eco-01``). Its
own sign-off configuration had the same limits, a ``[frozen]`` table that
keeps pins, pin order, outline and placement, and bounds on the cells added,
removed and moved and the nets rerouted. The change was reviewed by worked
cases before the layout edit was finished (design review, E1 to E6), and
three faults of the ECO method were found and fixed. The gate-level miss of
run ``signoff-08`` was traced to the bench patch's padding check (E7), and
the hand-off's port sheet was found to read its constraints ahead of the
wires (E8).

The checkout of f4636a3 holds the patch, the ECO stage and its picture of
the cells that the ECO added and removed. Most of the 1,184 new cells sit
among the fetch, issue and register units, where the stride enters the
header addresses.

A clean clone of f4636a3 ran ``make signoff SIGNOFF_ARGS=--release
THREADS=12``, which rebuilt both layouts byte for byte and ran the release
bars of both configurations with every own check. It then ran ``make
handoff``, ``make handoff-readback``, ``make handoff-checks`` and ``make
handoff-readback-checks`` on the ECO layout (run ``release-1.3``). The
verdicts were ``SIGNOFF PASS rfc_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` and ``SIGNOFF PASS rfc: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, each with its record check
passing 21 of 21 items. All 8 and 7 own checks passed, the read-back passed
all 3,528 checks (largest 4.2 ps), and every hand-off check failed on its bad
input. The port sheet of that run reads its constraints ahead of the wires
(design review, E8), so hand over the views of run ``handoff-09``, which are
byte-identical but for the corrected sheet. The commits after f4636a3 change
the hand-off scripts, add the tests of run ``mutants-02`` to the bench patch
and mend documents, and leave both layouts unchanged.

=======================================  ==================================  ==================================
Figure                                   Release 1.2 (``signoff-07``)        Release 1.3 (``signoff-09``)
=======================================  ==================================  ==================================
Cells added, removed, moved, resized     -                                   1,184, 398, 0, 0
Nets rerouted                            -                                   2,913
Cells after synthesis, registers         62,727, 17,294                      63,114, 17,386
Setup, worst (func, slow)                +84.0 ps                            +38.2 ps
Setup, worst (shift, slow)               +5,959.1 ps                         +5,958.3 ps
Hold, worst (func, fast)                 +6.6 ps                             +7.0 ps
Hold, worst (shift, fast)                +6.6 ps                             +5.8 ps
CLK insertion and skew, slow / fast      328.6 and 61.0 / 221.6 and 46.8 ps  331.9 and 64.3 / 221.7 and 46.9 ps
DIV2 insertion and skew, slow / fast     314.1 and 47.5 / 209.9 and 36.5 ps  314.1 and 47.5 / 209.9 and 36.5 ps
DIV4 insertion and skew, slow / fast     290.8 and 35.2 / 192.8 and 18.8 ps  294.3 and 38.8 / 195.0 and 21.0 ps
HCLK insertion and skew, slow / fast     191.6 and 14.6 / 128.5 and 13.1 ps  192.1 and 14.8 / 128.9 and 13.3 ps
Crossing skew, worst slow / fast         54.7 / 36.7 ps                      65.2 / 44.7 ps (CLK>DIV2)
HCLK>CLK bounded paths, slack of 888 ps  178.1 ps                            12.6 ps
Power at the workload, clock network     64.41 mW, 10.11 mW                  64.47 mW, 10.13 mW
Static drop, VDD / VSS                   0.96% / 1.09%                       0.96% / 1.09%
Mutants, control mutants                 100%, 95.0%                         100%, 95.0%
Lines, branches covered                  99.5%, 99.3%                        99.6%, 99.6%
=======================================  ==================================  ==================================

The sign-off figures come from the runs named in the header, the clock and
crossing figures from their clock and crossing reports. Run ``signoff-09``
rebuilt the release 1.2 layout byte for byte (DEF sha256 ``16b1b740...``),
and its figures for ``signoff/rfc.toml`` equal those of run ``signoff-07``.
The functional setup margin falls to 38.2 ps on a new path from the AHB
address register into the register read-back, ``u_ahb.addr_q[2]`` to
``u_regs.rdata_q[4]``, and the latest ``CLK`` pin is now a register of
``HDR_STRIDE``.

Release 1.2
-----------

Release 1.2 is commit 0893c63, the commit that holds the record of run
``signoff-07``, and it builds from that commit. It keeps the RTL of release
1.1 and its synthesized netlist unchanged. It changes the clock tree below
the trunk taps, the shift-mode constraints of ``scan_en`` and the flow's
repair of shift-mode hold at the data pins, and adds two tests to the
testbench. Every check that the testbench made before stays as it was.

A clean clone of 0893c63 rebuilt synthesis and the layout to GDS at
4 threads, ran ``signoff run signoff/rfc.toml --release -j 12``, every own
check, ``make handoff`` and ``make handoff-readback`` (run
``release-1.2``). The verdict was ``SIGNOFF PASS rfc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with its record check
passing 21 of 21 items. All seven own checks passed, the layout is
byte-identical to that of run ``signoff-07``, the views to those of run
``handoff-06`` (the GDS but for its dates), and the read-back passed all
3,528 checks. Later commits leave the release 1.2 build unchanged in effect
(run ``signoff-09``).

Release 1.1 missed the ``CLK`` insertion limit, because a gate copy hung
below the tree builder's leaf level added a level instead of taking the place
of one. Below each tap, every register now hangs on exactly one leaf driver,
a gate copy of at most 16 registers or a leaf buffer of free registers, with
branch and stem buffers above them placed by script (clocking chapter, Tree
below the taps). The structure was reviewed by worked cases before it was
built (design review, C1 to C7), and the trials are recorded in run
``tree-01``. The shift mode now times ``scan_en`` as a tester input (design
review G6, run ``shift-01``), and the post-route ECO repairs shift-mode hold
at the data pins. Two tests were added to the testbench for two of the three
mutants that survived release 1.1 (run ``mutants-01``). The size table's
count of cells that drive nothing was a miscount of macro buses (run
``deadcells-01``).

=======================================  =========================================================================================  ============================================================================================
Figure                                   Release 1.1                                                                                Release 1.2
=======================================  =========================================================================================  ============================================================================================
CLK insertion and skew, slow / fast      355.4 and 52.7 / 235.4 and 39.0 ps                                                         328.6 and 61.0 / 221.6 and 46.8 ps
DIV2 insertion and skew, slow / fast     330.3 and 57.4 / 218.6 and 43.8 ps                                                         314.1 and 47.5 / 209.9 and 36.5 ps
DIV4 insertion and skew, slow / fast     325.3 and 21.9 / 212.4 and 15.2 ps                                                         290.8 and 35.2 / 192.8 and 18.8 ps
HCLK insertion and skew, slow / fast     227.2 and 10.3 / 150.8 and 5.3 ps                                                          191.6 and 14.6 / 128.5 and 13.1 ps
Crossing skew, worst slow / fast         53.3 / 45.7 ps                                                                             54.7 / 36.7 ps
Latest CLK pin, stages (slow)            pin to gate output 86.3, trunk to tap output 115.5, tree builder 118.8, gate copy 34.8 ps  pin to gate output 84.6, trunk to tap output 127.8, stem and branch 70.3, macro gate 45.9 ps
Setup, worst (func, shift, slow)         +24.1, +771.9 ps                                                                           +84.0, +774.7 ps
Hold, worst (fast)                       +5.9 ps                                                                                    +6.6 ps
Power at the workload                    60.81 mW                                                                                   64.41 mW
Clock network, registers, logic, macros  6.56, 5.20, 2.46, 46.59 mW                                                                 10.11, 5.23, 2.49, 46.59 mW
Cells after synthesis                    62,727                                                                                     62,727
Gate instances in the layout             854: 3 root gates, 248 register gates with 581 copies, 22 macro gates                      1,365: 3 root gates, 248 register gates with 1,092 copies, 22 macro gates
Other cells of the tree below the taps   tree builder's buffers, 57 pads                                                            296 leaf buffers, 224 branches, 41 stems, 333 pads
Cell area (sign-off), utilization        12,344 um2, 49%                                                                            12,683 um2, 50%
Mutants, control mutants                 93.3%, 95.0% (three survivors)                                                             100%, 95.0% (one survivor)
Timed endpoints, exceptions              74,877, 18                                                                                 94,553, 17
=======================================  =========================================================================================  ============================================================================================

Release 1.1 figures are those of run ``signoff-06`` and its clock report,
release 1.2 figures those of run ``signoff-07``, its clock, crossing and
enable reports and ``make power-split`` on its power check. The stage rows
come from ``scripts/clock_trace.tcl`` (clocking chapter, Stage budget). The
shift figures of the setup row are the recovery of ``rst_n`` into the reset
synchronizers, the worst setup-side check in that mode. The worst shift
setup of release 1.2 is 5,959.1 ps, from ``scan_en``, which release 1.1
held.

Release 1.1
-----------

Release 1.1 is a new RTL revision on the outline of release 1.0, made for
two reasons. The specification's section Scan and clock gating asks every
domain to gate the clocks of its wide registers, and release 1.0 gated none.
The size table of the floorplan chapter counted 14,937 hold multiplexers and
only the three root gates, and 135 register bits that nothing read. The
power split of release 1.0 (run ``power-01``) also showed that 52.5 mW of its
128.7 mW of sign-off power was drawn by the macros on clock edges without an
access. The revision gates every register group of 8 bits or more that loads
under an enable, gates each macro's clock on access, and removes the unread
bits. Its RTL, last changed in commit c607e87, is frozen for release 1.1. The
die stays 567.000 x 94.500 um, because the strip is the SoC's.

Release 1.1 is commit 9c46671, the commit that holds the record of run
``signoff-06``. A clean clone of it rebuilt synthesis and the layout to GDS
at 4 threads, ran ``signoff run signoff/rfc.toml --release -j 12``, every
own check, ``make handoff`` and ``make handoff-readback`` (run
``release-1.1``). The verdict was ``SIGNOFF PASS rfc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with its record check
passing 21 of 21 items against ``runs/signoff.csv``. Six of the seven own
checks passed, and the clock report failed on the ``CLK`` insertion, a listed
miss. The layout is byte-identical to that of run ``signoff-06``, the views
to those of run ``handoff-05`` (the GDS but for its dates), and the read-back
passed all 3,528 checks. Release 1.2 followed it.

================================================  ==================================  =====================================================================
Figure                                            Release 1.0                         Release 1.1
================================================  ==================================  =====================================================================
Cells after synthesis                             83,785                              62,727
Registers                                         17,294                              17,294
Clock gates in the RTL, CLK / DIV2 / DIV4 / HCLK  the 3 root gates only               213 / 34 / 20 / 3, besides the 3 root gates (22 of them for macros)
Gate instances in the layout                      3                                   854: 3 root gates, 248 register gates with 581 copies, 22 macro gates
Hold multiplexers                                 14,937                              1,646
Cell area, synthesized                            11,766.8 um2                        9,808.7 um2
Cell area, sign-off                               14,048 um2                          12,344 um2
Placed cells, utilization                         98,904, 52%                         78,043, 49%
Power at the workload                             128.67 mW                           60.81 mW
Clock network, registers, logic, macros           8.57, 18.05, 2.92, 99.13 mW         6.56, 5.20, 2.46, 46.59 mW
Setup, worst (func, shift, slow)                  +58.1, +816.6 ps                    +24.1, +771.9 ps
Hold, worst (fast)                                +6.2 ps                             +5.9 ps
CLK insertion and skew, slow / fast               332.9 and 29.8 / 219.7 and 20.1 ps  355.4 and 52.7 / 235.4 and 39.0 ps
DIV2 insertion and skew, slow / fast              341.8 and 23.2 / 223.3 and 13.5 ps  330.3 and 57.4 / 218.6 and 43.8 ps
DIV4 insertion and skew, slow / fast              304.3 and 16.2 / 200.0 and 12.7 ps  325.3 and 21.9 / 212.4 and 15.2 ps
HCLK insertion and skew, slow / fast              183.0 and 1.3 / 127.2 and 1.4 ps    227.2 and 10.3 / 150.8 and 5.3 ps
Static drop, VDD / VSS                            2.71% (19.0 mV) / 2.52% (17.6 mV)   0.96% (6.71 mV) / 1.15% (8.05 mV)
================================================  ==================================  =====================================================================

Release 1.0 figures are those of run ``signoff-04``, its clock report and run
``power-01``, except the placed cells and utilization, which come from the
rebuild of 249e0bf in run ``power-01``. Release 1.1 figures are those of run
``signoff-06`` and ``make unit-size``.

Release 1.0
-----------

The RTL was frozen at commit 76a7ddb. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline comes from the
frozen netlist: 25,310.8 um2 of cells with scan flops and macros (the figure
that the floorplan script prints) at 50% utilization gives a core of
562.680 x 90.180 um and a die of 567.000 x 94.500 um, six times as wide as
tall, with a 2.16 um margin on every side (53,581.5 um2, under the
54,000 um2 goal). The floorplan chapter derives the zones and channels inside
it.

Release 1.0 is commit 249e0bf, and it builds from its own checkout. A clean
clone of that commit rebuilt synthesis and the layout to GDS, ran the
sign-off command with its release bars, every own check, ``make handoff`` and
``make handoff-readback`` (run ``release-1.0``). Its verdict was ``SIGNOFF
PASS rfc: 29 passed``, on the layout of run ``signoff-04``. It gated no
register, and its hand-off read-back failed on 7 checks, whose cause run
``handoff-03`` traced and mended. ``make handoff-checks``,
``make handoff-readback-checks`` and ``make crossing-checks`` were not run
for this release.

Run ``signoff-04`` is the first sign-off run on the 6:1 outline. Against run
``signoff-03``, the last run on the earlier outline (556.794 x 96.390 um), it
gave:

===============================  ==============  ======================
Figure                           ``signoff-03``  Release 1.0
                                                 (``signoff-04``)
===============================  ==============  ======================
Checks failed                    none            none
Setup slack, func, slow          +21.0 ps        +58.1 ps
Hold slack, fast                 +6.1 ps         +6.2 ps
Setup slack, shift, slow         +812.9 ps       +816.6 ps
Drop, VDD                        2.70%           2.71% (19.0 mV)
Drop, VSS                        2.22%           2.52% (17.6 mV)
Power                            128.8 mW        128.7 mW
Die area                         53,669 um2      53,581.5 um2
Utilization                      52.2%           52.3%
Router and DRC violations        0, 0            0, 0
Coverage, lines and branches     99.4%, 99.2%    99.4%, 99.2%
===============================  ==============  ======================

The figures are those of the sign-off command in each run. The drop and the
power rest on typical-only macro views and are estimates.
