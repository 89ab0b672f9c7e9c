Release notes
=============

Kaduna-RFC is released as one commit that builds from its own clean checkout.
That commit holds the record of a whole sign-off run, the record run, whose
figures the sign-off command's record check compares against. A second run
on a clean clone of the commit applies the release bars, runs every own
check, and writes and reads back the hand-off views. That run is the
release-bar run. Each section below gives what the release changed, its
runs, and its figures against the release before it. Where the integration
notes of a release held more than the current notes do, that text follows
under Integration notes in its release, with the figures of its own runs.

=======  ========  ==============  ===============  ==========  ===============================
Release  Commit    Record run      Release-bar run  Own checks  Hand-off read-back
=======  ========  ==============  ===============  ==========  ===============================
1.6      b7821d2   ``signoff-13``  ``release-1.6``  9 of 9      3,528 of 3,528 a grade, 3.2 ps
1.5      c73a5a2   ``signoff-12``  ``release-1.5``  8 of 8      3,528 of 3,528, largest 2.0 ps
1.4      36f44a3   ``signoff-11``  ``release-1.4``  7 of 7      3,528 of 3,528, largest 1.1 ps
1.3      f4636a3   ``signoff-09``  ``release-1.3``  8 and 7     3,528 of 3,528, largest 4.2 ps
1.2      0893c63   ``signoff-07``  ``release-1.2``  7 of 7      3,528 of 3,528
1.1      9c46671   ``signoff-06``  ``release-1.1``  6 of 7      3,528 of 3,528
1.0      249e0bf   ``signoff-04``  ``release-1.0``  7 of 7      failed on 7 checks
=======  ========  ==============  ===============  ==========  ===============================

Every release-bar run of ``signoff/rfc.toml`` ended with SIGNOFF PASS.
Release 1.1 missed the ``CLK`` insertion limit in its clock report, and the
read-back of release 1.0 failed, as the sections below describe. The
1.25 GHz grade of release 1.6 ended SIGNOFF OPEN in its record run and
SIGNOFF FAIL under the release bars, on the locked testbench's sync run
alone.

Release 1.6
-----------

Release 1.6 adds the 1.25 GHz speed grade (``CLK`` 800 ps, ``DIV2`` 1,600 ps,
``DIV4`` 3,200 ps) on one layout that both grades judge, with the RTL,
outline, macros, pin map and tree structure of release 1.5. Record run
``signoff-13`` gave SIGNOFF PASS on ``signoff/rfc.toml`` with both power
goals, SIGNOFF OPEN on ``signoff/rfc_1250.toml`` with every target and goal
of the grade met and only the locked testbench's sync run open, and all nine
own checks passed. ``build/final`` is the database to hand over for both
grades.

* The constraints take the root period from ``RFC_CLK_PERIOD``, and every
  bound of one ``CLK`` period follows it. ``signoff/rfc_1250.toml`` includes
  the grade's locked limits and ``signoff/rfc_impl.toml``, which holds what
  both configurations judge alike. ``designs/rfc_1250.json`` is generated
  from ``design.json`` with the grade's period (``make check-grade-design``
  in CI). The older 80 mW power goal is dropped.
* Synthesis and every layout stage close at 800 ps. The setup repair of the
  layout met the grade without a change of the RTL, so the RTL fixes that
  the review of the grade proposed were not made (design review, Review of
  the 1.25 GHz grade, S1 to S10, runs ``grade-01``).
* The hold padding of the data pins was traced (run ``hold-01``). The
  router's extraction gave the vias no resistance and read every clock
  8 to 11 ps early, so the post-route ECO and the final stage now extract
  the routed layout as sign-off does, and the flow's port budgets count from
  a register within 0.1 ps of sign-off's mean. The shift mode's tester now
  changes a data pin from 100 ps after the mean ``SCLK`` arrival, which
  removes the 621 buffers that the data pins needed for that mode, and the
  ECO's 10 ps early tester minimum is gone.
* The post-route ECO trims the clock to 330 ps, so that the latest ``CLK``
  pin keeps the clocking chapter's 15 ps margin on the new extraction.
* ``make handoff`` writes each grade's SDCs, port sheet and crossing report
  beside one set of layout views, and the read-back and the hand-off checks
  run at both grades.
* The integration notes describe the current release alone, and their
  history moved into the release notes below.

The figures of release 1.5 come from runs ``signoff-12`` and ``mutants-03``,
those of release 1.6 from runs ``signoff-13`` and ``hold-01``. Clock figures
are those of the clock report, at the slow and the fast corner. Release 1.5's
clock report read the router's extraction, which put every clock 8 to 11 ps
early (run ``hold-01``), so its insertion figures lie lower than they would
on the extraction of release 1.6.

======================================  ========================  ==========================
Figure                                  Release 1.5               Release 1.6
======================================  ========================  ==========================
Setup, func / shift (slow), 1.125 GHz   +73.3 / +775.5 ps         +131.2 / +764.5 ps
Setup, func / shift (slow), 1.25 GHz    -15.6 ps (func, run       +42.4 / +675.6 ps
                                        ``grade-01``)
Hold, func / shift (fast), both grades  +6.7 / +6.7 ps            +7.6 / +7.6 ps
``CLK`` latest, skew, slow              306.6, 34.8 ps            334.5, 43.6 ps
``CLK`` latest, skew, fast              205.0, 34.3 ps            220.9, 33.2 ps
``DIV2`` latest, skew, slow             308.1, 29.8 ps            323.0, 29.5 ps
``DIV2`` latest, skew, fast             203.9, 23.3 ps            219.6, 22.8 ps
``DIV4`` latest, skew, slow             308.0, 20.0 ps            306.8, 22.2 ps
``DIV4`` latest, skew, fast             204.2, 18.8 ps            203.0, 14.8 ps
``HCLK`` latest, skew, slow             198.3, 14.6 ps            204.1, 7.3 ps
Crossing skew, worst slow / fast        36.3 / 29.3 ps            33.3 / 21.7 ps
Power at the workload, 1.125 GHz        60.80 mW                  61.61 mW (goal 62.5 mW)
Power at the workload, 1.25 GHz         not judged                68.08 mW (goal 69.4 mW)
Clock network, 1.125 GHz                6.53 mW                   7.34 mW (goal 7.5 mW)
Clock network, 1.25 GHz                 not judged                8.14 mW (goal 8.3 mW)
Hold buffers                            5,030, 418.62 um2         6,599, 538.63 um2
Placed cells                            79,199                    81,292
Cells after synthesis                   63,114                    63,101
Die, cell area (sign-off)               53,581.5 um2, 12,528 um2  53,581.5 um2, 12,709 um2
Mutants, default draw, 1.125 GHz        100%, control 95.0%       100%, control 95.0%
Lines, branches covered, 1.125 GHz      99.6%, 99.6%              99.6%, 99.6%
Mutants and coverage, 1.25 GHz          not judged                not judged (the checks
                                                                  stop on the sync run)
======================================  ========================  ==========================

Hold regains release 1.4's +7.0 ps now that the ECO sees sign-off's
parasitics. The clock network takes 0.81 mW more at 1.125 GHz and keeps
0.16 mW of the goal at each grade, because the tree step aimed the ``CLK``
leaf drivers 23 ps later than in release 1.5 and padded 853 of them, which
was not traced (clocking chapter, Known limits). The hold buffers grew on
the ``CLK`` register to register and scan input paths of the layout at
800 ps, while those of the shift mode's data pins went (run ``hold-01``).
The pins did not move, and ``flow/pin_map.csv`` is unchanged.

Release 1.6 is commit b7821d2, the commit that holds the record of run
``signoff-13``. A clean clone of it ran ``make signoff SIGNOFF_ARGS=--release
THREADS=5``, which rebuilt the layout byte for byte (DEF sha256
``6e00bf37...``) and ran both configurations side by side. It gave ``SIGNOFF
PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the record check passing 21 of 21 items. The release bars
admit no open row, so the 1.25 GHz grade gave ``SIGNOFF FAIL rfc_1250 (not
signed off): 25 passed; failed: bench, coverage, mutants, gatesim``, on the
sync run of its pending rows alone, with its record check passing 21 of 21
items and both goals met. All nine own checks passed. The run then wrote and
read back the hand-off views of both grades with ``make handoff``, ``make
handoff-readback``, ``make handoff-checks`` and ``make
handoff-readback-checks`` (run ``release-1.6``). Both port sheets show no
miss, the read-back passed all 3,528 checks at each grade (largest 3.2 ps),
no output lies behind another output, and every hand-off check failed on its
bad input. Hand over ``build/final`` with the views of this run.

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

Integration notes
~~~~~~~~~~~~~~~~~

These were the integration notes' figures for the release 1.5 layout at
1.125 GHz, from its record run ``signoff-12`` and from run ``release-1.5``,
which wrote and read back its views.

The clock report of run ``signoff-12`` read the router's own extraction,
which put every clock 8 to 11 ps early (run ``hold-01``). It gave these
arrivals from the ``clk`` and ``hclk`` pins, with the macro clock pins
counted in the mean:

=======  ==========================  ==========================
Clock    Slow: mean, earliest,       Fast: mean, earliest,
         latest (ps)                 latest (ps)
=======  ==========================  ==========================
CLK      285.5, 271.8, 306.6         183.0, 170.7, 205.0
DIV2     290.3, 278.4, 308.1         188.9, 180.6, 203.9
DIV4     296.6, 288.0, 308.0         193.7, 185.4, 204.2
HCLK     187.9, 183.7, 198.3         124.1, 120.4, 132.9
=======  ==========================  ==========================

The latest ``CLK`` pin at the slow corner was the clock pin of the data macro
of the first header cache way (``u_hc.g_way[0].u_data.u_macro``), 43.4 ps
under the limit. The sign-off drop check of run ``signoff-12`` gave 0.96% on
``VDD`` (6.72 mV) and 1.12% on ``VSS`` (7.83 mV) at 60.80 mW, of which
6.53 mW was in the clock network, 5.23 mW in the registers, 2.45 mW in the
other logic and 46.59 mW in the macros. Its DRC left 72,568 markers
unjudged, in rules that stock blocks break too.

The port sheet was timed at 1.125 GHz alone, by the router's own timer on
the layout of run ``signoff-12`` as the router extracted it. It was
identical, column for column, to that of ``make handoff`` on a build of the
same scripts whose DEF was byte-identical to that of run ``signoff-12``.
Commit c73a5a2 keeps it as ``doc/data/port_sheet_release_1.5.csv``. These
ports had the least margin in the functional mode:

=================  =============  ============
Port               Check          Slack
=================  =============  ============
``axi_awready``    setup SS       +70.7 ps
``axi_rvalid``     setup SS       +72.0 ps
``axi_rvalid``     hold FF        +20.1 ps
``axi_wready``     hold FF        +21.1 ps
=================  =============  ============

``axi_rvalid`` drives the enables of every read data register
(``u_axi.r_data_q``), which stayed early against the mean ``CLK`` latency
that the AXI budgets count from, and its data pins carried hold padding for
the shift mode. The post-route ECO's setup repair below 60 ps had lifted it
from 34.0 ps on the first build of the pin map (run ``pins-01``). Against
the constraints of the 1.25 GHz grade the layout missed setup on 59 of
37,626 endpoints at SS, ``axi_rvalid`` by 15.6 ps and ``axi_awready`` by
14.5 ps (run ``grade-01``).

In the shift mode the tester could change a data pin from the mean ``SCLK``
arrival onwards. The worst hold from a data pin at the fast corner read
13.6 ps in the sheet (``ahb_hwdata[19]``). The post-route ECO took that
minimum 10 ps early, because the flow's timer and the sign-off command
picked different registers near the mean arrival to count the port budgets
from (run ``tree-03``). The ``scan_en`` report gave +5,986.5 ps of setup at
SS and +41.9 ps of hold at FF at every scan flop and gate, on a build whose
DEF was byte-identical to that of run ``signoff-12``. The router's timer and
the sign-off command were not compared on the same paths of this layout.

The crossing report of run ``signoff-12`` left the bounded ``HCLK>CLK``
paths 121.2 ps of their 888 ps bound, and the tightest hold of the groups
timed in one period was 18.0 ps (``CLK>DIV2``, fast corner). ``make
crossing-checks`` on the same layout gave nine misses on its bad inputs,
among them ``HCLK>CLK`` at -466.8 ps against the tightened bound, both
``rst_n`` exceptions without a reason, ``CLK>DIV2`` and ``DIV2>CLK`` skew of
151.6 and 159.2 ps, and the multicycle path of the sourced file, so the
target passed.

The read-back of run ``release-1.5`` found its largest difference to the
sheet, 2.0 ps, on ``fetch_req_tag[2]`` (fast corner, input setup), and
matched the GDS to the abstract's outline and its 1,066 pin labels. The
small top, compared with the sheet for the record only, differed by more
than 10 ps on 48 checks (up to 54.2 ps on ``div_phase[0]``), because its own
wires to the pins are part of those paths. Every read-back check failed on
its bad input, and the records of runs ``handoff-01`` and ``handoff-03``
give the figures of each.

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
the new pins (see Integration notes below). The commits after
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

Integration notes
~~~~~~~~~~~~~~~~~

Release 1.4 is built from the RTL that carries ``HDR_STRIDE``, with the
clock tree balanced by cell size (clocking chapter). The function, the
registers and the port list are those of release 1.3, and the outline, the
supply grid, the macro places and the edge region of every pin group are
unchanged. The pins are placed anew inside their regions, however, because
the pin step orders each region by the netlist, which synthesis of the new
RTL changed. In the views of run ``signoff-11``'s layout, 967 of the 1,066
pins lie elsewhere than in the release 1.3 abstract, by 4.0 um at the median
and 185.1 um at most (``scan_out[14]``). Only the five fixed pins at the
middle of the south edge (``clk``, ``rst_n``, ``div_sync``, ``scan_clk``,
``scan_mode``), the unread inputs and some of the ``axi_aw`` group kept
their places. A top built around the release 1.3 abstract must route to the
new pins.

Two outputs now lie behind another output's net: ``axi_wdata[98]`` behind
``scan_out[1]`` and ``axi_awaddr[36]`` behind ``scan_out[6]``, where
release 1.2 and 1.3 had ``axi_arsize[1]`` behind ``scan_out[8]``. Their
views assume the constraints' 10 fF on those pins, as before.

The port figures that change most, from ``port_sheet.txt`` of the release
1.4 views (run ``release-1.4``) against that of run ``handoff-09``,
functional mode:

=================  =============  ============  ============
Port               Check          Release 1.3   Release 1.4
=================  =============  ============  ============
``axi_rvalid``     setup SS       +89.9 ps      +49.4 ps
``axi_arready``    setup SS       +81.7 ps      +79.9 ps
``axi_rdata``      hold FF        +14.8 ps      +13.6 ps
``comp_ready``     setup SS       +903.6 ps     +1,009.2 ps
=================  =============  ============  ============

``axi_arready`` was the worst port setup of release 1.3, and ``axi_rvalid``
is that of release 1.4.

The AXI input ports lose setup because their budgets count from the mean
``CLK`` latency, which the balanced tree raised by 16 ps, while the
registers behind ``axi_rvalid`` stay early. Every port meets its budget in
both modes at both corners. The clock report and the crossing report of the
views are those of the clocking chapter (run ``signoff-11``): ``CLK``
326.3 ps latest and 28.7 ps of skew at the slow corner, crossing skew at
most 42.9 ps, and the ``HCLK>CLK`` bounded paths keep 110.1 ps of their
888 ps bound.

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

Integration notes
~~~~~~~~~~~~~~~~~

Release 1.3 is the release 1.2 layout with the functional ECO of run
``eco-01``. The ports, the pin shapes, the outline and the place of every
release 1.2 cell are unchanged, so a top that holds the release 1.2 abstract
needs no floorplan change. The ECO adds the register ``HDR_STRIDE`` at
offset 0x02C on the AHB-Lite port, reset to 0. With 0, or any value up to
``FRAME.WIDTH``, the block lays out headers as release 1.2 does, so software
that never writes the register sees no change.

The views of release 1.3 were written from ``build/eco/final`` by ``make
handoff`` and read back by ``make handoff-readback`` on a clean clone of the
release commit in run ``release-1.3``, and written again with the corrected
port sheet in run ``handoff-09``. Both runs give byte-identical views but for
the sheet, and in both ``make handoff-checks`` and ``make
handoff-readback-checks`` passed: every check failed on its bad input. All
3,528 read-back checks lie within 10 ps of the port sheet, the largest at
4.2 ps (``fetch_req_tag[3]``, slow setup). The GDS carries 1,066 pin labels
and matches the abstract.

Ports
^^^^^

The port sheet of the ECO layout below is transcribed from ``port_sheet.txt``
of run ``handoff-09``, in the functional mode, and it is the sheet to use with
the release 1.3 views. It was written with the port sheet script that reads
the wires before the constraints (design review, E8). Every sheet written by
the earlier scripts, among them the release 1.2 sheet in the integration
notes of release 1.2 below and the sheets of runs ``handoff-07`` and
``release-1.3``,
counted each clock's ports from a register picked on unextracted delays, and
their slacks are off by up to 29.5 ps in the functional mode and 52.1 ps in
the shift mode. The Liberty views do not depend on that register and are
unchanged. Every port meets its budget: 126 ports met their budgets in both
modes at both corners, and 26 are listed without a timed path. Setup and hold
are the worst of both corners. Times are in ps.

====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
Port                  Dir  Bits  Clock  Budget  Used SS  Used FF  Setup   Hold   Bits not timed
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
``ahb_haddr``         in   12    HCLK   1250    627.8    349.5    622.2   94.9   2 not read
``ahb_hrdata``        out  32    HCLK   1250    553.9    291.0    696.1   112.3
``ahb_hready``        in   1     HCLK   1250    629.6    365.1    620.4   118.1
``ahb_hreadyout``     out  1     HCLK   1250    531.8    290.3    718.2   170.8
``ahb_hresp``         out  1     HCLK   1250    535.0    290.6    715.0   169.7
``ahb_hsel``          in   1     HCLK   1250    630.9    366.1    619.1   118.9
``ahb_hsize``         in   3     HCLK   1250    556.4    325.2    693.6   115.3
``ahb_htrans``        in   2     HCLK   1250    629.8    364.7    620.2   117.7  1 not read
``ahb_hwdata``        in   32    HCLK   1250    457.6    265.5    792.4   57.3   4 not read
``ahb_hwrite``        in   1     HCLK   1250    589.7    326.7    660.3   120.6
``ahb_irq``           out  1     HCLK   1250    505.0    275.0    745.0   156.7
``axi_araddr``        out  40    CLK    440     222.1    128.4    226.8   41.2
``axi_arburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_arcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_arid``          out  6     CLK    440     228.5    130.8    220.4   43.7
``axi_arlen``         out  8     CLK    440     226.3    132.4    222.6   39.6
``axi_arprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_arready``       in   1     CLK    400     407.2    229.1    81.7    20.9
``axi_arsize``        out  3     CLK    440     265.6    149.7    183.3   42.6
``axi_arvalid``       out  1     CLK    440     243.0    135.0    205.9   55.1
``axi_awaddr``        out  40    CLK    440     302.9    165.6    146.0   46.1
``axi_awburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_awcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_awid``          out  6     CLK    440     205.0    117.8    243.9   39.4
``axi_awlen``         out  8     CLK    440     208.4    126.0    240.5   39.6
``axi_awprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_awready``       in   1     CLK    400     385.3    222.5    103.6   27.2
``axi_awsize``        out  3     CLK    440     210.4    122.4    238.5   40.1
``axi_awvalid``       out  1     CLK    440     241.4    130.0    207.5   57.0
``axi_bid``           in   6     CLK    400     269.3    148.2    219.6   13.7   5 not read
``axi_bready``        out  1     CLK    440     211.5    127.9    237.4   49.0
``axi_bresp``         in   2     CLK    400     278.5    152.8    210.4   17.5   1 not read
``axi_bvalid``        in   1     CLK    400     318.2    173.6    170.7   16.0
``axi_rdata``         in   128   CLK    400     326.0    186.0    162.9   14.8
``axi_rid``           in   6     CLK    400     309.4    166.7    179.5   15.2
``axi_rlast``         in   1     CLK    400     244.4    151.2    244.5   26.7
``axi_rready``        out  1     CLK    440     269.5    151.7    179.4   68.0
``axi_rresp``         in   2     CLK    400     290.1    163.9    198.8   16.2   1 not read
``axi_rvalid``        in   1     CLK    400     399.0    232.6    89.9    39.9
``axi_wdata``         out  128   CLK    440     229.2    129.9    219.7   40.6
``axi_wlast``         out  1     CLK    440     196.0    117.9    252.9   47.7
``axi_wready``        in   1     CLK    400     386.6    225.1    102.3   32.6
``axi_wstrb``         out  16    CLK    440     212.0    123.2    236.9   40.6
``axi_wvalid``        out  1     CLK    440     235.9    130.6    213.0   56.3
``comp_data``         in   160   DIV4   1800    361.8    213.7    1393.8  26.4
``comp_fb``           in   3     DIV4   1800    431.8    251.7    1323.8  63.8
``comp_plane``        in   1     DIV4   1800    440.5    256.3    1315.1  75.3
``comp_ready``        out  1     DIV4   1800    852.0    461.7    903.6   122.2
``comp_sof``          in   1     DIV4   1800    436.0    253.7    1319.6  72.7
``comp_valid``        in   1     DIV4   1800    784.7    426.4    970.9   29.4
``div_phase``         out  2     CLK    440     323.6    188.5    125.3   89.9
``div_sync``          in   1     CLK    400     343.5    191.8    145.4   31.5
``fetch_req_fb``      in   3     DIV2   700     748.4    400.1    329.4   38.7
``fetch_req_height``  in   5     DIV2   700     373.7    202.5    704.1   42.9
``fetch_req_plane``   in   1     DIV2   700     765.5    403.2    312.3   58.3
``fetch_req_ready``   out  1     DIV2   800     441.7    244.3    536.1   133.6
``fetch_req_tag``     in   8     DIV2   700     381.4    206.0    696.4   37.9
``fetch_req_valid``   in   1     DIV2   700     718.2    368.6    359.6   49.5
``fetch_req_width``   in   5     DIV2   700     385.0    213.1    692.8   38.9
``fetch_req_x``       in   14    DIV2   700     396.8    213.2    681.0   43.1
``fetch_req_y``       in   14    DIV2   700     738.7    382.7    339.1   47.7
``fetch_rsp_data``    out  256   DIV2   800     305.9    176.3    671.9   51.7   96 tied to 0
``fetch_rsp_error``   out  1     DIV2   800     293.8    171.1    684.0   78.3
``fetch_rsp_last``    out  1     DIV2   800     284.8    167.2    693.0   74.6
``fetch_rsp_ready``   in   1     DIV2   700     774.9    398.7    302.9   36.8
``fetch_rsp_tag``     out  8     DIV2   800     269.2    160.4    708.6   58.1
``fetch_rsp_valid``   out  1     DIV2   800     332.6    191.3    645.2   94.0
``hrst_n``            in   1     HCLK   1250    617.4    366.7    632.6   107.3
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================

The tightest ports are ``axi_arready``, with 81.7 ps of setup slack at SS
into ``u_axi.u_ar.out_q[36]``, ``axi_rvalid`` (89.9 ps) and ``axi_wready``
(102.3 ps). Hold is tightest on ``axi_bid``, with 13.7 ps at FF into
``u_axi.b_header_q``, and on the other AXI read and response inputs (14.8 to
17.5 ps).

In the shift mode every data pin kept at least 7,177.6 ps of setup
(``fetch_rsp_ready`` at SS) and 8.4 ps of hold (``axi_bid`` at FF), a path
to which the sign-off command gives 5.8 ps (record run ``signoff-09``).
``scan_in`` used 515.2 ps and ``scan_out`` 447.5 ps at SS. ``scan_en`` used
2,079.4 ps at SS and kept 5,920.6 ps of setup at SS and 126.5 ps of hold at
FF, and the ``scan_en`` report on the ECO layout gives the same worst pins
(run ``handoff-08``).

Against release 1.2, with both sheets written by the corrected script (run
``handoff-08``), ``scripts/port_sheet_diff.py`` finds these changes of 10 ps
or more in the functional mode, each the largest over the port's bits, with
the worst slack of the port after the ECO. Of these ports only ``comp_ready``
and ``div_sync`` lost slack.

================================  ========  =================  =============
Port                              Slack     Change             After the ECO
================================  ========  =================  =============
``comp_ready``                    setup SS  -134.1 ps          903.6 ps
``div_sync``                      setup SS  -13.9 ps           145.4 ps
``fetch_rsp_data``                setup SS  +21.3 ps           671.9 ps
``fetch_rsp_tag``                 setup SS  +17.8 ps           708.6 ps
``axi_wdata``, ``axi_wlast``      setup SS  +14.4 to +14.5 ps  219.7 ps
``axi_awlen``                     setup SS  +14.4 ps           240.5 ps
other ``axi_aw*`` and ``axi_w*``  setup SS  +10.6 to +10.7 ps  146.0 ps
``axi_arready``                   setup SS  +1.4 ps            81.7 ps
================================  ========  =================  =============

The AXI ports' own paths did not change: ``axi_wdata[32]`` leaves at
508.43 ps at SS on both layouts. Their budgets count from the register
nearest the mean ``CLK`` arrival, ``u_issue.g_inbox[1].inbox_q[21]`` on
release 1.2 and ``u_axi.u_w.spare_q[131]`` on the ECO layout. The new one
shares the tree with the AXI write registers down to the stem, so the clock
reconvergence credit on their outputs grows by 8.9 ps. ``comp_ready`` keeps
its register, the ``DIV4`` reset synchronizer, and the cause of its change
was not traced.

Clocks and crossings
^^^^^^^^^^^^^^^^^^^^

The ECO hangs its 92 registers on the existing tree: the register of
``HDR_STRIDE`` on a new gate beside a kept gate of ``CLK``, the stride copies
of ``DIV2`` and ``DIV4`` on leaf buffers of their clocks, and the column
counters on two new copies of their gates. The latest ``CLK`` pin is now a
register of ``HDR_STRIDE``. The clock report of the ECO layout gives:

=========  ==============  ==============  ==============  ==============
Clock      Mean SS         Range SS        Mean FF         Range FF
=========  ==============  ==============  ==============  ==============
``CLK``    296.5 ps        267.6-331.9     198.7 ps        174.8-221.7
``DIV2``   277.8 ps        266.5-314.1     182.3 ps        173.4-209.9
``DIV4``   275.2 ps        255.5-294.3     184.2 ps        174.0-195.0
``HCLK``   185.7 ps        177.3-192.1     122.8 ps        115.6-128.9
=========  ==============  ==============  ==============  ==============

The ``CLK`` skew is 64.3 ps at the slow corner (61.0 ps before). The crossing
skew grows to 65.2 ps on ``CLK>DIV2`` (61.5 ps), against 80 ps. The crossing
report of the ECO layout meets every limit. The configuration paths from
``HCLK`` into the read-back now keep 12.6 ps of their 888 ps bound (178.1 ps
before), through the new read-back logic, and are the tightest crossing.

=============  ============  =========  ========  =========
Group          Timing        Endpoints  Setup SS  Hold SS
=============  ============  =========  ========  =========
``CLK>DIV2``   one period    1,833      204.7 ps  69.0 ps
``DIV2>CLK``   one period    1,166      251.6 ps  81.7 ps
``CLK>DIV4``   one period    100        410.6 ps  61.9 ps
``DIV4>CLK``   one period    1,319      118.0 ps  119.3 ps
``HCLK>CLK``   888 ps bound  757        12.6 ps   not timed
``CLK>HCLK``   888 ps bound  36         441.8 ps  not timed
=============  ============  =========  ========  =========

The new stride copies add 12 ``CLK>DIV2`` and 22 ``CLK>DIV4`` endpoints, and
13 ``HCLK>CLK`` endpoints come from the new register and its gate.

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

Integration notes
~~~~~~~~~~~~~~~~~

Release 1.2 builds the clock levels below the trunk taps by script and times
``scan_en`` in the shift mode, and keeps the RTL of release 1.1. Its figures
come from the layout of run ``signoff-07``, unless the text or a table names
another run. The layout was built with the layout scripts of commit b49d68a,
whose post-route ECO takes the tester's minimum at the data pins 10 ps early
and adds 478 hold buffers on paths from those pins. Its hand-off views were
written and read back in run ``handoff-06``, with the hand-off and read-back
scripts of run ``handoff-03``. The layout has 80,112 standard cells (fill,
taps and decaps left out) and 18 SRAM macros, and its views have 1,064 signal
pins.

Hand-off checks
^^^^^^^^^^^^^^^

On run ``handoff-06`` the physical netlist held 935,919 instances, fill and
taps included, as many as the DEF. Both Liberty views held 433 setup, 408
hold and 996 clock-to-output arcs, and ``clk`` to ``axi_arvalid`` took
447.8 ps slow and 272.6 ps fast. 500 drivers lacked parasitics, all of them
tie cells and pins that drive nothing. Neither the clock nor the crossing
report has a row that misses a limit. On run ``handoff-05`` the clock report
had one, the ``CLK`` insertion of release 1.1 at the slow corner.
``make handoff-checks`` was not run in runs ``handoff-02``, ``handoff-05``
and ``handoff-06``. In run ``handoff-01``, with the same scripts, all six
checks failed as they must.

In the read-back of run ``handoff-06`` every step passed. Through the
views, all 1,764 setup and hold checks at each corner agree with the sheet
within 10 ps. The largest difference is 4.2 ps (``fetch_req_tag[3]`` setup at SS), the largest
on an output is 1.1 ps (``fetch_rsp_valid`` hold at SS), and the median
difference is under 0.5 ps in each group. On run ``handoff-05`` the largest
was 6.2 ps (``fetch_req_tag[1]`` setup at SS).

Pins
^^^^

The table gives where each group of ports leaves the block on run
``signoff-07``, measured along its edge from the die origin.

===========================================  =====  ============  =============
Ports                                        Edge   From (um)     To (um)
===========================================  =====  ============  =============
``comp_*``                                   north  63.248        135.948
``fetch_req_*``                              north  141.132       143.916
``div_phase``, ``fetch_rsp_*``               north  396.588       423.084
``axi_aw*``, ``axi_w*``, ``axi_b*``          south  2.192         119.184
``axi_ar*``, ``axi_r*``                      south  136.044       280.464
``div_sync``, ``scan_clk``, ``clk``,         south  282.732       284.268
``rst_n``, ``scan_mode``
``scan_en``                                  south  286.572       286.572
``scan_in``, ``scan_out``                    south  49.548        545.388
``ahb_*``, ``hclk``, ``hrst_n``              east   2.028         92.304
===========================================  =====  ============  =============

The outline and the pin positions differ from those of run ``signoff-03``
(556.794 x 96.390 um), so a top that placed the earlier abstract must be
placed and routed again. The outline of release 1.1 is that of release 1.0,
but the ``comp_*``, ``fetch_rsp_*`` and scan pins have moved, so a top built
on the views of run ``handoff-03`` must be routed again. Release 1.2 keeps
the outline of release 1.1, and every group in the table spans the same
extent as on run ``signoff-06``. The single pins were not compared between
the two releases, so route a top that was built on the views of run
``handoff-05`` again.

Supply and clocks
^^^^^^^^^^^^^^^^^

The sign-off drop check of run ``signoff-07`` gave 0.96% on ``VDD``
(6.72 mV, at a return buffer register file on the south edge, x = 436.7 um)
and 1.09% on ``VSS`` (7.61 mV, at the ``CLK`` and ``DIV2`` trunk buffers in
the south row, x = 425.0 um), with a total power of 64.41 mW at the workload
and the typical corner. Of that, 10.11 mW is in the clock network, 5.23 mW in
the registers, 2.49 mW in the other logic and 46.59 mW in the macros. Release
1.1 (run ``signoff-06``) drew 60.81 mW at the workload, of which 46.59 mW is
in the macros, and dropped 0.96% and 1.15%. Release 1.0 drew 128.7 mW and
dropped 2.71% and 2.52%, because it clocked every macro and register on every
edge. These figures rest on the macros' typical-only views and are
estimates.

The mean clock arrival on run ``signoff-07``, from the ``clk`` and ``hclk``
pins:

=========  ==============  ==============  ==============  ==============
Clock      Mean SS         Range SS        Mean FF         Range FF
=========  ==============  ==============  ==============  ==============
``CLK``    296.3 ps        267.6-328.6     198.6 ps        174.8-221.6
``DIV2``   277.5 ps        266.5-314.1     182.0 ps        173.4-209.9
``DIV4``   274.4 ps        255.5-290.8     183.8 ps        174.0-192.8
``HCLK``   185.4 ps        177.0-191.6     122.6 ps        115.4-128.5
=========  ==============  ==============  ==============  ==============

The means at the slow corner are 28 to 39 ps earlier than in release 1.1
(run ``signoff-06``, 325.2 ps on ``CLK``), so a top balanced to the clocks of
release 1.1 must be balanced again.

On run ``signoff-07`` every insertion and skew limit is met at both corners.
The latest ``CLK`` pin at the slow corner is at 328.6 ps, 21.4 ps under the
limit, and is the clock pin of the data macro of the fourth header cache way
(``u_hc.g_way[3].u_data.u_macro``). The largest skew within a clock is
61.0 ps (``CLK``, slow corner), from a register at 267.6 ps to that macro.
Release 1.1 missed the ``CLK`` limit with 355.4 ps. On run ``handoff-06``
``div_sync`` kept 158.5 ps of setup (SS) and 36.6 ps of hold (FF) margin.

Outputs behind other outputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In releases 1.2 and 1.3 one output, ``axi_arsize[1]``, was fed from the net
of another output, ``scan_out[8]``, through an inverter and its pin buffer.
Its arcs in the views assume 10 fF on ``scan_out[8]``, and timing them again
at that load changed them by up to 50.4 ps (SS) on run ``handoff-06``. In
release 1.0 three other outputs (``axi_rready``, ``axi_wdata[117]`` and
``axi_wstrb[10]``) were fed this way, and none of them is in the netlist of
release 1.2. On release 1.0, a scan output without load took about 40 ps
(SS) of hold slack from the output behind it. That was not measured for
``axi_arsize[1]``.

Port sheet of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^

The sheet below comes from run ``handoff-06`` in the functional mode, timed
by the router's own timer on the extracted layout of run ``signoff-07``, one
session for each corner with propagated clocks and the 5% derates of the
SDC. Every port meets its budget. 126 ports met their budgets in both modes
at both corners, and 26 are listed without a timed path. In run
``handoff-05`` the counts were 125 and 27, because ``scan_en`` was held in
the shift mode then. Setup and hold here are the worst of both corners, and
the sheet gives each corner. The table is transcribed from
``port_sheet.txt``, which ``scripts/port_sheet.py`` writes. Times are in ps.

This sheet was read with the constraints ahead of the wires, so each clock's
ports count from a register picked on unextracted delays (design review, E8).
Written again with the corrected script in run ``handoff-08``, the release
1.2 sheet gives 80.3 ps of setup at ``axi_arready`` and 14.1 ps of hold at
``axi_bid`` (FF) as the worst slacks of the functional mode, and 7.5 ps of
hold at ``axi_bid`` in the shift mode. The integration notes of release 1.3
above have the corrected sheet of the ECO layout.

====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
Port                  Dir  Bits  Clock  Budget  Used SS  Used FF  Setup   Hold   Bits not timed
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
``ahb_haddr``         in   12    HCLK   1250    630.3    349.3    619.7   95.7   2 not read
``ahb_hrdata``        out  32    HCLK   1250    550.7    290.4    699.3   111.4
``ahb_hready``        in   1     HCLK   1250    634.8    364.0    615.2   118.8
``ahb_hreadyout``     out  1     HCLK   1250    528.5    286.9    721.5   172.5
``ahb_hresp``         out  1     HCLK   1250    531.7    287.3    718.3   171.4
``ahb_hsel``          in   1     HCLK   1250    636.2    364.9    613.8   119.5
``ahb_hsize``         in   3     HCLK   1250    561.7    326.2    688.3   116.0
``ahb_htrans``        in   2     HCLK   1250    635.0    364.0    615.0   118.4  1 not read
``ahb_hwdata``        in   32    HCLK   1250    460.1    266.5    789.9   57.9   4 not read
``ahb_hwrite``        in   1     HCLK   1250    593.8    327.4    656.2   121.3
``ahb_irq``           out  1     HCLK   1250    501.7    271.7    748.3   158.5
``axi_araddr``        out  40    CLK    440     217.8    116.3    231.1   32.3
``axi_arburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_arcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_arid``          out  6     CLK    440     224.2    118.7    224.7   34.8
``axi_arlen``         out  8     CLK    440     222.0    120.2    226.9   30.7
``axi_arprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_arready``       in   1     CLK    400     409.4    241.2    79.5    29.9
``axi_arsize``        out  3     CLK    440     261.3    137.5    187.6   33.7
``axi_arvalid``       out  1     CLK    440     238.7    122.8    210.2   46.2
``axi_awaddr``        out  40    CLK    440     307.7    159.3    141.2   31.5
``axi_awburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_awcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_awid``          out  6     CLK    440     214.8    111.5    234.1   24.7
``axi_awlen``         out  8     CLK    440     214.5    119.7    234.4   25.0
``axi_awprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_awready``       in   1     CLK    400     387.4    234.5    101.5   36.2
``axi_awsize``        out  3     CLK    440     220.1    116.0    228.8   25.4
``axi_awvalid``       out  1     CLK    440     251.1    123.7    197.8   42.3
``axi_bid``           in   6     CLK    400     271.6    160.3    217.3   22.7   5 not read
``axi_bready``        out  1     CLK    440     207.2    115.7    241.7   40.1
``axi_bresp``         in   2     CLK    400     280.7    164.9    208.2   26.5   1 not read
``axi_bvalid``        in   1     CLK    400     320.4    185.7    168.5   25.0
``axi_rdata``         in   128   CLK    400     328.3    198.0    160.6   24.0
``axi_rid``           in   6     CLK    400     311.7    178.8    177.2   24.6
``axi_rlast``         in   1     CLK    400     246.6    163.2    242.3   35.7
``axi_rready``        out  1     CLK    440     265.2    139.6    183.7   59.1
``axi_rresp``         in   2     CLK    400     292.8    176.3    196.1   25.6   1 not read
``axi_rvalid``        in   1     CLK    400     401.7    244.6    87.2    49.3
``axi_wdata``         out  128   CLK    440     238.9    123.5    210.0   25.9
``axi_wlast``         out  1     CLK    440     209.5    111.6    239.4   33.1
``axi_wready``        in   1     CLK    400     388.7    237.1    100.2   41.6
``axi_wstrb``         out  16    CLK    440     221.8    116.9    227.1   26.0
``axi_wvalid``        out  1     CLK    440     245.6    124.3    203.3   41.6
``comp_data``         in   160   DIV4   1800    349.4    203.3    1406.2  18.4
``comp_fb``           in   3     DIV4   1800    419.7    241.5    1335.9  56.1
``comp_plane``        in   1     DIV4   1800    427.4    245.7    1328.2  67.1
``comp_ready``        out  1     DIV4   1800    727.2    403.4    1028.4  133.9
``comp_sof``          in   1     DIV4   1800    423.1    243.0    1332.5  64.5
``comp_valid``        in   1     DIV4   1800    771.0    415.6    984.6   21.3
``div_phase``         out  2     CLK    440     324.6    179.8    124.3   78.1
``div_sync``          in   1     CLK    400     330.4    197.1    158.5   36.6
``fetch_req_fb``      in   3     DIV2   700     736.8    391.0    341.0   35.6
``fetch_req_height``  in   5     DIV2   700     369.1    195.7    708.7   38.0
``fetch_req_plane``   in   1     DIV2   700     759.5    396.3    318.3   52.8
``fetch_req_ready``   out  1     DIV2   800     442.1    247.2    535.7   138.8
``fetch_req_tag``     in   8     DIV2   700     376.9    199.2    700.9   33.3
``fetch_req_valid``   in   1     DIV2   700     709.8    360.0    368.0   44.7
``fetch_req_width``   in   5     DIV2   700     381.1    206.6    696.7   34.5
``fetch_req_x``       in   14    DIV2   700     395.6    208.5    682.2   39.2
``fetch_req_y``       in   14    DIV2   700     733.0    375.7    344.8   42.9
``fetch_rsp_data``    out  256   DIV2   800     321.4    182.0    656.4   59.3   96 tied to 0
``fetch_rsp_error``   out  1     DIV2   800     309.3    176.8    668.5   85.9
``fetch_rsp_last``    out  1     DIV2   800     300.3    173.0    677.5   82.2
``fetch_rsp_ready``   in   1     DIV2   700     769.1    391.1    308.7   31.1
``fetch_rsp_tag``     out  8     DIV2   800     285.8    166.2    692.0   65.7
``fetch_rsp_valid``   out  1     DIV2   800     348.1    197.0    629.7   101.7
``hrst_n``            in   1     HCLK   1250    615.9    364.5    634.1   107.9
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================

In the shift mode every data pin takes the tester's budget of 2000 ps on
``SCLK``, so an input may change from the mean ``SCLK`` arrival to 2000 ps
after it. ``scan_in`` used 543.6 ps and ``scan_out`` 425.9 ps at the slow
corner, and every data pin in the sheet kept at least 7,149.8 ps of setup
(``fetch_rsp_ready`` at SS) and 8.8 ps of hold margin (``fetch_rsp_data`` at
FF). ``scan_mode`` is held at 1 there, and ``hrst_n`` reaches only logic
that ``scan_mode`` holds, so neither is timed in that mode. ``rst_n`` is
bounded as in the functional mode.

``scan_en`` takes the same budget, and its change between shift and capture
is timed at every scan flop and gate test enable (clock chapter, Test
enables). In the sheet of run ``handoff-06`` it used 2,106.9 ps at the slow
corner and kept 5,893.1 ps of setup at SS and 145.9 ps of hold at FF. The
``scan_en`` report of the clock chapter gave 6,144.5 ps of setup at SS and
60.2 ps of hold at FF on the layout of release 1.1 (run ``shift-01``), and
it has not been made on the layout of release 1.2.

The tightest ports are ``axi_arready``, with 79.5 ps of setup slack at SS
into ``u_axi.u_ar.out_q[36]``, ``axi_rvalid`` (87.2 ps, into
``u_axi.r_data_q[125]``) and ``axi_wready`` (100.2 ps). Hold is tightest on
``comp_data``, with 18.4 ps at FF. One of the hold buffers of the
post-route ECO follows the pin buffer of ``axi_arready`` and adds to that
input's setup path. On run ``handoff-05`` they were
``axi_rvalid`` (32.0 ps), ``axi_awready`` (78.1 ps) and ``div_sync``
(79.3 ps), and hold was tightest on ``axi_rdata`` (6.9 ps).

The sign-off command times the layout with OpenROAD, whose figures differ
from the router's timer. The table compares the same path in both on the
release 1.0 layout, at the slow corner in the functional mode: the worst bit
of each port in the sheet of run ``handoff-02``, and the worst path that the
sign-off timing of run ``signoff-04`` gives at that bit's register, which
starts or ends at the same port. Ports whose worst register differs between
the two timers are left out of the table. On the gated layout only one path
was compared: the worst setup path of the sign-off timing of run
``signoff-07`` (functional mode, SS) runs from ``axi_arready`` into
``u_axi.u_ar.out_q[36]`` with 84.0 ps, where the sheet gives 79.5 ps.

=====================  ====================================  ===========  ==========
Port                   Register                              Sheet        OpenROAD
=====================  ====================================  ===========  ==========
``axi_awvalid``        ``u_axi.u_aw.out_valid_q``            193.4 ps     221.1 ps
``axi_rready``         ``u_axi.ready_q``                     97.7 ps      118.2 ps
``div_phase[1]``       ``u_clk.div_phase_q[1]``              154.9 ps     192.5 ps
``axi_wready``         ``u_axi.u_w.out_q[23]``               67.1 ps      72.6 ps
``div_sync``           ``u_clk.phase_q[1]``                  122.8 ps     131.0 ps
``fetch_req_valid``    ``u_fetch.idle_q``                    237.3 ps     263.3 ps
``fetch_rsp_ready``    ``u_align.skid_q[116]``               216.7 ps     245.8 ps
``ahb_hsel``           ``u_ahb.write_q``                     558.7 ps     578.4 ps
``hrst_n``             ``u_cfgx.error_q``                    522.4 ps     540.8 ps
=====================  ====================================  ===========  ==========

OpenROAD reads 5.5 to 37.6 ps more slack on each of these paths, so the
sheet errs on the safe side there. The tightest setup path of the whole
sign-off timing starts at ``axi_rvalid``, with 58.1 ps into
``u_axi.r_data_q[9]``, while the sheet's worst bit of that port ends at
``u_axi.r_data_q[63]`` with 52.8 ps.

Crossings
^^^^^^^^^

The figures below come from the crossing report on the final layout of run
``signoff-07``, which meets every limit at both corners. In the skew table
the gates column counts the paths that end at a clock gate's enable. The
pair columns give capture less launch latency along the worst setup and hold
path of each endpoint, so a positive figure means that the capturing clock
arrives later.

=============  ============  =========  ========  =========  ========  =========
Group          Timing        Endpoints  Setup SS  Hold SS    Setup FF  Hold FF
=============  ============  =========  ========  =========  ========  =========
``CLK>DIV2``   one period    1,821      294.8 ps  70.2 ps    488.5 ps  27.0 ps
``DIV2>CLK``   one period    1,166      252.8 ps  82.0 ps    528.2 ps  28.5 ps
``CLK>DIV4``   one period    78         422.1 ps  74.6 ps    614.0 ps  29.1 ps
``DIV4>CLK``   one period    1,319      119.0 ps  118.8 ps   453.6 ps  40.5 ps
``HCLK>CLK``   888 ps bound  744        178.1 ps  not timed  496.1 ps  not timed
``CLK>HCLK``   888 ps bound  36         441.8 ps  not timed  682.9 ps  not timed
=============  ============  =========  ========  =========  ========  =========

Setup and hold are the worst slack over the group's endpoints, and no
endpoint of any group fails. The tightest crossing timed in one period is
``DIV4>CLK`` at the slow corner, from the compressor packer's
``beat_count_q`` to the payload buffer's ``accept_region_q``. The
``HCLK>CLK`` bound keeps 178.1 ps there, from the AHB address register to
the register block's read data. Hold is tightest at the fast corner, with
27.0 ps on ``CLK>DIV2`` from the issue unit's ``job_slot_q`` of lane 1 into
that lane's ``queue_second_q``.

=============  ======  =======  =====  ========  =================  ========  =================
Group          Launch  Capture  Gates  Skew SS   Pairs SS           Skew FF   Pairs FF
=============  ======  =======  =====  ========  =================  ========  =================
``CLK>DIV2``   591     1,773    96     46.2 ps   -28.1 to 4.7 ps    34.1 ps   -22.0 to 4.0 ps
``DIV2>CLK``   95      1,022    232    42.9 ps   -5.0 to 42.4 ps    31.8 ps   -2.9 to 30.1 ps
``CLK>DIV4``   275     78       0      35.6 ps   -32.9 to -7.0 ps   25.7 ps   -23.7 to -5.2 ps
``DIV4>CLK``   371     1,061    228    54.7 ps   4.2 to 48.6 ps     36.7 ps   6.0 to 33.0 ps
=============  ======  =======  =====  ========  =================  ========  =================

The skew between ``CLK`` and ``DIV2`` is therefore at most 46.2 ps, and
between ``CLK`` and ``DIV4`` at most 54.7 ps, both at the slow corner. The
clock report gives the same skew figures. Its ``CLK`` register counts are
four higher (595 and 1,026), because it adds the write clocks of the return
buffer's register files.

Estimates and limits
^^^^^^^^^^^^^^^^^^^^

On run ``signoff-07`` the macro estimates include the latest ``CLK`` pin at
both corners (a header cache data macro), which sets the ``CLK`` insertion
and skew, the latest ``DIV2`` pin at both corners (a line store macro), which
sets the ``DIV2`` skew, and, at the fast corner, the worst ``CLK>DIV2`` setup
path (from a return buffer register file). The macro power was 46.59 of the
64.41 mW.

* Run ``signoff-07`` passed every check of the sign-off command. An earlier
  whole run on commit fbe614b failed two of them: hold in the shift mode at
  the fast corner, by up to 3.7 ps on paths from data pins into
  ``u_axi.r_id_q``, and the crossing check, which found crossings of the
  shift mode from ``rst_n`` into the reset synchronizers with no entry in
  the sign-off configuration. Commit 9d329ce lists ``rst_n`` into the reset
  synchronizers as a crossing of the shift mode too, and commit b49d68a
  takes the data pins' tester minimum 10 ps early in the post-route ECO.
  On run ``signoff-07`` the worst hold in the shift mode is 6.6 ps at the
  fast corner, on a scan path in the AHB port, and ``axi_rid`` keeps
  29.5 ps of hold in the shift sheet of run ``handoff-06``.

On run ``signoff-07`` the sign-off DRC ran the kit's deck on 114 of the die's
570 windows and did not judge 72,970 markers in 17 rules that stock blocks
break too. The outline changed with run ``signoff-04``, so the views of
earlier runs do not fit it.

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

Integration notes
~~~~~~~~~~~~~~~~~

On run ``signoff-04``, 357 output nets also fed logic inside the block, and
five inputs (``ahb_haddr[9]``, ``ahb_hwdata[18,23]`` and
``fetch_req_y[5,6]``) carried 2.4 to 8.9 fF of wire before their first
buffer, against a median of 0.4 fF, so a driver at the top saw that load
there. On the layouts of runs ``signoff-04`` and ``signoff-07`` the sign-off
DRC ran the kit's deck on 114 of the die's 570 windows.
