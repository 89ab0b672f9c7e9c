Integration
===========

Kaduna-RFC is one flat ASAP7 block with no hierarchy below it. In each codec
core it stands between the codec pixel pipeline, which abuts its north edge,
and the memory fabric endpoint, which abuts its south edge. The AHB-Lite port
enters at the east end, and the root clock, the divider sync pulse and the
reset enter at the middle of the south edge. The block makes its own ``DIV2``
and ``DIV4`` clocks from ``clk`` with clock gates, so you give it one root
clock, one AHB clock and, for test, the scan clock.

This page describes release 1.6. One layout serves two speed grades, with the
root clock at 1.125 GHz (``CLK`` 888.888 ps) or at 1.25 GHz (``CLK``
800 ps), and the flow closes it at the faster grade. The function, the
registers, the outline, the macros and the pin map are those of release 1.5.
``make signoff`` judges the layout in ``build/final`` at each grade, and
``make handoff`` writes its views. The figures come from the record run
``signoff-13``, which built the layout twice from clean clones and judged it
once at each grade, and from run ``release-1.6``, which rebuilt it from a
clean clone of the release commit (commit b7821d2) and wrote and read back
its views. Both runs built the same DEF, byte for byte (sha256
``6e00bf37...``). Each figure names its run. The die is 567.000 x 94.500 um and the core
562.680 x 90.180 um, with a margin of 2.16 um on every side (floorplan
chapter, Outline). The layout holds 18 SRAM macros and 17,380 scan flops in
the 24 chains of the interface chapter, and its abstract has 1,066 pins. The
release notes give what earlier releases changed at the ports, with their
figures.

Hand-off views
--------------

``make handoff`` reads the final database in ``build/final`` and writes the
views below into ``build/handoff``. Set ``HANDOFF_LAYOUT`` to another folder
that holds ``rfc_final.odb``, ``.def``, ``.spef``, ``.gds`` and the clock
report to take the views from there. The crossing reports come from
``build/reports/GRADE``, which ``make crossing-report GRADE=1125`` and
``GRADE=1250`` write, and the target stops when one is missing.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``rfc.gds``                         the layout, a copy of the flow's GDS
``rfc.lef``                         the abstract, with every metal layer blocked
                                    over the die
``rfc.v``                           the netlist without fill and taps, for
                                    simulation and timing
``rfc_physical.v``                  the netlist with every cell and its supply
                                    pins, for LVS
``rfc_slow.lib``                    timing view at SS, 0.63 V, 100 C, functional
                                    mode, for both grades
``rfc_fast.lib``                    timing view at FF, functional mode, for both
                                    grades
``rfc_slow.spef``                   the parasitics that the final stage extracted
                                    with the kit's rules
``rfc_fast.spef``                   the same parasitics, because the kit has one
                                    set of extraction rules
``rfc_func_1125.sdc``               functional constraints at 1.125 GHz
``rfc_shift_1125.sdc``              scan shift constraints at 1.125 GHz
``rfc_func_1250.sdc``               functional constraints at 1.25 GHz
``rfc_shift_1250.sdc``              scan shift constraints at 1.25 GHz
``port_sheet_1125.txt``             the port timing sheet at 1.125 GHz
``port_sheet_1125.csv``             the same sheet for every port bit
``port_sheet_1250.txt``             the port timing sheet at 1.25 GHz
``port_sheet_1250.csv``             the same sheet for every port bit
``ports_MODE_CORNER_GRADE.csv``     each mode, corner and grade on its own, with
                                    the arrival, required time and slew at every
                                    pin
``clock_report.rpt``                insertion delay and skew at both corners
``crossing_report_1125.rpt``        slack and skew of the crossing groups at both
                                    corners, at 1.125 GHz
``crossing_report_1250.rpt``        the same at 1.25 GHz
``rfc_pins.txt``                    each port's edge, layers and extent
==================================  ==============================================

``make handoff`` deletes the constraints, sheets and crossing report without
a grade in their names that older hand-offs left in the folder, because you
could take them for those of either grade.

Each view is checked after it is written, and the target fails on any fault:

* The abstract is read back beside the DEF. Its size, and the name, use,
  direction and every shape of each pin, must equal the DEF's. Each signal
  pin must reach the outline, and M1 to M9 must be blocked over the whole
  die.
* The physical netlist must hold as many instances as the DEF, fill and taps
  included.
* Each Liberty view is read back by OpenSTA in a session of its own. Its pins
  must equal the ports of ``rfc.v`` in name and direction, every cell of
  ``rfc.v`` must have a Liberty view, and the view must hold setup, hold and
  clock-to-output arcs. An output is then timed through the view with a
  propagated clock, and the fast view must be faster than the slow one.
* Each Liberty session reads the SPEF onto the layout and stops on a loaded
  net without parasitics. Only tie cells and pins that drive nothing may lack
  them.
* Each Liberty session stops on an output that lies behind another output's
  net. Every output has a buffer of its own (section Pin map), so the view
  times each output on its own pin with the load that your top puts there.
* Each grade's constraints must read the root period from
  ``RFC_CLK_PERIOD``, and the port sheet of each grade is judged against the
  limits of that grade's sign-off configuration.

The clock and crossing reports are written with the final stage and by
``make crossing-report``, and copied. The target prints how many of their
rows miss a limit. A report with a miss stops ``make`` once and is kept, so
the next ``make handoff`` copies it and goes on.

In run ``release-1.6`` every view passed. The abstract matched the DEF
(567.000 x 94.500 um, 1,066 pins, M1 to M9 blocked), the physical netlist
held 936,910 instances, and each Liberty view matched the 1,064 ports of the
netlist with 433 setup, 408 hold and 996 clock-to-output arcs. No output lay
behind another output's net, and neither the clock report nor either
crossing report had a row that missed a limit. The clock and crossing
reports agree with those of run ``signoff-13`` in every figure.

``make handoff-checks`` gives each check a bad input and fails unless the
check fails: an abstract 500 um wide without ``fetch_req_valid``, a Liberty
view with that pin renamed, the slow view checked as the faster one, grade
constraints from an SDC that writes its own period, and view constraints
without a load on the outputs. For each grade it also gives the sheet a port
table with one setup slack of -5 ps, one with ``fetch_req_valid`` timed on
``CLK``, and the tables of the other grade against this grade's limits. In
run ``release-1.6`` every check failed on its bad input, and the tables of
each grade gave 29 misses against the other grade's period.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads each view the way you will use it, runs every
step at both grades and fails if any of them misses:

* KLayout reads ``rfc.gds``. Its top cell must have the abstract's outline,
  and every pin of the abstract must have its label on its own layer inside
  its shape.
* The router reads ``rfc.lef`` with the kit's technology LEF and cells in a
  small top. The block is placed at (28.80, 25.92) um, a multiple of every
  track pitch and of the row height, and kit buffers drive or load two inputs
  and two outputs on each edge and layer. Detailed routing must end without
  violations, reach each pin on its own layer and leave the block clear.
* The routed top is extracted and timed with each Liberty view and the
  functional constraints of each grade, one corner a session. Every chosen
  pin must have setup and hold paths through the view.
* Each Liberty view is wrapped with every pin and timed against the port
  sheet of each grade, with that grade's functional constraints. Inputs get
  the arrival and the slew, and outputs the required time, that the sheet
  found at the pin. Every cell, the view included, takes the design-wide
  derates of the functional SDC, as the next sections ask of your top. The
  slack through the view must be within 10 ps of the sheet's.

In run ``release-1.6`` every step passed at both grades. The GDS matched the
abstract's outline and its 1,066 pin labels. The small top placed the block
in a die of 626 x 146 um and reached all 12 chosen pins, in 6 groups of
edge, layer and direction, on their own layers, with 28 nets routed on M2
to M7 and no router violation. The views agreed with each grade's sheet:

=======================================  ========================  ========================
Read-back, run ``release-1.6``           1.125 GHz                 1.25 GHz
=======================================  ========================  ========================
Checks through the views within 10 ps    3,528 of 3,528            3,528 of 3,528
Largest difference                       3.2 ps (``ahb_hwrite``,   3.2 ps (``ahb_hwrite``,
                                         slow, input setup)        slow, input setup)
Small top, checks beyond 10 ps           48 of 48, up to 63.9 ps   48 of 48, up to 63.9 ps
=======================================  ========================  ========================

The small top is compared with the sheet for the record only, because its
own wires to the pins are part of those paths. Its largest difference is on
``ahb_haddr[2]`` (slow corner, input setup).

``make handoff-readback-checks`` shows each read-back fail on a bad input:
the GDS against an abstract 500 um wide with ``ahb_hsel`` renamed, and the
router top with ``ahb_hsel`` moved under the blockage in the middle of the
die. For each grade it times the fast view against the slow sheet, the slow
view without derates, and the views with that grade's constraints against
the other grade's sheet. In run ``release-1.6`` every read-back failed on
its bad input, alike at both grades. The GDS check found 3 faults, and the
router top stopped in global routing. The fast view put 1,680 checks outside
10 ps of the slow sheet, the view without derates 948 (every output), and
the other grade's sheet 362 (input setup, by up to the 355.6 ps that
``DIV4`` loses between the grades).

Speed grades
------------

The block runs with its root clock at 1.125 GHz or at 1.25 GHz
(specification, section Speed grades). Both grades are judged on the same
layout, so one set of views serves both: the GDS, the abstract, both
netlists, the Liberty views and the SPEF. The constraints, the port sheet and
the crossing report depend on the grade, and ``make handoff`` writes those of
each grade beside that one set:

=========  ==============================================  ==========================  ==============================
Grade      Constraints                                     Port sheet                  Crossing report
=========  ==============================================  ==========================  ==============================
1.125 GHz  ``rfc_func_1125.sdc``, ``rfc_shift_1125.sdc``   ``port_sheet_1125.txt``     ``crossing_report_1125.rpt``
1.25 GHz   ``rfc_func_1250.sdc``, ``rfc_shift_1250.sdc``   ``port_sheet_1250.txt``     ``crossing_report_1250.rpt``
=========  ==============================================  ==========================  ==============================

Time your top with the files of the grade that your part runs at. Each of
the four SDC files sets ``RFC_CLK_PERIOD`` at its top (888.888 or 800) and
then reads it, so you can read the file as it is in a timer session of your
own. The variable is an environment variable of the whole session, so keep
one grade to a session: a file of the other grade read later sets the
period again. The SDC files in ``constraints/`` stop when the variable is
not set. ``make`` sets it from ``GRADE`` (1125 or 1250, and 1250 when you
give none), and the sign-off configurations ``signoff/rfc.toml`` (1.125 GHz)
and ``signoff/rfc_1250.toml`` (1.25 GHz) set it as a mode variable of both
modes.

The Liberty views are written with the 1.25 GHz constraints, because the
layout closes at that grade. Their arcs come from the cells, the clock tree
and the wires, not from the period, and views written at either period
differ only in the last digits of the minimum period of ``clk``. Use them
with the SDC of your grade.

The port budgets, the clock uncertainties and the insertion and skew limits
are in ps and are the same at both grades. What the block times in one
``CLK`` period is 88.9 ps shorter at 1.25 GHz: its crossings between ``CLK``
and the divided clocks, the bounds on ``HCLK`` to ``CLK`` paths and on
``rst_n`` (section Timing exceptions), and the enable budget of the ``CLK``
clock gates (clocking chapter, Budgets of one CLK period).

The sign-off runs of run ``signoff-13`` gave these figures on the one
layout:

===============================  ========================  ========================================
Figure                           1.125 GHz                 1.25 GHz
===============================  ========================  ========================================
Verdict                          SIGNOFF PASS, 28 checks   SIGNOFF OPEN, 24 checks passed, open:
                                 passed                    bench, coverage, mutants, gatesim
Setup, func / shift (SS)         +131.2 / +764.5 ps        +42.4 / +675.6 ps
Hold, func and shift (FF)        +7.6 ps                   +7.6 ps
Worst output setup (SS)          +173.2 ps                 +84.3 ps
                                 (``div_phase[1]``)        (``div_phase[1]``)
Power at the workload (TT)       61.61 mW                  68.08 mW
===============================  ========================  ========================================

The worst functional setup at both grades is ``axi_rvalid`` into
``u_axi.r_data_q[57]``, and the worst shift-mode check is the recovery of
``rst_n`` into the reset synchronizers. The checks that stay open at 1.25 GHz
are those of the testbench, not of the layout (section Known limits).

Placing the block
-----------------

Place each copy in R0, with the north edge against the codec pixel pipeline
and the south edge against the memory fabric endpoint. Other orientations
have not been checked. The abstract blocks M1 to M9 over the whole die,
because the block routes its signals on M1 to M7 and its supply grid on M8
and M9. You must route nothing across the block and place no cell on it.

Signal pins stand on M5 along the north and south edges and on M4 along the
east edge, 0.144 um apart, at the places of the pin map (section Pin map).
The west edge has none. ``rfc_pins.txt`` has every port with its edge, layer
and extent.

The port budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load
of 10 fF on each output. Every output leaves a register, except
``scan_out``, and every port that switches has a buffer at its pin. These
outputs are tied and never switch: ``axi_awburst``, ``axi_arburst``,
``axi_awcache``, ``axi_arcache``, ``axi_awprot``, ``axi_arprot`` and the upper
six bits of each 16-bit container of ``fetch_rsp_data``. These input bits are
not read: ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:28]``,
``axi_bid[5:1]``, ``axi_bresp[0]`` and ``axi_rresp[0]``. The reasons are in
the sign-off configuration.

Pin map
-------

Every pin stands where the floorplan's pin map puts it, and later builds keep
it there, so the map is the contract between the block and the top. The map
is ``flow/pin_map.csv`` (port, direction, edge, layer, position along the
edge), generated from the ports of the RTL top by ``scripts/pin_map.py``. The
floorplan chapter derives its rules under Pins. In short:

* North and south pins are on M5, east pins on M4, 0.144 um apart on the
  tracks of their layer.
* A bus stands in bit order, bit 0 at its west end (south end on the east
  edge).
* Each group has a field of fixed size with spare slots after its bits, and
  the fields of a region stand side by side from a fixed anchor. A bus that
  grows into its spares, or a new group at the far end of its region, moves
  no pin that you have routed to.
* ``clk``, ``div_sync``, ``rst_n``, ``scan_clk`` and ``scan_mode`` stay at the
  middle of the south edge, and ``hclk`` and ``hrst_n`` at the AHB anchor.
* Every output has a buffer of its own at its pin, so no output lies behind
  another output's net, and the views time each output on its own pin.

The floorplan check and the own check ``check-ports`` fail on a placed or
final pin that is off the map or missing, and on an output whose net holds
anything but the port and its driver. In run ``signoff-13`` all 1,064 signal
pins stood on the map and each of the 612 outputs had a driver of its own.
The map is unchanged in release 1.6, so a top routed to the abstract of
release 1.5 reaches every pin.

The table below gives each group. It is generated by ``make doc-pin-table``
from the map, and its last lines compare the map with the pins of the
release 1.5 layout (``doc/data/pins_release_1.5.csv``, extracted from the DEF
of run ``release-1.5``), against which no pin moved. The moves against
release 1.4 are in the release notes, under Release 1.5.

.. include:: pin_table.rst

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its grid, 2.0 um wide and running the height of the core. Each net
has a strap every 6.25 um, and the straps of ``VDD`` and ``VSS`` are
3.125 um apart.

The block's drop is computed with feed points that stand for your bumps:

* 16 um bumps, each net's bumps 50 um apart in two rows 25 um below and above
  the middle of the core,
* ``VDD`` and ``VSS`` alternating every 25 um along a row, and the two rows
  offset by 25 um, so that each net forms a checkerboard,
* the first ``VDD`` bump of the south row 12.5 um from the west end of the
  core.

A bump feeds every strap of its net whose centre line lies under the pad, at
seven points 2 um apart and centred on the bump. On this outline that gives
23 ``VDD`` and 22 ``VSS`` bumps, with 476 and 448 feed points. You must feed
the straps at these points or more densely, because the block's drop holds
only for that supply.

The feed points are generated. ``scripts/feed_points.py`` derives them from
the core and the M9 straps of the placed DEF and writes them as
``power.sources`` into a marked block of ``signoff/rfc_impl.toml``, which
both sign-off configurations include. Each point is a layer, x and y in um
from the die origin. ``make feed-points`` rewrites the block, and ``make
check-feed-points``, which CI runs, fails when the block no longer matches
the layout. The bump pitch, pad size and point spacing are ``bump_pitch``,
``bump_size`` and ``feed_step`` in ``flow/settings.tcl``, and the rows and
offsets above are fixed in the script. To try your own bumps, run the script
with ``--write`` and ``--settings`` pointing at a copy of the settings with
your values, then run the power and drop checks of your grade again
(``signoff run signoff/rfc.toml --only power,ir``, or
``RFC_CLK_PERIOD=800 signoff run signoff/rfc_1250.toml --only power,ir``).
Leave ``flow/settings.tcl`` itself as it is, because ``make`` rebuilds the
layout from the floorplan when that file changes. The drop figures below
hold for the bumps above only.

Static drop is limited to 3% of the supply on each rail, which is 21 mV at
0.70 V. That limit is the block's share, counted from the bump to the
farthest cell. The drop from your supply to the bumps adds to it, so your own
budget must leave the block its 3%. The power and drop checks of run
``signoff-13`` take the workload at the typical corner with the root clock
of each grade:

==================================  ====================  ====================
Figure                              1.125 GHz             1.25 GHz
==================================  ====================  ====================
Power at the workload               61.61 mW              68.08 mW
Clock network                       7.34 mW               8.14 mW
Registers                           5.22 mW               5.79 mW
Other logic                         2.47 mW               2.73 mW
Macros                              46.59 mW              51.43 mW
Static drop, ``VDD``                0.96% (6.74 mV)       1.06% (7.44 mV)
Static drop, ``VSS``                1.03% (7.20 mV)       1.14% (7.98 mV)
==================================  ====================  ====================

The worst ``VDD`` drop lies at the third return buffer register file
(``u_rbuf.g_quarter[2].u_rf.u_macro``, at 436.672, 19.104 um) and the worst
``VSS`` drop at the ``CLK`` trunk driver ``clock_trunk_clk_1_1`` (424.98,
3.24 um), at both grades. The macro power and the drop rest on the macros'
typical-only views and are estimates (section Estimates).

Clocks
------

================  ============  ============  =========================================
Pin               1.125 GHz     1.25 GHz      Use
================  ============  ============  =========================================
``clk``           888.888 ps    800 ps        root of ``CLK``, ``DIV2`` and ``DIV4``
``hclk``          2500 ps       2500 ps       AHB-Lite, asynchronous to ``clk``
``scan_clk``      10000 ps      10000 ps      scan shift only
================  ============  ============  =========================================

Port budgets count from the mean clock arrival at the block's registers, so
your registers that talk to the block must be clocked at that insertion
delay. The arrivals do not depend on the grade. The clock report of run
``signoff-13`` (``clock_report.rpt`` of the views) gives them from the
``clk`` and ``hclk`` pins, on the layout extracted as sign-off extracts it.
The mean counts the macro clock pins with the registers, the write clocks of
the return buffer's register files included.

=======  ========================  ========================  =============
Clock    Slow: mean, earliest,     Fast: mean, earliest,     Skew, slow /
         latest (ps)               latest (ps)               fast (ps)
=======  ========================  ========================  =============
CLK      312.9, 290.9, 334.5       204.3, 187.7, 220.9       43.6 / 33.2
DIV2     302.2, 293.5, 323.0       204.1, 196.8, 219.6       29.5 / 22.8
DIV4     293.9, 284.6, 306.8       195.2, 188.2, 203.0       22.2 / 14.8
HCLK     200.5, 196.8, 204.1       140.4, 137.0, 143.7       7.3 / 6.7
=======  ========================  ========================  =============

The specification limits the insertion delay to 350 ps for ``CLK`` and 420 ps
for ``DIV2`` and ``DIV4``, and the skew to 80 ps. Every insertion and skew
limit is met at both corners. The latest ``CLK`` pin at the slow corner is at
334.5 ps, 15.5 ps under the limit and 0.5 ps inside the clocking chapter's
budget of 335 ps. It is a register of the header cache's miss buffer
(``u_hc.u_miss.g_entry[5].data_q[37]``). The latest ``DIV2`` pin is the
clock pin of a lane store macro (``u_lstore.g_set[1].g_bank[0].u_ram.u_macro``).
The clocking chapter gives the tree under Tree below the taps and the path of
the latest pin under Stage budget.

The sign-off command also holds the clock pin of every port register to the
mean arrival of its clock, within 5% of the clock's period. In run
``signoff-13`` no port register lay outside that window:

=======  ==============  =====================  ================  ================
Clock    Port registers  Largest offset from    Window at         Window at
                         the mean, SS / FF      1.125 GHz         1.25 GHz
=======  ==============  =====================  ================  ================
CLK      411             21.9 / 16.5 ps         44.4 ps           40.0 ps
DIV2     638             8.7 / 5.3 ps           88.9 ps           80.0 ps
DIV4     179             8.3 / 5.0 ps           177.8 ps          160.0 ps
HCLK     81              3.7 / 3.5 ps           125.0 ps          125.0 ps
=======  ==============  =====================  ================  ================

The ``CLK`` register that lies farthest from the mean is an AXI write data
register (``u_axi.u_w.out_q[17]``), early by 21.9 ps at SS.

Dividers
~~~~~~~~

Your own ``DIV2`` and ``DIV4`` must rise on the same root edges as the
block's. Drive ``div_sync`` from the pulse that restarts your dividers, so
that both restart on the root edge that follows the one that samples it, as
the interface chapter states under Clocks and phases. The pulse is a ``CLK``
input with a budget of 400 ps. You may pulse it while ``rst_n`` is low, and a
pulse there never sets ``ERROR.SYNC``. A pulse outside reset that disagrees
with the running phase realigns the block, sets ``ERROR.SYNC`` and leaves
data in flight on ``DIV2`` and ``DIV4`` undefined until the next ``rst_n``.

``div_phase[1:0]`` is a ``CLK`` register output with a budget of 440 ps. It is
0 in every ``CLK`` cycle that starts with a ``DIV4`` edge, so you can compare
it with your own divider on any root edge. Drive and sample the fetch port on
the root edges that start ``div_phase`` 0 and 2, and the compressor port on
those that start ``div_phase`` 0.

Timing with the views
~~~~~~~~~~~~~~~~~~~~~

The Liberty views hold the functional mode only. They relate every port to
``clk`` or ``hclk``, because the divided clocks are made inside. The timer
then checks a fetch or compressor port against every root edge, which is one
``CLK`` period where the block allows two or four. Add multicycle paths at
the top, because the block launches and captures these ports only on the
edges of its divided clocks:

=================================  =========================  ======  ======
Paths                              Direction                  Setup   Hold
=================================  =========================  ======  ======
your ``DIV2`` to ``fetch_*``       -end, into the block       2       1
``fetch_*`` to your ``DIV2``       -start, out of the block   2       1
your ``DIV4`` to ``comp_*``        -end, into the block       4       3
``comp_*`` to your ``DIV4``        -start, out of the block   4       3
=================================  =========================  ======  ======

The multiples count root periods, so they are the same at both grades. Note
the following when you time through the views:

* Propagate your clocks. The views count the block's clock tree into their
  arcs only then. With an ideal clock, OpenSTA 3.1.0 took the tree out of the
  clock-to-output arcs, and with both views in one session it took the slow
  tree out of the fast arcs (section Known limits).
* Derate the views as your own cells, by 0.95 early and 1.05 late
  (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` covers them).
  The views carry the block's derates in their setup and hold arcs but not
  in their clock-to-output arcs, and OpenSTA applies ``-cell_delay`` only to
  the latter. Without it the slow view gives every output more slack than
  the sheet, a median of 23.4 ps of setup and 21.9 ps of hold and up to
  41.4 ps (read-back checks of run ``release-1.6``).
* Load each output with 10 fF, the load that the block was signed off with.
  The views give it as ``max_capacitance`` on every output, so your timer
  reports a larger load. Every output net holds only its port and the
  buffer that drives it (section Pin map), so a larger load slows that
  buffer's arc alone, which the views show.
* The views were written without the driving cell of the SDC, and they leave
  out exceptions given with ``-through`` or ``-to``, here the bounds on
  ``scan_out``. The sheet was timed with that driving cell, so its times at
  an input pin hold the cell's delay, and the read-back gives each input the
  slew that the cell leaves at the pin rather than a driver of its own.

For sign-off at the top, time the block flat from ``rfc.v`` and the SPEF,
with ``DIV2`` and ``DIV4`` created on the block's gate outputs as the
functional SDC of your grade does. The SDC files source the sign-off
command's Tcl library ``/opt/signoff/sdc.tcl``, which places the port budgets
at the mean clock arrival.

Resets
------

==========  ==============  ===============================================
Pin         Minimum length  Timing
==========  ==============  ===============================================
``rst_n``   32 ``clk``      asserted asynchronously, released through one
            cycles          synchronizer a clock domain, bounded to one
                            ``CLK`` period inside the block (888.888 ps
                            or 800 ps), no budget
``hrst_n``  4 ``hclk``      released synchronously to ``hclk``, an ``HCLK``
            cycles          input with a budget of 1250 ps
==========  ==============  ===============================================

``rst_n`` also resets the fabric endpoint, so outstanding AXI transactions
end with it. After it rises the header cache clears itself for 256 ``CLK``
cycles, and ``comp_ready`` and ``fetch_req_ready`` stay low until then. An
``hrst_n`` alone leaves the registers and the ``CLK`` logic as they are. In
scan mode the block holds every internal reset inactive, and in functional
mode you must hold ``scan_mode`` and ``scan_en`` at 0.

While ``rst_n`` is low, an AHB transfer gets an ERROR response. The reset
state reaches ``HCLK`` through a synchronizer, so the edges of that window
are not exact. The interface chapter gives, under Resets, how long after
``rst_n`` falls a transfer can still end OKAY and how long after it rises a
transfer can still end with ERROR. Your software must wait that long after
``rst_n`` rises before its first register access.

Port timing
-----------

Each grade's sheet gives, for each port, the clock and budget of the
specification, the root edges on which a divided-clock port is driven and
sampled (the ``div_phase`` values of the interface chapter), what the block
uses of the period, the setup and hold slack at each corner, and the first
register of an input or the last register of an output, taken from its worst
bit. Clock pins, tied or unread bits and ports without a budget are listed
with the reason. ``make handoff`` fails on any miss, on a port timed on
another clock than the interface gives, and on a tied or unread bit that the
sign-off configuration does not list. ``port_sheet_GRADE.csv`` has every
bit. What the block uses is the period less the budget less the setup slack
of the worst bit, so it holds the path from the pin to the register or from
the register to the pin, the register's setup time, the clock uncertainty
and the offset of the register's clock from the mean arrival. Setup and hold
give the worst slack over both corners, against the budget and against a
hold budget of 0 ps. A hold margin tells how much earlier than the mean
arrival your register may change the input, or how much later the block's
output may be sampled.

The sheets are timed by the router's own timer on the extracted layout, in
one session for each grade, mode and corner, with propagated clocks and the
5% derates of the grade's SDC. The extraction is that of the final stage,
which reads the kit's via resistances as sign-off does. The script reads the
wires before the constraints, because the constraints pick the register
nearest the mean clock arrival as they are read (design review, E8), and
that register lies within 0.1 ps of sign-off's mean at both corners (run
``hold-01``). The budgets in ps are the same at both grades, so a port's
setup slack at 1.25 GHz is its slack at 1.125 GHz less the shortening of its
clock's period: 88.9 ps on ``CLK``, 177.8 ps on ``DIV2``, 355.6 ps on
``DIV4`` and none on ``HCLK``. Hold does not change with the grade.

The tables below give every port with its clock, its budget, the worst slack
of its bits at each corner and the bits that are not timed, for each grade.
``make doc-port-table`` generates them from the sheets of run
``release-1.6``, which are kept as ``doc/data/port_sheet_release_1.6_1125.csv``
and ``doc/data/port_sheet_release_1.6_1250.csv``. The slacks of every bit are
in ``port_sheet_GRADE.csv`` of the views. Every port meets its budget in both
modes at both corners and both grades. In each sheet 126 rows of a port and
mode meet their budgets, and 26 have no timed path.

Ports at 1.125 GHz
~~~~~~~~~~~~~~~~~~

.. include:: port_table_1125.rst

Ports at 1.25 GHz
~~~~~~~~~~~~~~~~~

.. include:: port_table_1250.rst

Least margin
~~~~~~~~~~~~

These bits have the least margin in the functional mode, in the sheets of
run ``release-1.6``:

==================  ==================  ==========  ==========
Bit                 Check               1.125 GHz   1.25 GHz
==================  ==================  ==========  ==========
``axi_rdata[93]``   input setup, SS     +125.1 ps   +36.2 ps
``axi_rvalid``      input setup, SS     +128.6 ps   +39.7 ps
``div_phase[1]``    output setup, SS    +134.5 ps   +45.6 ps
``axi_rvalid``      input hold, FF      +13.4 ps    +13.4 ps
``axi_awready``     input hold, FF      +14.4 ps    +14.4 ps
``axi_awid[5]``     output hold, FF     +21.5 ps    +21.5 ps
==================  ==================  ==========  ==========

``axi_rvalid`` drives the enables of every read data register
(``u_axi.r_data_q``), which stay early against the mean ``CLK`` latency that
the AXI budgets count from. The AXI and compressor inputs carry hold buffers
behind their pin buffers for the functional mode, because the derates time
the reference register early and the capturing register late with no common
path between them (run ``hold-01``). ``comp_ready`` keeps +1,085.4 ps of
setup at SS at 1.125 GHz and +729.9 ps at 1.25 GHz.

The sign-off command finds the same worst input path, ``axi_rvalid`` into
``u_axi.r_data_q[57]``, at +131.2 ps and +42.4 ps (run ``signoff-13``), so
the sheet reads it 2.6 and 2.7 ps tighter. On outputs the sheet is more
cautious than sign-off. Sign-off gives ``div_phase[1]`` +173.2 ps of setup at
SS at 1.125 GHz and ``axi_awid[5]`` +40.3 ps of hold at FF, 38.7 and 18.8 ps
more than the sheet. The cause was not traced (section Known limits).

Shift mode
~~~~~~~~~~

The shift mode is the same at both grades, because ``SCLK`` keeps its
10,000 ps period, and its constraints differ only in the bound on ``rst_n``.
Every data pin takes the tester's budget of 2000 ps on ``SCLK``. The tester
must change an input no earlier than 100 ps and no later than 2000 ps after
the mean ``SCLK`` arrival at the registers (specification, Port budgets), and
strobes each output with the same budget. A test program that drives the
pins at the ``SCLK`` edge breaks the 100 ps minimum, and the block has no
hold padding that would cover it: of its hold buffers, only 5 serve the
shift mode's inputs, all on ``scan_in`` pins (run ``hold-01``). The sign-off
clocks check of run ``signoff-13`` puts the mean ``SCLK`` arrival at
294.9 ps at SS and 193.4 ps at FF from ``scan_clk``.

In the shift sheets of run ``release-1.6``, the same at both grades, the
worst hold from a functional input is +97.6 ps at FF (``ahb_hwdata[10]``),
so a tester change earlier than 2.4 ps after the mean arrival would break
hold at that pin. The worst hold from a chain input is +48.1 ps at SS
(``scan_in[15]``), and the worst hold at an output +23.1 ps at FF
(``axi_awid[5]``).

``scan_mode`` is held at 1 in this mode, and ``hrst_n`` reaches only logic
that ``scan_mode`` holds, so neither is timed there. ``rst_n`` is bounded to
one ``CLK`` period as in the functional mode. ``scan_en`` takes the tester's
budget too, and its change between shift and capture is timed at every scan
flop and gate test enable (clocking chapter, Test enables). ``make
scan-enable-report`` on the layout of run ``signoff-13`` gives +6,611.6 ps of
setup at SS and +94.7 ps of hold at FF, at every scan flop and gate, and the
shift sheets of run ``release-1.6`` give ``scan_en`` the same figures.

Crossings and clock skew
------------------------

Paths between ``CLK`` and ``DIV2`` or ``DIV4`` are timed as synchronous, with
no synchronizer and no multicycle exception. A ``CLK`` register on such a
path is enabled only in the ``CLK`` cycle that ends with an edge of the
divided clock, so every crossing is timed in one ``CLK`` period. ``HCLK``
meets ``CLK`` only in the configuration crossing, whose paths are bounded to
one ``CLK`` period instead of timed.

``make crossing-report GRADE=1125`` (or ``1250``) times the finished layout
in one session for each corner, with the extracted parasitics and the
functional constraints of that grade, and writes
``build/reports/GRADE/crossing_report.rpt``. It reads the layout as it
stands and never rebuilds it, so you can point it at another layout with
``REPORT_LAYOUT``. The target fails when a group misses its slack or skew
limit, when an exception has no written reason, or when the layout has no
clock tree. ``crossing_report_GRADE.rpt`` in the hand-off folder is a copy.

The reports of run ``signoff-13`` meet every limit at both corners and both
grades. Setup is the worst at the slow corner and hold at the fast corner,
and hold is the same at both grades:

============  ========================  =========  ==========  ==========  =========
Group         Timed                     Endpoints  Setup,      Setup,      Hold
                                                   1.125 GHz   1.25 GHz
============  ========================  =========  ==========  ==========  =========
``CLK>DIV2``  one ``CLK`` period        1,834      +324.5 ps   +235.6 ps   +17.6 ps
``DIV2>CLK``  one ``CLK`` period        1,166      +140.3 ps   +51.4 ps    +38.8 ps
``CLK>DIV4``  one ``CLK`` period        100        +439.6 ps   +350.7 ps   +17.9 ps
``DIV4>CLK``  one ``CLK`` period        1,303      +170.1 ps   +81.3 ps    +30.7 ps
``HCLK>CLK``  bound of one ``CLK``      757        +170.9 ps   +82.0 ps    not timed
              period
``CLK>HCLK``  bound of one ``CLK``      36         +356.0 ps   +267.1 ps   not timed
              period
============  ========================  =========  ==========  ==========  =========

The skew at the crossing registers is a property of the layout and the same
at both grades:

============  ======  =======  ===========  ===========
Group         Launch  Capture  Skew, slow   Skew, fast
============  ======  =======  ===========  ===========
``CLK>DIV2``  603     1,785    29.5 ps      21.7 ps
``DIV2>CLK``  95      1,022    30.1 ps      21.2 ps
``CLK>DIV4``  297     100      25.2 ps      11.0 ps
``DIV4>CLK``  371     1,061    33.3 ps      19.7 ps
============  ======  =======  ===========  ===========

Skew at the crossing registers is taken from the clock latency at each
register's clock pin, midway between its early and late arrival so that the
5% derates cancel. The launch registers of a group are the registers of the
first clock in the fan-in of its endpoints, and the capture registers are
those endpoints. Paths that end at a clock gate's enable are counted apart
and left out of the skew, because a gate's enable is timed against the
gate's own clock pin, which is not a register clock pin. The skew is the
largest latency difference between any launch register and any capture
register, and the limit is 80 ps at both corners. The pair columns of the
report, and the worst path of each group, are in the report itself.

Timing exceptions
~~~~~~~~~~~~~~~~~

The functional constraints hold no multicycle path, and the crossing reports
of run ``signoff-13`` confirm that every path between ``CLK``, ``DIV2`` and
``DIV4`` is timed in one ``CLK`` period. These are all of their exceptions,
each with the reason written above it in the SDC:

==================================  ================  =========  ==============================
Paths                               Setup             Hold       Reason
==================================  ================  =========  ==============================
Between ``HCLK`` and ``CLK``        at most one       not timed  The clocks are asynchronous
                                    ``CLK`` period,              and meet only at the
                                    clock latency                configuration crossing's
                                    ignored                      synchronizers and the data
                                                                 that its handshake holds.
From ``rst_n``                      at most one       not timed  The reset is asynchronous and
                                    ``CLK`` period,              reaches only reset
                                    clock latency                synchronizers.
                                    ignored
From ``scan_in``, to ``scan_out``   at most 2000 ps,  not timed  ``scan_en`` is 0 in this
                                    clock latency                mode, so ``scan_in`` is never
                                    ignored                      selected and ``scan_out``
                                                                 carries no function.
==================================  ================  =========  ==============================

One ``CLK`` period is 888.888 ps at 1.125 GHz and 800 ps at 1.25 GHz. The
report also compares each kind of exception in the SDC with those that the
timer holds after reading it, so an exception added by a sourced file would
show up as a miss.

``make crossing-checks`` shows the report failing. On the placed database,
whose clock gates still drive every register directly, it stops with "the
clocks have no tree". It then changes the functional constraints to bound
``HCLK>CLK`` at 300 ps, to drop the reason above the ``rst_n`` exceptions,
to make the ``DIV2`` gate six times slower and to source a file with a
multicycle path, and it passes only when the report finds each of these. The
target is not part of ``make signoff``.

Estimates
---------

The SRAM macros have a typical timing view and power model only. These
figures rest on them and are estimates:

* Every slack and clock latency on a path through a macro, at both corners.
  On run ``signoff-13`` this includes the latest ``DIV2`` pin (a lane store
  macro), which sets the ``DIV2`` insertion.
* The power of Supply, with the macro power of 46.59 of the 61.61 mW at
  1.125 GHz and 51.43 of the 68.08 mW at 1.25 GHz. That is what the macros'
  Liberty gives for their gated clocks, plus the specification's 2 mW for
  each macro.
* The static drop of Supply, which takes that power.

The port sheets depend on a macro view only through the mean clock arrival,
which counts the macro clock pins, because every port path starts or ends at
a register.

Known limits
------------

* The 1.125 GHz grade is signed off (run ``signoff-13``). The 1.25 GHz grade
  is not: the locked testbench's sync run expects the phase field of STATUS
  to show all four values in 16 reads on the 2.5 ns AHB clock, and at the
  0.8 ns root period the reads start only in root phases 0 and 2. The run
  fails on the RTL and both netlists, and the coverage and mutant checks,
  which need every run to pass, stop on it. Every read matched the
  testbench's phase model, and every timing, power, drop and layout check of
  the grade passed (runs ``grade-01`` and ``signoff-13``). With the release
  bars, run ``release-1.6`` gave SIGNOFF PASS at 1.125 GHz (29 checks
  passed) and SIGNOFF FAIL at 1.25 GHz on the same four checks (25 passed),
  and all nine own checks passed.
* The figures of Estimates rest on typical-only macro views.
* The slow and the fast SPEF hold the same parasitics.
* The kit has no layout for the SRAM macros, so ``rfc.gds`` holds them as
  empty cells. ``make handoff-readback`` checks the GDS outline and its pin
  labels against the abstract, and nothing more of its geometry. In run
  ``signoff-13`` the sign-off DRC and LVS passed at both grades, with the
  macros taken as their LEF pins. The DRC deck ran on 114 of the die's 570
  windows and did not judge 72,347 markers in 18 rules that stock blocks
  break too (its figure ``drc_stock_markers``). LVS traced the metal and
  vias to the cells' pins and extracted no device, because the kit has no
  LVS deck.
* The read-back top connects no supply and routes to 12 of the 1,064 signal
  pins. The shift mode has no Liberty view, so only the functional mode is
  read back.
* On the worst output checks the port sheets read 38.7 ps less setup
  (``div_phase[1]``) and 18.8 ps less hold (``axi_awid[5]``) than sign-off,
  while the worst input path agrees within 2.7 ps (section Least margin).
  The outputs were not compared further, and the cause was not traced. The
  sheets lie on the safe side.
* The wire that an input carries ahead of its first buffer is not reported,
  so its load on your driver is not known.
* The multicycle paths for the views are tried in the read-back wrapper on
  the root clock only. The form of the table with a ``DIV2`` clock of your
  own, and the behaviour of OpenSTA with an ideal clock, were seen only on a
  small wrapper of the slow view of run ``route-07``, before release 1.0,
  and have not been tried on the views of release 1.6.
* ``make crossing-checks`` was not run on the release 1.6 layout.
