Integration
===========

Kaduna-RFC is one flat ASAP7 block with no hierarchy below it. In each codec
core it stands between the codec pixel pipeline, which abuts its north edge,
and the memory fabric endpoint, which abuts its south edge. The AHB-Lite port
enters at the east end, and the root clock, the divider sync pulse and the
reset enter at the middle of the south edge. The block makes its own ``DIV2``
and ``DIV4`` clocks from ``clk`` with clock gates, so you give it one root
clock, one AHB clock and, for test, the scan clock.

The block described here is release 1.6. It keeps the function, the
registers, the outline, the macros and the pin map of release 1.5, and adds a
1.25 GHz speed grade to the 1.125 GHz one (section Speed grades). Its layout
is built by the flow from the RTL, which carries the header row stride
register ``HDR_STRIDE`` (interface chapter, section Registers), with every
pin where the pin map puts it, and closes at the 1.25 GHz grade. ``make
signoff`` judges that layout and ``make handoff`` writes its views, both from
``build/final``. Unless the text or a table names another run, the figures on
this page are those of the release 1.5 layout at 1.125 GHz, from its record
run ``signoff-12`` and from run ``release-1.5``, which wrote and read back its
views. The die is 567.000 x 94.500 um and the
core 562.680 x 90.180 um, with a margin of 2.16 um on every side, which the
floorplan chapter derives under Outline. The layout holds 18 SRAM macros and
the 24 scan chains of the interface chapter, and its abstract has 1,066 pins.
What earlier releases changed at the ports, and their figures, are in the
release notes.

Hand-off views
--------------

``make handoff`` reads the final database in ``build/final`` and writes the
views below into ``build/handoff``. Set ``HANDOFF_LAYOUT`` to another folder
that holds ``rfc_final.odb``, ``.def``, ``.spef``, ``.gds`` and the clock and
crossing reports to take the views from there, as run ``handoff-02`` did with
``HANDOFF_LAYOUT=build/layout``. There the target took about 100 s, judged
from the times of the files that it wrote.

========================  ====================================================
File                      Contents
========================  ====================================================
``rfc.gds``               the layout, a copy of the flow's GDS
``rfc.lef``               the abstract, with every metal layer blocked over
                          the die
``rfc.v``                 the netlist without fill and taps, for simulation
                          and timing
``rfc_physical.v``        the netlist with every cell and its supply pins, for
                          LVS
``rfc_slow.lib``          timing view at SS, 0.63 V, 100 C
``rfc_fast.lib``          timing view at FF
``rfc_slow.spef``         the parasitics that the final stage extracted with
                          the kit's rules
``rfc_fast.spef``         the same parasitics, because the kit has one set of
                          extraction rules
``rfc_func_1125.sdc``     constraints of the functional mode at 1.125 GHz
``rfc_func_1250.sdc``     constraints of the functional mode at 1.25 GHz
``rfc_shift_1125.sdc``    constraints of the scan shift mode at 1.125 GHz
``rfc_shift_1250.sdc``    constraints of the scan shift mode at 1.25 GHz
``port_sheet_1125.txt``   the port timing sheet at 1.125 GHz
``port_sheet_1250.txt``   the port timing sheet at 1.25 GHz
``port_sheet.csv``        the same sheet for every port bit
``ports_*.csv``           each mode and corner on its own, with the arrival,
                          required time and slew at every pin
``clock_report.rpt``      insertion delay and skew at both corners
``crossing_report.rpt``   slack of the crossing groups at both corners
``rfc_pins.txt``          each port's edge, layers and extent
========================  ====================================================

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

The clock and crossing reports are written with the final stage and copied,
and the target prints how many of their rows miss a limit. A report with a
miss stops ``make`` once and is kept, so the next ``make handoff`` copies it
and goes on. In run ``release-1.5`` neither report has a row that misses a
limit.

``make handoff-checks`` gives each check a bad input and fails unless the
check fails: an abstract 500 um wide without ``fetch_req_valid``, a Liberty
view with that pin renamed, the slow view checked as the faster one, a port
table with one setup slack of -5 ps, one with ``fetch_req_valid`` timed on
``CLK``, and view constraints from an SDC without a load on the outputs. In
run ``release-1.5`` every check failed on its bad input, as it must.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads each view the way you will use it, runs every
step and fails if any of them misses:

* KLayout reads ``rfc.gds``. Its top cell must have the abstract's outline,
  and every pin of the abstract must have its label on its own layer inside
  its shape.
* The router reads ``rfc.lef`` with the kit's technology LEF and cells in a
  small top. The block is placed at (28.80, 25.92) um, a multiple of every
  track pitch and of the row height, and kit buffers drive or load two inputs
  and two outputs on each edge and layer. Detailed routing must end without
  violations, reach each pin on its own layer and leave the block clear.
* The routed top is extracted and timed with each Liberty view, one corner a
  session. Every chosen pin must have setup and hold paths through the view.
* Each Liberty view is wrapped with every pin and timed against the port
  sheet. Inputs get the arrival and the slew, and outputs the required
  time, that the sheet found at the pin. Every cell, the view included,
  takes the design-wide derates of the functional SDC, as the next section
  asks of your top. The slack through the view must be within 10 ps of the
  sheet's.

In run ``release-1.5`` every step passed. All 3,528 setup and hold checks
through the views agree with the sheet within 10 ps, the largest difference
being 2.0 ps (``fetch_req_tag[2]``, fast input setup). The GDS matches the
abstract, its outline and its 1,066 pin labels. The small top that the
read-back routes to the abstract is also compared with the sheet, for the
record only. 48 of its checks differ by more than 10 ps (up to 54.2 ps on
``div_phase[0]``), because its own wires to the pins are part of those
paths. ``make handoff-readback-checks`` shows each read-back fail on a bad
input, among them the slow view timed without derates. In run
``release-1.5`` every read-back failed on its bad input, and the records of runs ``handoff-01`` and ``handoff-03``
have the figures of each.

Speed grades
------------

The block runs with its root clock at 1.125 GHz or at 1.25 GHz
(specification, section Speed grades). Both grades are judged on the same
layout, so one set of views serves both: the GDS, the abstract, both
netlists, the Liberty views and the SPEF. Only the constraints and the port
sheet depend on the grade, and ``make handoff`` writes those of each grade
beside that one set:

=========  ==================================================  ========================
Grade      Constraints                                         Port sheet
=========  ==================================================  ========================
1.125 GHz  ``rfc_func_1125.sdc``, ``rfc_shift_1125.sdc``       ``port_sheet_1125.txt``
1.25 GHz   ``rfc_func_1250.sdc``, ``rfc_shift_1250.sdc``       ``port_sheet_1250.txt``
=========  ==================================================  ========================

Time your top with the constraints and the sheet of the grade that your part
runs at. The port budgets, the clock uncertainties and the insertion and
skew limits are in ps and are the same at both grades. What the block times
in one ``CLK`` period gets shorter at 1.25 GHz: its crossings between
``CLK`` and the divided clocks, and the bounds on ``HCLK`` to ``CLK`` paths
and on ``rst_n`` (section Timing exceptions).

The constraints in ``constraints/`` read the root period in ps from the
environment variable ``RFC_CLK_PERIOD`` and stop when it is not set. Set it
to 888.888 for 1.125 GHz or to 800 for 1.25 GHz before you read them in a
timer session of your own. ``make`` sets it from ``GRADE`` (1125 or 1250,
and 1250 when you give none) for the reports and ``make signoff``. The
sign-off configurations ``signoff/rfc.toml`` (1.125 GHz) and
``signoff/rfc_1250.toml`` (1.25 GHz) set it as a mode variable of both
modes. The flow reads the constraints at 800 ps, the period of its settings,
because the layout closes at the faster grade.

Placing the block
-----------------

Place each copy in R0, with the north edge against the codec pixel pipeline
and the south edge against the memory fabric endpoint. Other orientations
have not been checked. The abstract blocks M1 to M9 over the whole die,
because the block routes its signals on M1 to M7 and its supply grid on M8
and M9. So you must route nothing across the block and place no cell on it.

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
anything but the port and its driver. The table below gives each group, and
the second table how far each group moved against release 1.4, whose pin
placer ordered each region by the netlist. Both are generated by
``make doc-pin-table`` from the map and from the pins of the release 1.4
layout (``doc/data/pins_release_1.4.csv``, extracted from the routed DEF of
run ``release-1.4``).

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
the core and the M9 straps of the placed DEF and writes them into a marked
block of the sign-off configuration as ``power.sources``, each point as
layer, x and y in um from the die origin. ``make feed-points`` rewrites the
block, and ``make check-feed-points``, which CI runs, fails when the block no
longer matches the layout. The bump pitch, pad size and point spacing are
``bump_pitch``, ``bump_size`` and ``feed_step`` in ``flow/settings.tcl``,
and the rows and offsets above are fixed in the script. To try your own
bumps, run the script with ``--write`` and ``--settings`` pointing at a copy
of the settings with your values, then run the power and drop checks of the
sign-off command again (``signoff run signoff/rfc.toml --only power,ir``).
Leave ``flow/settings.tcl`` itself as it is, because ``make`` rebuilds the
layout from the floorplan when that file changes. The drop figures below
hold for the bumps above only.

Static drop is limited to 3% of the supply on each rail, which is 21 mV at
0.70 V. That limit is the block's share, counted from the bump to the
farthest cell. The drop from your supply to the bumps adds to it, so your own
budget must leave the block its 3%. The sign-off drop check of run
``signoff-12`` gave 0.96% on ``VDD`` (6.72 mV) and 1.12% on ``VSS``
(7.83 mV), with a total power of 60.80 mW at the workload and the typical
corner. Of that, 6.53 mW is in the clock network, 5.23 mW in the registers,
2.45 mW in the other logic and 46.59 mW in the macros (the power check of
run ``signoff-12``). These figures rest on the macros'
typical-only views and are estimates (see Estimates).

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
delay. The clock report of run ``signoff-12`` gives these arrivals from the
``clk`` and ``hclk`` pins. The mean counts the macro clock pins, the write
clocks of the return buffer's register files included, with the registers.

=======  ==========================  ==========================
Clock    Slow: mean, earliest,       Fast: mean, earliest,
         latest (ps)                 latest (ps)
=======  ==========================  ==========================
CLK      285.5, 271.8, 306.6         183.0, 170.7, 205.0
DIV2     290.3, 278.4, 308.1         188.9, 180.6, 203.9
DIV4     296.6, 288.0, 308.0         193.7, 185.4, 204.2
HCLK     187.9, 183.7, 198.3         124.1, 120.4, 132.9
=======  ==========================  ==========================

The specification limits the insertion delay to 350 ps for ``CLK`` and 420 ps
for ``DIV2`` and ``DIV4``, and the skew to 80 ps. Every insertion and skew
limit is met at both corners. The latest ``CLK`` pin at the slow corner is at
306.6 ps, 43.4 ps under the limit, and is the clock pin of the data macro of
the first header cache way (``u_hc.g_way[0].u_data.u_macro``). The largest
skew within a clock is 34.8 ps (``CLK``, slow corner). The clocking chapter
gives the tree under Tree below the taps and the path of the latest pin under
Stage budget.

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

The read-back of run ``release-1.5`` gives every fetch and compressor pin of
its wrapper these multiples on the root clock, and each of them agreed with
the sheet within 10 ps at both corners. The form of the table, with a
``DIV2`` clock of your own, was tried only on a small wrapper of the slow
view of run ``route-07``, and its figures are not repeated here. Note the
following when you time through the views:

* Propagate your clocks. The views count the block's clock tree into their
  arcs only then. With an ideal clock, OpenSTA 3.1.0 took the tree out of the
  clock-to-output arcs, and with both views in one session it took the slow
  tree out of the fast arcs. This was seen on the views of run ``route-07``
  and has not been tried since.
* Derate the views as your own cells, by 0.95 early and 1.05 late
  (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` covers them).
  The views carry the block's derates in their setup and hold arcs but not
  in their clock-to-output arcs, and OpenSTA applies ``-cell_delay`` only to
  the latter. Without it every output reads about 25 ps (SS) and 15 ps (FF)
  more setup and hold slack than flat timing.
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
  The wire that an input carries ahead of its first buffer loads your
  driver, and no run records these loads on the layout of release 1.5.

For sign-off at the top, time the block flat from ``rfc.v`` and the SPEF,
with ``DIV2`` and ``DIV4`` created on the block's gate outputs as the
functional SDC of your grade does. The SDC files source the sign-off
command's helper ``/opt/signoff/sdc.tcl``, which places the port budgets at
the mean clock arrival.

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

``rst_n`` is shared with the fabric endpoint, so outstanding AXI transactions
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

The sheet gives, for each port, the clock and budget of the specification,
the root edges on which a divided-clock port is driven and sampled (the
``div_phase`` values of the interface chapter), what the block uses of the
period, the setup and hold slack at each corner, and the first register of
an input or the last register of an output, taken from its worst bit. Clock
pins, tied or unread bits and ports without a budget are listed with the
reason. ``make handoff`` fails on any miss, on a port timed on another clock
than the interface gives, and on a tied or unread bit that the sign-off
configuration does not list. ``port_sheet.csv`` has every bit. What the block
uses is the period less the budget less the setup slack of the worst bit, so
it holds the path from the pin to the register or from the register to the
pin, the register's setup time, the clock uncertainty and the offset of the
register's clock from the mean arrival. Setup and hold give the worst slack
over both corners, against the budget and against a hold budget of 0 ps. A
hold margin tells how much earlier than the mean arrival your register may
change the input, or how much later the block's output may be sampled.

The sheet of release 1.5 comes from run ``release-1.5`` in both modes, timed
by the router's own timer on the extracted layout of run ``signoff-12``, one
session for each corner with propagated clocks and the 5% derates of the
SDC, at 1.125 GHz. The script reads the wires before the constraints (design
review, E8). The sheet is identical, column for column, to that of ``make
handoff`` on a build of the same scripts whose DEF is byte-identical to that
of run ``signoff-12``. Every port meets its budget in both modes at both
corners. The sheet of the 1.25 GHz grade is timed in the same way with the
constraints of that grade.

The tables below give every port with its clock, its budget, the worst slack
of its bits at each corner and the bits that are not timed. They are
generated by ``make doc-port-table`` from that sheet, which is kept as
``doc/data/port_sheet_release_1.5.csv``. The slacks of every bit are in
``port_sheet.csv`` of the views.

.. include:: port_table.rst

These ports have the least margin in the functional mode at 1.125 GHz:

=================  =============  ============
Port               Check          Slack
=================  =============  ============
``axi_awready``    setup SS       +70.7 ps
``axi_rvalid``     setup SS       +72.0 ps
``axi_rvalid``     hold FF        +20.1 ps
``axi_wready``     hold FF        +21.1 ps
=================  =============  ============

``axi_rvalid`` drives the enables of every read data register
(``u_axi.r_data_q``), which stay early against the mean ``CLK`` latency that
the AXI budgets count from, and its data pins carry hold padding for the
shift mode. The post-route ECO repairs setup below 60 ps, which lifted it
from 34.0 ps on the first build of the pin map (run ``pins-01``).
``comp_ready`` keeps +922.8 ps of setup at SS. At 1.25 GHz the release 1.5
layout misses on ``axi_rvalid`` and ``axi_awready``, by 15.6 ps and 14.5 ps
at SS in the timing run of that layout against the constraints of that grade
(design review, Review of the 1.25 GHz grade, S1).

In the shift mode every data pin takes the tester's budget of 2000 ps on
``SCLK``, so an input may change from the mean ``SCLK`` arrival to 2000 ps
after it. ``scan_mode`` is held at 1 there, and ``hrst_n`` reaches only logic
that ``scan_mode`` holds, so neither is timed in that mode. ``rst_n`` is
bounded as in the functional mode. ``scan_en`` takes the same budget, and
its change between shift and capture is timed at every scan flop and gate
test enable (clocking chapter, Test enables). On the release 1.5 layout the
worst hold from a data pin at the fast corner reads 13.6 ps in the sheet
(``ahb_hwdata[19]``). The post-route ECO takes the data pins' shift-mode
tester minimum 10 ps early, because the flow's timer and the sign-off command
pick different registers near the mean arrival to count the port budgets
from (run ``tree-03``). The ``scan_en`` report on the release 1.5 layout
gives +5,986.5 ps of setup at SS and +41.9 ps of hold at FF, at every scan
flop and gate, from a build whose DEF is byte-identical to that of run
``signoff-12``.

The sign-off command times the layout with OpenROAD, whose figures differ
from those of the router's timer. The two have not been compared on the same
paths of the release 1.5 layout, and the release notes give the comparison
made on earlier layouts (Release 1.2, Integration notes).

Crossings and clock skew
------------------------

Paths between ``CLK`` and ``DIV2`` or ``DIV4`` are timed as synchronous, with
no synchronizer and no multicycle exception. A ``CLK`` register on such a
path is enabled only in the ``CLK`` cycle that ends with an edge of the
divided clock, so every crossing is timed in one ``CLK`` period. ``HCLK``
meets ``CLK`` only in the configuration crossing, whose paths are bounded
instead of timed.

``make crossing-report`` times the finished layout in one session for each
corner, with the extracted parasitics and the functional constraints, and
writes ``build/reports/crossing_report.rpt``. It reads the layout as it
stands and never rebuilds it, so you can point it at another layout with
``REPORT_LAYOUT``. The target fails when a group misses its slack or skew
limit, when an exception has no written reason, or when the layout has no
clock tree. ``crossing_report.rpt`` in the hand-off folder is a copy of it.

The report on the final layout of run ``signoff-12`` meets every limit at
both corners at 1.125 GHz. The largest crossing skew is 36.3 ps at the slow corner
(``DIV2>CLK``) and 29.3 ps at the fast corner (``CLK>DIV2``), against 80 ps.
The bounded ``HCLK>CLK`` paths keep 121.2 ps of their 888 ps bound, and the
tightest hold of the groups timed in one period is 18.0 ps on ``CLK>DIV2``
at the fast corner. The endpoint counts and the pair columns of the report
are in ``crossing_report.rpt`` of the views and are not transcribed here.

Skew at the crossing registers is taken from the clock latency at each
register's clock pin, midway between its early and late arrival so that the
5% derates cancel. The launch registers of a group are the registers of the
first clock in the fan-in of its endpoints, and the capture registers are
those endpoints. Paths that end at a clock gate's enable are counted apart
and left out of the skew, because a gate's enable is timed against the
gate's own clock pin, which is not a register clock pin. The skew is the
largest latency difference between any launch register and any capture
register, and the limit is 80 ps at both corners.

Timing exceptions
~~~~~~~~~~~~~~~~~

The functional constraints hold no multicycle path, and the crossing report
of run ``signoff-12`` confirms that every path between ``CLK``, ``DIV2`` and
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

The report also compares each kind of exception in the SDC with those that
the timer holds after reading it, so an exception added by a sourced file
would show up as a miss.

``make crossing-checks`` shows the report failing. On the placed database,
whose clock gates still drive every register directly, it stops with "the
clocks have no tree". It then changes the functional constraints to bound
``HCLK>CLK`` at 300 ps, to drop the reason above the ``rst_n`` exceptions,
to make the ``DIV2`` gate six times slower and to source a file with a
multicycle path. The target is not part of ``make signoff``. On the release
1.5 layout, from a build whose DEF is byte-identical to that of run
``signoff-12``, the report gave nine misses on these inputs, among them
``HCLK>CLK`` at -466.8 ps against the tightened bound, both ``rst_n``
exceptions without a reason, ``CLK>DIV2`` and ``DIV2>CLK`` skew of 151.6 and
159.2 ps, and the multicycle path that the SDC text does not show, so the
target passed.

Estimates
---------

The SRAM macros have a typical timing view and power model only. These
figures rest on them and are estimates:

* Every slack and clock latency on a path through a macro, at both corners.
  On run ``signoff-12`` this includes the latest ``CLK`` pin (the data macro
  of the first header cache way), which sets the ``CLK`` insertion.
* The power of Supply, with the macro power of 46.59 of the 60.80 mW, which
  is what the macros' Liberty gives for their gated clocks plus the
  specification's 2 mW for each macro.
* The static drop of Supply, which takes that power.

The port sheet depends on a macro view only through the mean clock arrival,
which counts the macro clock pins, because every port path starts or ends at
a register.

Known limits
------------

* Run ``signoff-12`` passed every check of the sign-off command at
  1.125 GHz, and run ``release-1.5`` passed it again with the release bars.
  The release 1.5 layout misses setup at 1.25 GHz, on 59 of 37,626
  endpoints at SS in the timing run of that layout against the constraints
  of that grade (design review, Review of the 1.25 GHz grade, S1 to S4).
* The figures of Estimates rest on typical-only macro views.
* The slow and the fast SPEF hold the same parasitics.
* The kit has no layout for the SRAM macros, so ``rfc.gds`` holds them as
  empty cells. ``make handoff-readback`` checks the GDS outline and its pin
  labels against the abstract, and nothing more of its geometry. On run
  ``signoff-12`` the sign-off DRC and LVS passed, with the macros taken as
  their LEF pins. DRC did not judge 72,568 markers in rules that stock
  blocks break too (its figure ``drc_stock_markers``). The number of the
  die's 570 windows that it ran the kit's deck on in run ``signoff-12`` is
  not given here.
  LVS traced the metal and vias to the cells' pins and extracted no device,
  because the kit has no LVS deck.
* The read-back top connects no supply and routes to 24 of the 1,064 signal
  pins. The shift mode has no Liberty view, so only the functional mode was
  read back.
* The multicycle paths for the views were tried in the read-back wrapper on
  the root clock, and with a ``DIV2`` clock of your own only on a wrapper of
  the ``route-07`` views, never at a top.
