Integration
===========

Kaduna-RFC is one flat ASAP7 block with no hierarchy below it. In each codec
core it stands between the codec pixel pipeline, which abuts its north edge,
and the memory fabric endpoint, which abuts its south edge. The AHB-Lite port
enters at the east end, and the root clock, the divider sync pulse and the
reset enter at the middle of the south edge. The block makes its own ``DIV2``
and ``DIV4`` clocks from ``clk`` with clock gates, so you give it one root
clock, one AHB clock and, for test, the scan clock.

The block described here is release 1.5. Its layout is built by the flow from
the RTL, which carries the header row stride register ``HDR_STRIDE``
(interface chapter, section Registers), with every pin where the pin map puts
it. ``make signoff`` judges that layout and ``make handoff`` writes its views,
both from ``build/final``. The record run of the layout is ``signoff-12``,
and its views were written and read back in run ``release-1.5``. Figures on this page come from those two runs unless
the text or a table names another run. The die is 567.000 x 94.500 um and the
core 562.680 x 90.180 um, with a margin of 2.16 um on every side, which the
floorplan chapter derives under Outline. The layout holds 18 SRAM macros and
the 24 scan chains of the interface chapter, and its abstract has 1,066 pins.
What earlier releases changed at the ports, and their figures, are kept under
History at the end of this page.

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
``rfc_func.sdc``          constraints of the functional mode
``rfc_shift.sdc``         constraints of the scan shift mode
``port_sheet.txt``        the port timing sheet of this page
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
  takes the design-wide derates of ``rfc_func.sdc``, as the next section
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

================  ============  =========================================
Pin               Period        Use
================  ============  =========================================
``clk``           888.888 ps    root of ``CLK``, ``DIV2`` and ``DIV4``
``hclk``          2500 ps       AHB-Lite, asynchronous to ``clk``
``scan_clk``      10000 ps      scan shift only
================  ============  =========================================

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
  buffer's arc alone, which the views show. On run ``signoff-04`` (release
  1.0), 357 output nets also fed logic inside the block.
* The views were written without the driving cell of the SDC, and they leave
  out exceptions given with ``-through`` or ``-to``, here the bounds on
  ``scan_out``. The sheet was timed with that driving cell, so its times at
  an input pin hold the cell's delay, and the read-back gives each input the
  slew that the cell leaves at the pin rather than a driver of its own.
  On run ``signoff-04`` (release 1.0), five inputs (``ahb_haddr[9]``,
  ``ahb_hwdata[18,23]`` and ``fetch_req_y[5,6]``) carried 2.4 to 8.9 fF of
  wire before their first buffer, against a median of 0.4 fF, so your driver
  sees that load there. The pins have been placed anew since, and no run
  records these loads on the layout of release 1.5.

For sign-off at the top, time the block flat from ``rfc.v`` and the SPEF,
with ``DIV2`` and ``DIV4`` created on the block's gate outputs as
``rfc_func.sdc`` does. Both SDC files source the sign-off command's helper
``/opt/signoff/sdc.tcl``, which places the port budgets at the mean clock
arrival.

Resets
------

==========  ==============  ===============================================
Pin         Minimum length  Timing
==========  ==============  ===============================================
``rst_n``   32 ``clk``      asserted asynchronously, released through one
            cycles          synchronizer a clock domain, bounded to 888 ps
                            inside the block, no budget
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
SDC. The script reads the wires before the constraints (design review, E8).
The sheet is identical, column for column, to that of ``make handoff`` on a
build of the same scripts whose DEF is byte-identical to that of run
``signoff-12``. Every port meets its budget in both modes at both corners.

The tables below give every port with its clock, its budget, the worst slack
of its bits at each corner and the bits that are not timed. They are
generated by ``make doc-port-table`` from that sheet, which is kept as
``doc/data/port_sheet_release_1.5.csv``. The slacks of every bit are in
``port_sheet.csv`` of the views.

.. include:: port_table.rst

These ports have the least margin in the functional mode:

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
``comp_ready`` keeps +922.8 ps of setup at SS.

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
from those of the router's timer. The comparison of the two on the same
paths was made on releases 1.0 and 1.2 only, and History gives it.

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
both corners. The largest crossing skew is 36.3 ps at the slow corner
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
Between ``HCLK`` and ``CLK``        at most 888 ps,   not timed  The clocks are asynchronous
                                    clock latency                and meet only at the
                                    ignored                      configuration crossing's
                                                                 synchronizers and the data
                                                                 that its handshake holds.
From ``rst_n``                      at most 888 ps,   not timed  The reset is asynchronous and
                                    clock latency                reaches only reset
                                    ignored                      synchronizers.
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

* Run ``signoff-12`` passed every check of the sign-off command, and run
  ``release-1.5`` passed it again with the release bars.
* The figures of Estimates rest on typical-only macro views.
* The slow and the fast SPEF hold the same parasitics.
* The kit has no layout for the SRAM macros, so ``rfc.gds`` holds them as
  empty cells. ``make handoff-readback`` checks the GDS outline and its pin
  labels against the abstract, and nothing more of its geometry. On run
  ``signoff-12`` the sign-off DRC and LVS passed, with the macros taken as
  their LEF pins. DRC did not judge 72,568 markers in rules that stock
  blocks break too (its figure ``drc_stock_markers``). On the layouts of runs
  ``signoff-04`` and ``signoff-07`` it ran the kit's deck on 114 of the die's
  570 windows, and the window count of run ``signoff-12`` is not given here.
  LVS traced the metal and vias to the cells' pins and extracted no device,
  because the kit has no LVS deck.
* The read-back top connects no supply and routes to 24 of the 1,064 signal
  pins. The shift mode has no Liberty view, so only the functional mode was
  read back.
* The multicycle paths for the views were tried in the read-back wrapper on
  the root clock, and with a ``DIV2`` clock of your own only on a wrapper of
  the ``route-07`` views, never at a top.

History
-------

The releases below are kept with the figures of their own runs, newest
first. The release notes give every release with its commit and runs.

Release 1.4
~~~~~~~~~~~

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
~~~~~~~~~~~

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
the earlier scripts, among them the release 1.2 table under Release 1.2 and
earlier below and the sheets of runs ``handoff-07`` and ``release-1.3``,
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

Release 1.2 and earlier
~~~~~~~~~~~~~~~~~~~~~~~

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
hold at ``axi_bid`` in the shift mode. The section Release 1.3 has the
corrected sheet of the ECO layout.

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
