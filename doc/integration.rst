Integration
===========

Kaduna-RFC is one flat ASAP7 block with no hierarchy below it. In each codec
core it stands between the codec pixel pipeline, which abuts its north edge,
and the memory fabric endpoint, which abuts its south edge. The AHB-Lite port
enters at the east end, and the root clock, the divider sync pulse and the
reset enter at the middle of the south edge. The block makes its own ``DIV2``
and ``DIV4`` clocks from ``clk`` with clock gates, so you give it one root
clock, one AHB clock and, for test, the scan clock.

Every figure on this page comes from the layout of run ``signoff-03`` unless
the text or a table says otherwise. That run rebuilt the layout from a clean
checkout with ``make signoff``, using the scripts of commit 14bf034. The
layout has 99,485 standard cells (fill and taps left out) and 18 SRAM macros
on a die of 556.794 x 96.390 um. It has the 24 scan chains of the interface
chapter, and its views have 1,064 signal pins.

Hand-off views
--------------

``make handoff`` reads the final database in ``build/final`` and writes the
views below into ``build/handoff``. Set ``HANDOFF_LAYOUT`` to another folder
that holds ``rfc_final.odb``, ``.def``, ``.spef``, ``.gds`` and the clock and
crossing reports to take the views from there. The run time of the target was
not recorded on run ``signoff-03``.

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
``clock_report.rpt``      insertion delay and skew at both corners
``crossing_report.rpt``   slack of the crossing groups at both corners
``rfc_pins.txt``          each port's edge, layers and extent
========================  ====================================================

Each view is checked after it is written, and the target fails on any fault:

* The abstract is read back beside the DEF. Its size, and the name, use,
  direction and every shape of each pin, must equal the DEF's. Each signal
  pin must reach the outline, and M1 to M9 must be blocked over the whole
  die.
* The physical netlist must hold as many instances as the DEF (915,481 on
  run ``signoff-03``, fill and taps included).
* Each Liberty view is read back by OpenSTA in a session of its own. Its pins
  must equal the ports of ``rfc.v`` in name and direction, every cell of
  ``rfc.v`` must have a Liberty view, and the view must hold setup, hold and
  clock-to-output arcs. An output is then timed through the view with a
  propagated clock, and the fast view must be faster than the slow one (on
  run ``signoff-03``, ``clk`` to ``axi_arvalid`` took 477.7 ps slow and
  289.6 ps fast).
* Each Liberty session reads the SPEF onto the layout and stops on a loaded
  net without parasitics. Only tie cells and pins that drive nothing may lack
  them (487 drivers on run ``signoff-03``).

The clock and crossing reports are written with the final stage and copied,
and the target prints how many of their rows miss a limit. A report with a
miss stops ``make`` once and is kept, so the next ``make handoff`` copies it
and goes on. On run ``signoff-03`` the clock report missed one limit (see
Clocks), so the first ``make handoff`` stopped there. The second call wrote
and checked every view.

``make handoff-checks`` gives each check a bad input and fails unless the
check fails: an abstract 500 um wide without ``fetch_req_valid``, a Liberty
view with that pin renamed, the slow view checked as the faster one, a port
table with one setup slack of -5 ps and one with ``fetch_req_valid`` timed on
``CLK``. On run ``handoff-01`` all five failed as they must.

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

On run ``handoff-01`` the GDS, the routed top and its timing passed. Through
the views, all but one of the 1,764 setup and hold checks at each corner
agree with the sheet within 10 ps, and the median difference is under 1 ps
in each group. The two misses are ``axi_rready`` setup, which reads 13.0 ps
(SS) and 10.6 ps (FF) less slack than flat timing. The view bounds that output because
it depends on the load of another pin (see the next section), so it errs on
the safe side. ``make handoff-readback`` fails on these two checks.
``make handoff-readback-checks`` shows each read-back fail on a bad input,
the slow view timed without derates among them, and the record of run
``handoff-01`` has the figures.

Placing the block
-----------------

Place each copy in R0, with the north edge against the codec pixel pipeline
and the south edge against the memory fabric endpoint. Other orientations
have not been checked. The abstract blocks M1 to M9 over the whole die,
because the block routes its signals on M1 to M7 and its supply grid on M8
and M9. So you must route nothing across the block and place no cell on it.

Signal pins stand on M5 and M7 along the north and south edges and on M4 and
M6 along the east edge. The west edge has none. The table gives where each
group of ports leaves the block on run ``signoff-03``, measured along its
edge from the die origin. ``rfc_pins.txt`` has every port.

===========================================  =====  ============  =============
Ports                                        Edge   From (um)     To (um)
===========================================  =====  ============  =============
``comp_*``                                   north  40.908        125.712
``fetch_req_*``                              north  130.860       133.648
``div_phase``, ``fetch_rsp_*``               north  386.412       422.288
``axi_aw*``, ``axi_w*``, ``axi_b*``          south  2.192         108.972
``axi_ar*``, ``axi_r*``                      south  125.772       275.344
``div_sync``, ``scan_clk``, ``clk``,         south  277.644       279.180
``rst_n``, ``scan_mode``
``scan_en``                                  south  284.048       284.048
``scan_in``, ``scan_out``                    south  24.780        545.100
``ahb_*``, ``hclk``, ``hrst_n``              east   2.028         94.284
===========================================  =====  ============  =============

The scan ports stand beside the ends of their chains, so they are spread
along the whole south edge.

The port budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load
of 10 fF on each output. Every output leaves a register, except
``scan_out``, and every port that switches has a buffer at its pin. These
outputs are tied and never switch: ``axi_awburst``, ``axi_arburst``,
``axi_awcache``, ``axi_arcache``, ``axi_awprot``, ``axi_arprot`` and the upper
six bits of each 16-bit container of ``fetch_rsp_data``. These input bits are
not read: ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:28]``,
``axi_bid[5:1]``, ``axi_bresp[0]`` and ``axi_rresp[0]``. The reasons are in
the sign-off configuration.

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

Each bump feeds every strap of its net that it covers, along the bump's
whole height, at points 2 um apart. The placement report lists these points
for the current outline in ``build/place/feed_points.toml``. You must feed
the straps at these points or more densely, because the block's drop holds
only for that supply.

Static drop is limited to 3% of the supply on each rail, which is 21 mV at
0.70 V. That limit is the block's share, counted from the bump to the
farthest cell. The drop from your supply to the bumps adds to it, so your own
budget must leave the block its 3%. The sign-off drop check of run
``signoff-03`` gave 2.70% on ``VDD`` (18.9 mV) and 2.22% on ``VSS`` (15.6 mV) at the workload's power of 128.8 mW at the
typical corner, of which about 99 mW is in the macros. The worst points lie
at the return buffer's four register files near the south edge, at
x = 390 to 435 um, which draw 8.2 mW each. The macros' power comes from their
typical-only views, so these figures are estimates.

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
delay. The table gives it from the ``clk`` and ``hclk`` pins on run
``signoff-03``.

=========  ==============  ==============  ==============  ==============
Clock      Mean SS         Range SS        Mean FF         Range FF
=========  ==============  ==============  ==============  ==============
``CLK``    334.9 ps        319.4-361.0     221.4 ps        210.8-238.5
``DIV2``   349.0 ps        328.5-356.2     233.5 ps        219.9-241.7
``DIV4``   333.8 ps        327.8-336.2     222.6 ps        219.0-224.7
``HCLK``   176.1 ps        175.0-177.3     119.0 ps        118.1-120.9
=========  ==============  ==============  ==============  ==============

The specification limits the insertion delay to 350 ps for ``CLK`` and 420 ps
for ``DIV2`` and ``DIV4``. On run ``signoff-03`` the latest ``CLK`` pin at
the slow corner is at 361.0 ps (a register of the issue lane), so the clock
report marks ``CLK`` as a miss there. Every other insertion and skew limit
is met at both corners.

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

These exceptions were tried on a small wrapper of the slow view of run
``route-07`` with a virtual ``DIV2``, and not again on run ``signoff-03``.
There ``fetch_req_valid``, arriving 1,052.1 ps after the root edge, read
-523.4 ps of slack without them and 365.5 ps with them, and
``fetch_rsp_valid`` with an output budget of 800 ps read -464.7 ps and
424.2 ps. Flat timing of ``fetch_req_valid`` in OpenROAD read 343.0 ps on
that layout, so the view was 22.5 ps optimistic there. Note the following
when you time through the views:

* Propagate your clocks. The views count the block's clock tree into their
  arcs only then. With an ideal clock, OpenSTA 3.1.0 took the tree out of the
  clock-to-output arcs, and with both views in one session it took the slow
  tree out of the fast arcs. On the views of run ``route-07``, ``clk`` to
  ``axi_awvalid`` then read -52.1 ps at the fast corner against 67.2 ps with
  the fast view alone.
* Derate the views as your own cells, by 0.95 early and 1.05 late
  (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` covers them).
  The views carry the block's derates in their setup and hold arcs but not
  in their clock-to-output arcs, and OpenSTA applies ``-cell_delay`` only to
  the latter. Without it every output reads about 25 ps (SS) and 15 ps (FF)
  more setup and hold slack than flat timing.
* Load each output with at most 10 fF, the load that the block was signed
  off with. The views give it as ``max_capacitance`` on every output, so
  your timer reports a larger load. 357 output nets also feed logic inside
  the block, and ``axi_rready`` is buffered from the net of ``axi_bready``,
  so a larger load slows paths that the views cannot show. The views bound
  the load of ``axi_bready`` when they time ``axi_rready``, so that output
  reads up to 13 ps less slack than flat timing with 10 fF there.
* The views were written without the driving cell of the SDC, and they leave
  out exceptions given with ``-through`` or ``-to``, here the bounds on
  ``scan_out``. The sheet was timed with that driving cell, so its times at
  an input pin hold the cell's delay, and the read-back gives each input the
  slew that the cell leaves at the pin rather than a driver of its own.
  Seven fetch inputs (``fetch_req_width[0,1,4]``, ``fetch_req_tag[2,4]`` and
  ``fetch_req_y[11,12]``) carry 4.1 to 10.9 fF of wire before their first
  buffer, so your driver sees that load there.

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
cycles, and ``comp_ready`` and ``fetch_req_ready`` stay low until then. While
``rst_n`` is low, every AHB access gets an ERROR response. In scan mode the
block holds every internal reset inactive, and in functional mode you must
hold ``scan_mode`` and ``scan_en`` at 0.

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
configuration does not list. ``port_sheet.csv`` has every bit. What the block uses is the
period less the budget less the setup slack of the worst bit, so it holds the
path from the pin to the register or from the register to the pin, the
register's setup time, the clock uncertainty and the offset of the register's
clock from the mean arrival. Setup and hold give the worst slack over both
corners, against the budget and against a hold budget of 0 ps. A hold margin
tells how much earlier than the mean arrival your register may change the
input, or how much later the block's output may be sampled.

The sheet below comes from run ``signoff-03`` in the functional mode, timed
by the router's own timer on the extracted layout, one session for each
corner with propagated clocks and the 5% derates of the SDC. Run
``handoff-01`` read the same figures. Every port meets its budget. Setup and
hold here are the worst of both corners, and the sheet gives each corner.
Times are in ps.

====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
Port                  Dir  Bits  Clock  Budget  Used SS  Used FF  Setup   Hold   Bits not timed
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
``ahb_haddr``         in   12    HCLK   1250    512.1    304.3    737.9   107.3  2 not read
``ahb_hrdata``        out  32    HCLK   1250    560.8    300.1    689.2   128.1
``ahb_hready``        in   1     HCLK   1250    644.3    365.8    605.7   122.5
``ahb_hreadyout``     out  1     HCLK   1250    457.4    259.8    792.6   149.0
``ahb_hresp``         out  1     HCLK   1250    492.7    274.4    757.3   158.9
``ahb_hsel``          in   1     HCLK   1250    646.2    366.9    603.8   123.2
``ahb_hsize``         in   3     HCLK   1250    601.7    336.4    648.3   123.9
``ahb_htrans``        in   2     HCLK   1250    642.5    364.7    607.5   121.8  1 not read
``ahb_hwdata``        in   32    HCLK   1250    585.1    328.6    664.9   94.7   4 not read
``ahb_hwrite``        in   1     HCLK   1250    607.0    342.4    643.0   126.3
``ahb_irq``           out  1     HCLK   1250    470.0    275.9    780.0   158.9
``axi_araddr``        out  40    CLK    440     194.9    125.8    254.0   39.1
``axi_arburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_arcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_arid``          out  6     CLK    440     200.5    128.3    248.4   41.5
``axi_arlen``         out  8     CLK    440     189.1    123.6    259.8   43.9
``axi_arprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_arready``       in   1     CLK    400     453.1    242.9    35.8    36.3
``axi_arsize``        out  3     CLK    440     188.8    123.3    260.1   41.0
``axi_arvalid``       out  1     CLK    440     219.6    134.9    229.3   55.3
``axi_awaddr``        out  40    CLK    440     276.1    149.2    172.8   47.5
``axi_awburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_awcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_awid``          out  6     CLK    440     197.4    111.0    251.5   47.6
``axi_awlen``         out  8     CLK    440     203.8    120.3    245.1   49.8
``axi_awprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_awready``       in   1     CLK    400     437.5    240.7    51.4    40.3
``axi_awsize``        out  3     CLK    440     201.4    116.6    247.5   47.4
``axi_awvalid``       out  1     CLK    440     250.8    135.4    198.1   67.5
``axi_bid``           in   6     CLK    400     384.2    196.8    104.7   51.1   5 not read
``axi_bready``        out  1     CLK    440     249.0    151.9    199.9   70.7
``axi_bresp``         in   2     CLK    400     384.5    196.8    104.4   49.9   1 not read
``axi_bvalid``        in   1     CLK    400     425.3    218.1    63.6    49.3
``axi_rdata``         in   128   CLK    400     457.1    229.3    31.8    22.4
``axi_rid``           in   6     CLK    400     438.8    212.9    50.1    32.6
``axi_rlast``         in   1     CLK    400     414.4    202.7    74.5    52.3
``axi_rready``        out  1     CLK    440     304.4    175.6    144.5   92.4
``axi_rresp``         in   2     CLK    400     385.9    192.6    103.0   38.0   1 not read
``axi_rvalid``        in   1     CLK    400     462.7    254.7    26.2    35.1
``axi_wdata``         out  128   CLK    440     229.9    125.5    219.0   44.7
``axi_wlast``         out  1     CLK    440     205.7    113.3    243.2   57.7
``axi_wready``        in   1     CLK    400     462.0    255.4    26.9    36.8
``axi_wstrb``         out  16    CLK    440     197.6    111.9    251.3   45.3
``axi_wvalid``        out  1     CLK    440     242.2    130.6    206.7   62.3
``comp_data``         in   160   DIV4   1800    385.6    223.1    1370.0  16.5
``comp_fb``           in   3     DIV4   1800    372.9    221.1    1382.7  28.2
``comp_plane``        in   1     DIV4   1800    380.8    223.5    1374.8  36.4
``comp_ready``        out  1     DIV4   1800    709.1    403.2    1046.5  120.5
``comp_sof``          in   1     DIV4   1800    380.6    226.4    1375.0  31.1
``comp_valid``        in   1     DIV4   1800    1013.1   530.9    742.5   57.0
``div_phase``         out  2     CLK    440     296.4    197.5    152.5   97.5
``div_sync``          in   1     CLK    400     481.2    235.5    7.7     46.3
``fetch_req_fb``      in   3     DIV2   700     820.7    432.3    257.1   90.2
``fetch_req_height``  in   5     DIV2   700     443.0    244.8    634.8   50.6
``fetch_req_plane``   in   1     DIV2   700     695.0    419.5    382.8   62.8
``fetch_req_ready``   out  1     DIV2   800     501.8    265.8    476.0   162.2
``fetch_req_tag``     in   8     DIV2   700     443.0    242.8    634.8   48.0
``fetch_req_valid``   in   1     DIV2   700     766.5    402.7    311.3   84.9
``fetch_req_width``   in   5     DIV2   700     426.8    246.9    651.0   49.5
``fetch_req_x``       in   14    DIV2   700     462.8    254.9    615.0   59.4
``fetch_req_y``       in   14    DIV2   700     670.5    392.9    407.3   57.1
``fetch_rsp_data``    out  256   DIV2   800     318.0    174.2    659.8   56.2   96 tied to 0
``fetch_rsp_error``   out  1     DIV2   800     316.2    175.4    661.6   82.0
``fetch_rsp_last``    out  1     DIV2   800     318.2    175.9    659.6   82.2
``fetch_rsp_ready``   in   1     DIV2   700     929.5    469.8    148.3   45.9
``fetch_rsp_tag``     out  8     DIV2   800     301.6    168.7    676.2   65.1
``fetch_rsp_valid``   out  1     DIV2   800     298.5    168.4    679.3   76.0
``hrst_n``            in   1     HCLK   1250    630.4    367.5    619.6   96.3
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================

In the shift mode every data pin takes the tester's budget of 2000 ps on
``SCLK``. ``scan_in`` used 551.9 ps and ``scan_out`` 482.2 ps at the slow
corner, and every data pin kept at least 6,986 ps of setup and 9.5 ps of hold
margin. ``scan_en`` and ``scan_mode`` are held at 1 there, and
``hrst_n`` reaches only logic that ``scan_mode`` holds, so none of them is
timed in that mode. ``rst_n`` is bounded as in the functional mode.

The sign-off command times the layout with OpenROAD, whose figures differ
from the router's timer. This comparison was not repeated on run
``signoff-03``. On the views of run ``route-07``, a spot check of ten ports in
the functional mode at the slow corner read this setup slack:

=====================  ===========  ==========
Port                   Sheet        OpenROAD
=====================  ===========  ==========
``axi_awvalid``        194.9 ps     215.2 ps
``axi_rdata[0]``       56.6 ps      53.7 ps
``axi_rvalid``         36.7 ps      29.3 ps
``div_sync``           40.7 ps      32.6 ps
``div_phase[0]``       139.7 ps     178.6 ps
``fetch_req_valid``    318.6 ps     343.0 ps
``fetch_rsp_ready``    260.4 ps     289.9 ps
``comp_valid``         895.5 ps     918.6 ps
``ahb_hsel``           616.1 ps     619.7 ps
``hrst_n``             605.9 ps     621.0 ps
=====================  ===========  ==========

On run ``signoff-03`` the tightest port of the sheet is ``div_sync``, with
7.7 ps of setup slack, followed by ``axi_rvalid`` (26.2 ps) and
``axi_wready`` (26.9 ps). On run ``route-07`` OpenROAD read ``div_sync``
8.1 ps tighter than the sheet, so its margin in OpenROAD may be gone. That
has not been measured on run ``signoff-03``.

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
clock tree. ``crossing_report.rpt`` in the hand-off folder comes from the
same script. The figures below were taken with ``make crossing-report`` on
the layout of run ``signoff-03``, rebuilt from the same scripts, and it met
every limit at both corners.

=============  ============  =========  ========  =========  ========  =========
Group          Timing        Endpoints  Setup SS  Hold SS    Setup FF  Hold FF
=============  ============  =========  ========  =========  ========  =========
``CLK>DIV2``   one period    2,114      259.3 ps  60.7 ps    475.2 ps  14.6 ps
``DIV2>CLK``   one period    1,135      66.0 ps   66.6 ps    431.8 ps  24.4 ps
``CLK>DIV4``   one period    78         364.2 ps  134.6 ps   588.1 ps  51.3 ps
``DIV4>CLK``   one period    1,205      143.0 ps  63.9 ps    464.8 ps  22.5 ps
``HCLK>CLK``   888 ps bound  698        105.9 ps  not timed  484.7 ps  not timed
``CLK>HCLK``   888 ps bound  36         481.7 ps  not timed  687.5 ps  not timed
=============  ============  =========  ========  =========  ========  =========

Setup and hold are the worst slack over the group's endpoints, and no
endpoint of any group fails. The tightest crossing is ``DIV2>CLK`` at the
slow corner, from a lane's ``lane_done`` to the room counter of its job
queue in the fetch issue. Hold is tightest at the fast corner, with 14.6 ps
on ``CLK>DIV2`` from the return buffer's hold register to a lane's data
buffer.

Skew at the crossing registers is taken from the clock latency at each
register's clock pin, midway between its early and late arrival so that the
5% derates cancel. The launch registers of a group are the registers of the
first clock in the fan-in of its endpoints, and the capture registers are
those endpoints. The skew is the largest latency difference between any
launch register and any capture register, and the limit is 80 ps at both
corners. The pair columns give capture less launch latency along the worst
setup and hold path of each endpoint, so a positive figure means that the
capturing clock arrives later.

=============  ======  =======  ========  ================  ========  ================
Group          Launch  Capture  Skew SS   Pairs SS          Skew FF   Pairs FF
=============  ======  =======  ========  ================  ========  ================
``CLK>DIV2``   591     2,114    32.1 ps   -26.0 to 15.4 ps  19.7 ps   -17.7 to 12.0 ps
``DIV2>CLK``   95      1,107    31.7 ps   -23.9 to 14.2 ps  19.7 ps   -18.2 to 8.9 ps
``CLK>DIV4``   275     78       11.9 ps   -11.3 to 6.2 ps   6.3 ps    -5.6 to 5.6 ps
``DIV4>CLK``   371     1,061    14.4 ps   -13.0 to 14.3 ps  12.8 ps   -11.2 to 8.4 ps
=============  ======  =======  ========  ================  ========  ================

The skew between ``CLK`` and ``DIV2`` is therefore at most 32.1 ps, and
between ``CLK`` and ``DIV4`` at most 14.4 ps, both at the slow corner. The
clock report gives the same skew figures, and skew inside each clock is at
most 41.6 ps (``CLK``, slow corner).

Timing exceptions
~~~~~~~~~~~~~~~~~

The functional constraints hold no multicycle path. These are all of their
exceptions, each with the reason written above it in the SDC:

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
multicycle path. On the layout of run ``signoff-03`` the report then gives
nine misses, among them ``HCLK>CLK`` at -482.1 ps, both ``rst_n`` exceptions
without a reason, the multicycle path that the SDC text does not show, and
``CLK>DIV2`` skew of 152.0 ps.

Known limits
------------

* The clock report of run ``signoff-03`` misses the 350 ps insertion limit
  of ``CLK`` at the slow corner, by 11.0 ps at its latest pin.
* The router of run ``signoff-03`` ended with no violations. Its sign-off
  verdict is not covered on this page.
* The SRAM macros have a typical timing view only, so every figure that
  involves a macro is an estimate.
* The slow and the fast SPEF hold the same parasitics.
* The kit has no layout for the SRAM macros, so ``rfc.gds`` holds them as
  empty cells. The GDS is copied from the flow and not checked here. DRC,
  LVS and the drop of the routed layout are not part of ``make handoff`` and
  are not reported on this page for run ``signoff-03``.
* The multicycle paths for the views were tried on two fetch ports of a
  wrapper of the ``route-07`` views only, not at a top.
