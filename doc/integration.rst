Integration
===========

Kaduna-RFC is one flat ASAP7 block with no hierarchy below it. In each codec
core it stands between the codec pixel pipeline, which abuts its north edge,
and the memory fabric endpoint, which abuts its south edge. The AHB-Lite port
enters at the east end, and the root clock, the divider sync pulse and the
reset enter at the middle of the south edge. The block makes its own ``DIV2``
and ``DIV4`` clocks from ``clk`` with clock gates, so you give it one root
clock, one AHB clock and, for test, the scan clock.

Every figure on this page comes from the layout of run ``route-07`` unless a
table says otherwise. That layout has 96,525 cells (fill and taps left out)
and 18 SRAM macros on a die of 553.554 x 95.850 um. It was made from an RTL
with 16 scan chains, while the interface chapter fixes 24, so its views have
1,048 signal pins where the current RTL has 1,064. You must take the views of
the final database, which ``make handoff`` writes, and not those of run
``route-07``.

Hand-off views
--------------

``make handoff`` reads the final database in ``build/final`` and writes the
views below into ``build/handoff``. Set ``HANDOFF_LAYOUT`` to another folder
that holds ``rfc_final.odb``, ``.def``, ``.spef``, ``.gds`` and the clock and
crossing reports to take the views from there. On run ``route-07`` the target
took about a minute on four threads.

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
``clock_report.rpt``      insertion delay and skew at both corners
``crossing_report.rpt``   slack of the crossing groups at both corners
``rfc_pins.txt``          each port's edge, layers and extent
========================  ====================================================

Each view is checked after it is written, and the target fails on any fault:

* The abstract is read back beside the DEF. Its size, and the name, use,
  direction and every shape of each pin, must equal the DEF's. Each signal
  pin must reach the outline, and M1 to M9 must be blocked over the whole
  die.
* The physical netlist must hold as many instances as the DEF.
* Each Liberty view is read back by OpenSTA in a session of its own. Its pins
  must equal the ports of ``rfc.v`` in name and direction, every cell of
  ``rfc.v`` must have a Liberty view, and the view must hold setup, hold and
  clock-to-output arcs. An output is then timed through the view with a
  propagated clock, and the fast view must be faster than the slow one (on
  run ``route-07``, ``clk`` to ``axi_arvalid`` took 481.4 ps slow and
  283.7 ps fast).
* Each Liberty session reads the SPEF onto the layout and stops on a loaded
  net without parasitics. Only tie cells and pins that drive nothing may lack
  them (508 drivers on run ``route-07``).

``make handoff-checks`` gives each check a bad input and fails unless the
check fails: an abstract 500 um wide without ``fetch_req_valid``, a Liberty
view with that pin renamed, the slow view checked as the faster one, and a
port table with one setup slack of -5 ps. All four failed as they must on run
``route-07``.

Placing the block
-----------------

Place each copy in R0, with the north edge against the codec pixel pipeline
and the south edge against the memory fabric endpoint. Other orientations
have not been checked. The abstract blocks M1 to M9 over the whole die,
because the block routes its signals on M1 to M7 and its supply grid on M8
and M9. So you must route nothing across the block and place no cell on it.

Signal pins stand on M5 and M7 along the north and south edges and on M4 and
M6 along the east edge. The west edge has none. The table gives where each
group of ports leaves the block on run ``route-07``, measured along its edge
from the die origin. ``rfc_pins.txt`` has every port.

===========================================  =====  ============  =============
Ports                                        Edge   From (um)     To (um)
===========================================  =====  ============  =============
``comp_*``                                   north  34.860        123.564
``fetch_req_*``                              north  128.844       131.628
``div_phase``, ``fetch_rsp_*``               north  383.504       418.764
``axi_aw*``, ``axi_w*``, ``axi_b*``          south  2.192         106.896
``axi_ar*``, ``axi_r*``                      south  123.660       273.708
``div_sync``, ``scan_clk``, ``clk``,         south  276.012       277.548
``rst_n``, ``scan_mode``
``scan_en``                                  south  282.256       282.256
``scan_in``, ``scan_out``                    south  24.924        535.212
``ahb_*``, ``hclk``, ``hrst_n``              east   2.028         93.612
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
straps of its grid, 1.6 um wide and running the height of the core. Each net
has a strap every 12.5 um, and the straps of ``VDD`` and ``VSS`` are 6.25 um
apart (44 of each on run ``route-07``, the first ``VSS`` strap at x = 4.485 um
and the first ``VDD`` strap at x = 10.735 um).

The block's drop is computed with feed points that stand for your bumps:

* 16 um bumps, each net's bumps 50 um apart in two rows 25 um below and above
  the middle of the core,
* ``VDD`` and ``VSS`` alternating every 25 um along a row, and the two rows
  offset by 25 um, so that each net forms a checkerboard,
* the first ``VDD`` bump of the south row 12.5 um from the west end of the
  core.

Each bump feeds every strap of its net that it covers. The placement report
lists these points for the current outline in ``build/place/feed_points.toml``.
You must feed the straps at these points or more densely, because the block's
drop holds only for that supply.

Static drop is limited to 3% of the supply on each rail, which is 21 mV at
0.70 V. That limit is the block's share, counted from the bump to the
farthest cell. The drop from your supply to the bumps adds to it, so your own
budget must leave the block its 3%. The placement report of commit 3b71901
estimated 10.5 mV on ``VDD`` and 10.2 mV on ``VSS`` at 61.1 mW, before the
clock tree. The drop of a routed layout has not been measured yet. Run
``route-07`` estimated 32.2 mW in its cells at the slow corner with a toggle
rate of 0.1, and the specification takes 2 mW for each of the 18 macros,
which gives 68 mW in all.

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
``route-07``.

=========  ==============  ==============  ==============  ==============
Clock      Mean SS         Range SS        Mean FF         Range FF
=========  ==============  ==============  ==============  ==============
``CLK``    325.0 ps        307.6-339.9     211.6 ps        200.8-222.9
``DIV2``   330.7 ps        323.3-340.7     216.3 ps        210.7-223.0
``DIV4``   323.9 ps        318.9-326.4     212.1 ps        208.9-214.7
``HCLK``   194.8 ps        193.0-196.6     135.7 ps        134.2-137.0
=========  ==============  ==============  ==============  ==============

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

These exceptions were tried on a small wrapper of the slow view with a
virtual ``DIV2``. There ``fetch_req_valid``, arriving 1,052.1 ps after the
root edge as in the flat timing below, read -523.4 ps of slack without them
and 365.5 ps with them, and ``fetch_rsp_valid`` with an output budget of
800 ps read -464.7 ps and 424.2 ps. Flat timing of ``fetch_req_valid`` in
OpenROAD read 343.0 ps, so the view was 22.5 ps optimistic there. Note the
following when you time through the views:

* Propagate your clocks. The views count the block's clock tree into their
  arcs only then. With an ideal clock, OpenSTA 3.1.0 took the tree out of the
  clock-to-output arcs, and with both views in one session it took the slow
  tree out of the fast arcs, so that ``clk`` to ``axi_awvalid`` read -52.1 ps
  at the fast corner against 67.2 ps with the fast view alone.
* The views were written without the driving cell of the SDC, and they leave
  out exceptions given with ``-through`` or ``-to``, here the bounds on
  ``scan_out``.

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
what the block uses of the period, and the margin. What the block uses is the
period less the budget less the setup slack of the worst bit, so it holds the
path from the pin to the register or from the register to the pin, the
register's setup time, the clock uncertainty and the offset of the register's
clock from the mean arrival. Setup and hold give the worst slack over both
corners, against the budget and against a hold budget of 0 ps. A hold margin
tells how much earlier than the mean arrival your register may change the
input, or how much later the block's output may be sampled.

The sheet below comes from run ``route-07`` in the functional mode, timed by
the router's own timer on the extracted layout, one session for each corner
with propagated clocks and the 5% derates of the SDC. Every port meets its
budget. Times are in ps.

====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
Port                  Dir  Bits  Clock  Budget  Used SS  Used FF  Setup   Hold   Bits not timed
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================
``ahb_haddr``         in   12    HCLK   1250    555.2    330.7    694.8   116.4  2 not read
``ahb_hrdata``        out  32    HCLK   1250    543.8    304.6    706.2   148.3
``ahb_hready``        in   1     HCLK   1250    633.0    379.5    617.0   129.5
``ahb_hreadyout``     out  1     HCLK   1250    476.9    279.2    773.1   161.1
``ahb_hresp``         out  1     HCLK   1250    472.0    272.6    778.0   153.2
``ahb_hsel``          in   1     HCLK   1250    633.9    380.1    616.1   129.9
``ahb_hsize``         in   3     HCLK   1250    572.0    331.6    678.0   132.6
``ahb_htrans``        in   2     HCLK   1250    630.6    378.2    619.4   128.6  1 not read
``ahb_hwdata``        in   32    HCLK   1250    568.5    322.4    681.5   94.7   4 not read
``ahb_hwrite``        in   1     HCLK   1250    544.6    323.8    705.4   113.2
``ahb_irq``           out  1     HCLK   1250    502.4    290.9    747.6   174.7
``axi_araddr``        out  40    CLK    440     293.9    149.1    155.0   52.4
``axi_arburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_arcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_arid``          out  6     CLK    440     258.1    135.7    190.8   52.1
``axi_arlen``         out  8     CLK    440     284.3    145.7    164.6   51.8
``axi_arprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_arready``       in   1     CLK    400     442.4    249.4    46.5    36.4
``axi_arsize``        out  3     CLK    440     254.2    134.3    194.7   54.3
``axi_arvalid``       out  1     CLK    440     252.5    134.7    196.4   58.8
``axi_awaddr``        out  40    CLK    440     315.1    160.7    133.8   68.2
``axi_awburst``       out  2     none   440     -        -        -       -      1 tied to 0, 1 tied to 1
``axi_awcache``       out  4     none   440     -        -        -       -      2 tied to 0, 2 tied to 1
``axi_awid``          out  6     CLK    440     312.1    161.0    136.8   64.4
``axi_awlen``         out  8     CLK    440     258.0    139.3    190.9   54.2
``axi_awprot``        out  3     none   440     -        -        -       -      3 tied to 0
``axi_awready``       in   1     CLK    400     441.9    250.2    47.0    37.8
``axi_awsize``        out  3     CLK    440     248.2    135.2    200.7   67.1
``axi_awvalid``       out  1     CLK    440     254.0    139.7    194.9   72.2
``axi_bid``           in   6     CLK    400     400.5    210.8    88.4    66.2   5 not read
``axi_bready``        out  1     CLK    440     317.8    178.0    131.1   96.7
``axi_bresp``         in   2     CLK    400     366.5    195.9    122.4   52.0   1 not read
``axi_bvalid``        in   1     CLK    400     410.7    215.6    78.2    62.2
``axi_rdata``         in   128   CLK    400     456.5    238.7    32.4    32.2
``axi_rid``           in   6     CLK    400     407.0    214.4    81.9    52.7
``axi_rlast``         in   1     CLK    400     393.2    207.5    95.7    62.6
``axi_rready``        out  1     CLK    440     261.3    140.5    187.6   65.2
``axi_rresp``         in   2     CLK    400     449.9    236.8    39.0    75.1   1 not read
``axi_rvalid``        in   1     CLK    400     452.2    253.1    36.7    44.3
``axi_wdata``         out  128   CLK    440     272.4    143.1    176.5   58.9
``axi_wlast``         out  1     CLK    440     252.7    134.8    196.2   69.4
``axi_wready``        in   1     CLK    400     448.7    248.4    40.2    41.7
``axi_wstrb``         out  16    CLK    440     251.8    135.0    197.1   62.9
``axi_wvalid``        out  1     CLK    440     252.3    135.7    196.6   69.8
``comp_data``         in   160   DIV4   1800    355.7    217.2    1399.9  18.2
``comp_fb``           in   3     DIV4   1800    340.9    209.3    1414.7  21.3
``comp_plane``        in   1     DIV4   1800    367.1    222.1    1388.5  35.5
``comp_ready``        out  1     DIV4   1800    655.6    356.8    1100.0  105.0
``comp_sof``          in   1     DIV4   1800    359.2    218.8    1396.4  33.6
``comp_valid``        in   1     DIV4   1800    860.1    475.6    895.5   26.1
``div_phase``         out  2     CLK    440     309.2    182.1    139.7   86.0
``div_sync``          in   1     CLK    400     448.2    236.3    40.7    57.3
``fetch_req_fb``      in   3     DIV2   700     728.9    398.5    348.9   49.0
``fetch_req_height``  in   5     DIV2   700     402.7    227.8    675.1   41.5
``fetch_req_plane``   in   1     DIV2   700     682.2    410.9    395.6   64.7
``fetch_req_ready``   out  1     DIV2   800     439.7    248.7    538.1   137.6
``fetch_req_tag``     in   8     DIV2   700     405.3    226.7    672.5   42.3
``fetch_req_valid``   in   1     DIV2   700     759.2    413.9    318.6   100.5
``fetch_req_width``   in   5     DIV2   700     491.8    260.3    586.0   36.3
``fetch_req_x``       in   14    DIV2   700     427.8    228.8    650.0   27.7
``fetch_req_y``       in   14    DIV2   700     706.7    401.7    371.1   34.4
``fetch_rsp_data``    out  256   DIV2   800     343.9    183.4    633.9   56.3   96 tied to 0
``fetch_rsp_error``   out  1     DIV2   800     298.3    164.6    679.5   74.7
``fetch_rsp_last``    out  1     DIV2   800     320.6    175.0    657.2   82.5
``fetch_rsp_ready``   in   1     DIV2   700     817.4    435.7    260.4   40.2
``fetch_rsp_tag``     out  8     DIV2   800     275.3    154.3    702.5   62.2
``fetch_rsp_valid``   out  1     DIV2   800     329.2    179.7    648.6   84.7
``hrst_n``            in   1     HCLK   1250    644.1    375.1    605.9   95.9
====================  ===  ====  =====  ======  =======  =======  ======  =====  ========================

In the shift mode every data pin takes the tester's budget of 2000 ps on
``SCLK``. ``scan_in`` used 605.7 ps and ``scan_out`` 435.5 ps at the slow
corner, and every data pin kept at least 7,127 ps of setup and 20.7 ps of
hold margin. ``scan_en`` and ``scan_mode`` are held at 1 there, and
``hrst_n`` reaches only logic that ``scan_mode`` holds, so none of them is
timed in that mode. ``rst_n`` is bounded as in the functional mode.

The sign-off command times the layout with OpenROAD, whose figures differ
from the router's timer. A spot check of ten ports on the same views, in the
functional mode at the slow corner, read this setup slack:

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

The tightest ports are ``axi_rvalid`` and ``div_sync``, with about 30 ps in
OpenROAD.

Crossings and clock skew
------------------------

Paths between ``CLK`` and ``DIV2`` or ``DIV4`` are timed as synchronous, with
no synchronizer and no multicycle exception. Skew at the crossing registers
is the largest latency difference between a register that launches into the
other clock and one that captures from it. The limit is 80 ps at both
corners. Both tables come from ``scripts/clock_report.tcl`` and
``scripts/crossing_report.tcl`` on the extracted layout of run ``route-07``
(``clock_report.rpt`` and ``crossing_report.rpt`` in the hand-off folder).

===============  ========  ========  ==========  ==========
Group            Launch    Capture   Skew SS     Skew FF
===============  ========  ========  ==========  ==========
``CLK>DIV2``     587       1,850     17.7 ps     12.6 ps
``DIV2>CLK``     97        1,109     19.3 ps     13.6 ps
``CLK>DIV4``     275       78        6.8 ps      5.5 ps
``DIV4>CLK``     371       1,061     15.3 ps     11.4 ps
===============  ========  ========  ==========  ==========

Worst slack of each crossing group in the functional mode:

===============  ==========  ==========  ==========  ==========  ==========
Group            Endpoints   Setup SS    Hold SS     Setup FF    Hold FF
===============  ==========  ==========  ==========  ==========  ==========
``CLK>DIV2``     1,850       246.2 ps    68.4 ps     457.2 ps    21.2 ps
``DIV2>CLK``     1,137       70.6 ps     90.2 ps     443.9 ps    30.6 ps
``CLK>DIV4``     78          432.2 ps    69.8 ps     626.7 ps    24.7 ps
``DIV4>CLK``     1,205       101.9 ps    98.8 ps     444.5 ps    27.2 ps
===============  ==========  ==========  ==========  ==========  ==========

No crossing endpoint fails at either corner. Skew inside each clock is at
most 32.3 ps (``CLK``, slow corner), and ``HCLK`` meets ``CLK`` only in the
configuration crossing, through handshake synchronizers.

Known limits
------------

* The views of run ``route-07`` come from an older RTL with 16 scan chains.
  They show the method and the margins, and must be written again from the
  final database.
* The layout of run ``route-07`` is not signed off. Its router left 14,191
  markers, 13,957 of them on the supply, and extraction found two signal
  nets (``net16447`` and ``net16456``) that touch metal of another net. The
  final stage keeps their parasitics so that timing can be read, and sign-off
  routing fails on them.
* The SRAM macros have a typical timing view only, so every figure that
  involves a macro is an estimate.
* The slow and the fast SPEF hold the same parasitics.
* OpenROAD, reading ``rfc.v`` with the SPEF, finds no net for the 16
  ``scan_chain_N`` names of the SPEF, because the netlist joins each chain
  head to its ``scan_in`` port by an assignment. Those nets are then timed
  without wires. OpenSTA on its own annotated them.
* The GDS is copied from the flow and not checked here. DRC, LVS and the
  drop of the routed layout were not run on run ``route-07``.
* The multicycle paths for the views were tried on two fetch ports of a
  wrapper only, not at a top.
