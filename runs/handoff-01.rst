handoff-01: views read back as integration uses them
=====================================================

``make handoff``, ``make handoff-checks``, ``make handoff-readback`` and
``make handoff-readback-checks`` ran on a copy of the routed layout of the
main build folder, with ``HANDOFF_LAYOUT`` pointing at it so that no layout
stage ran again. The GDS and the crossing report were made from that layout
with the commands of the flow. Every figure of the views equals run
``signoff-03`` (915,481 instances, ``clk`` to ``axi_arvalid`` in 477.7 ps
slow and 289.6 ps fast, ``div_sync`` with 7.7 ps of setup slack), so the
layout is taken to be that run's.

What was read
-------------

=====================  ==========================================  ===========
View                   Read by                                     Result
=====================  ==========================================  ===========
``rfc.gds``            KLayout, outline and pin labels against     pass
                       ``rfc.lef``
``rfc.lef``            the router, in a 616 x 148 um top with      pass
                       the kit's technology LEF and cells
``rfc_slow.lib``,      OpenSTA and the router's timer, routed top  pass
``rfc_fast.lib``       at each corner, one corner a session
``rfc_slow.lib``,      OpenSTA, every pin in a wrapper against     fail
``rfc_fast.lib``       the port sheet within 10 ps
``port_sheet.txt``     ``scripts/port_sheet.py``, both modes and   pass
                       corners against the budgets
=====================  ==========================================  ===========

The GDS has one top cell ``rfc`` whose box is exactly the abstract's
556.794 x 96.390 um, and each of the 1,066 pins of the abstract has its
label on its own layer inside its shape, over a pin shape::

    readback_gds: bounding box 0.000 0.000 556.794 96.390 um
    readback_gds: 1066 of 1066 pins labeled

The top places ``rfc`` at (28.80, 25.92) um, a multiple of every track pitch
and of the row height, and drives or loads two inputs and two outputs of
every edge and layer group (24 pins on M4 to M7, east, north and south) with
``BUFx2_ASAP7_75t_R``. It also routes ``clk`` and ``hclk`` from ports and
ties ``scan_mode`` and ``scan_en`` low. Global and detailed routing on M2 to
M7 finished with no violation, each pin reached on its own layer, and no
wire over the block::

    readback_top: 24 of 24 pins reached on their own layer, 0 nets over the block
    readback_top: 52 nets routed, 0 without wires, 0 router violations

The top was then extracted with the kit's rules and timed with each view. All
24 pins had setup and hold paths through the view at both corners.

Views against the port sheet
----------------------------

Each view was wrapped with a port for every pin. Its inputs got the arrival
that the sheet found at the pin and its outputs the delay that leaves the
sheet's required time there, with the multicycle paths of the integration
notes on the divided-clock ports. Slack through the view was compared with
the sheet's at the same corner, after the clock uncertainty that the wrapper
leaves out was added back on the inputs. The tolerance is 10 ps, which is
about 1% of the ``CLK`` period. The result (``make handoff-readback``)::

    readback_compare: slow input  setup median   -2.9 ps, largest  -35.9 ps (fetch_req_width[0]), 8 of 408 outside
    readback_compare: slow output setup median  +25.2 ps, largest -200.9 ps (axi_rready), 474 of 474 outside
    readback_compare: slow output hold  median  +23.1 ps, largest  +35.9 ps (fetch_req_ready), 474 of 474 outside
    readback_compare: 1918 checks differ from the sheet by more than 10 ps

================  =========  ==========  ==========  ==========
Pins              Check      Median SS   Median FF   Outside
================  =========  ==========  ==========  ==========
inputs (408)      setup      -2.9 ps     -1.5 ps     8 SS, 3 FF
inputs (408)      hold       +2.7 ps     +1.4 ps     8 SS, 3 FF
outputs (474)     setup      +25.2 ps    +14.8 ps    all
outputs (474)     hold       +23.1 ps    +13.9 ps    all
================  =========  ==========  ==========  ==========

A positive difference means the view reads more slack than the sheet. The
setup and hold arcs into the block agree with the sheet within 3 ps at the
median. The clock-to-output arcs read about 5% more slack than flat timing at
both checks, which is what the 5% derates of the constraints give on a
clock-to-output delay of about 500 ps (SS) and 300 ps (FF). The views thus
look optimistic on both setup and hold of every output. A top that times the
block through them must keep about 25 ps (SS) and 15 ps (FF) of its own
margin on each output of the block until this is resolved.

Two further faults stand out:

* The views hold a second ``clk`` arc to ``axi_rready``, 767 ps at the
  smallest load in the slow view against 497 ps for the first. Flat timing
  finds only one start register (``u_axi.ready_q``), so the view reads
  -56.4 ps of setup slack where the sheet has 144.5 ps.
* Seven fetch inputs (``fetch_req_width[0,1,4]``, ``fetch_req_tag[2,4]``,
  ``fetch_req_y[11,12]``) read setup up to 35.9 ps worse and hold up to
  28.9 ps better at SS than the sheet, the signature of a capture clock
  later in the view than in flat timing.

The first read-back did not trace the cause of the three. The second
read-back below found and fixed them.

The routed top differs more from the sheet, since its buffers and wires come
on top of the view (median -30.9 ps setup and +28.6 ps hold on its inputs at
SS). That comparison is printed for the record and is not judged.

Second read-back
----------------

The three faults were traced on the same layout by timing single paths flat
in the router's timer and through the views in OpenSTA, and by writing views
of a small netlist of kit cells with and without derates.

**Outputs about 5% optimistic.** The views leave the derates out of their
clock-to-output arcs and keep them in their setup and hold arcs. Flat,
``clk`` to ``axi_arvalid`` arrives at 542.5 ps (setup) and 451.2 ps (hold)
at SS. Through the slow view it arrived at 517.3 ps and 474.6 ps, which is
542.5 / 1.05 and 451.2 / 0.95 within 0.6 ps. Into the block,
``fetch_req_valid`` read 351.3 ps flat and 351.3 ps through the view once
its driver was counted once (below). The writer gave the same
clock-to-output tables with and without ``set_timing_derate``, also when the
derates named the cells, the instances, the nets or ``-data`` and
``-clock``, so it can't be made to carry them. The integration notes now
ask the top to derate the views' cell delays by 0.95 and 1.05, as its own
cells, and the read-back does so in the wrapper and in the routed top. It
takes the factors from the design-wide derates of ``rfc_func.sdc`` and stops
if that file has none.

**The second arc of axi_rready.** The two arcs from ``clk`` of every output
are the early and the late one (the view holds its early times in the groups
with an ``sdf_cond``). ``axi_rready`` has no second path. Its buffer hangs on
the net of ``axi_bready`` (``rebuffer4117/Y`` drives the ``axi_bready`` pin and
``_152835_``, which drives ``axi_rready``), and the writer times it with the
largest load that the view allows on that net, 92.16 fF without a limit.
Flat, with 92.16 fF on ``axi_bready`` and no derates, ``axi_rready`` arrives
at 809.4 ps, against 592.5 ps with the 10 fF of the constraints::

    bready 10.00: (CLK ^) r 557.77:592.45 f 540.23:574.49
    bready 92.16: (CLK ^) r 774.77:809.44 f 713.42:747.61

Only a limit of the whole design reaches the writer (one on the port alone
was ignored), so the view constraints now add
``set_max_capacitance 10 [current_design]``, with the load taken from
``set_load`` in ``rfc_func.sdc``. Every output of both views now has
``max_capacitance : 10``. The same limit also moved the setup and hold arcs
of ``axi_arready``, ``axi_awready`` and ``axi_wready`` by up to 5.1 ps and
the ``clk`` minimum period from 888.9 to 856.3 ps, because 357 output nets
also feed logic inside the block. The view still bounds that load rather
than taking 10 fF, so ``axi_rready`` reads as flat timing does with about
14 fF (SS) and 20 fF (FF) on ``axi_bready`` for setup, and about 6 fF at FF
for hold.

**Seven fetch inputs.** The wrapper drove every input with
``BUFx2_ASAP7_75t_R`` on top of the sheet's arrival at the pin, which already
holds that driver's delay. The seven inputs carry 4.1 to 10.9 fF of wire
before their first buffer, where the others carry under 1 fF, so the second
driver cost them 12.5 to 35.9 ps of setup::

    1111.2 1111.2 ^ input external delay
      36.7 1147.9 ^ fetch_req_width[0] (in)

The port sheet now gives the slew at each input pin (87.3 ps there, against
a median of 12.8 ps), and the wrapper places the sheet's arrival and slew at
each input without a driver. The clock pins keep the driver of the
constraints.

The figures below come from ``make handoff-readback
HANDOFF_LAYOUT=build/layout``, before and after the fixes. A positive
difference means the view reads more slack than the sheet.

=================  ======  ===================  ===================  ==============
Pins               Check   Median SS / FF       Largest SS           Outside
                           before, after        before, after        before, after
=================  ======  ===================  ===================  ==============
inputs (408)       setup   -2.9 / -1.5,         -35.9, -3.4          11, 0
                           -0.2 / 0.0
inputs (408)       hold    +2.7 / +1.4,         +28.9, +1.3          11, 0
                           -0.1 / 0.0
outputs (474)      setup   +25.2 / +14.8,       -200.9, -13.0        948, 2
                           -0.5 / -0.2
outputs (474)      hold    +23.1 / +13.9,       +35.9, -0.8          948, 0
                           -0.4 / -0.3
=================  ======  ===================  ===================  ==============

================================  ===========  ===========  ==========
Check at SS                       Sheet        View before  View after
================================  ===========  ===========  ==========
``axi_arvalid`` setup             229.3 ps     254.5 ps     228.7 ps
``axi_rready`` setup              144.5 ps     -56.4 ps     131.5 ps
``fetch_req_width[0]`` setup      708.2 ps     672.3 ps     704.8 ps
``fetch_req_width[0]`` hold       171.2 ps     200.1 ps     171.9 ps
================================  ===========  ===========  ==========

The sheet's input figures include the clock uncertainty that the wrapper
leaves out. The target still fails, on two checks::

    readback_compare: slow output setup median   -0.5 ps, largest   -13.0 ps (axi_rready), 1 of 474 outside
    readback_compare: fast output setup median   -0.2 ps, largest   -10.6 ps (axi_rready), 1 of 474 outside
    readback_compare: 2 checks differ from the sheet by more than 10 ps

Both are ``axi_rready`` setup, and both err on the safe side. They stay as
misses, because the view cannot give that output the load of another pin.
Giving ``axi_rready`` a buffer of its own on the net of ``ready_q`` would
remove them, and that is a change of the layout. The routed top, for the
record, differs from the sheet by a median of -30.9 ps (setup) and +28.6 ps
(hold) on its inputs at SS, as before, because its buffers and wires come on
top of the view.

``make handoff-checks`` also failed on view constraints from an SDC without
an output load, and ``make handoff-readback-checks`` on the slow view timed
without derates (948 checks outside 10 ps, output setup median +25.2 ps).
Every other bad input failed as before. The sheet, the abstract, the GDS and
the router top gave the same figures as the first read-back.

Port sheet
----------

The sheet now gives the first or last register of the worst bit of each
port, setup and hold at both corners, and the ``div_phase`` edges of the
fetch and compressor ports, and lists clock pins and ports without a budget
with their reason. 125 ports met their budgets in both modes at both
corners, and 27 were listed without a timed path (tied, unread, held by
case analysis, clock pins, or bound instead of budgeted).

Bad inputs
----------

``make handoff-checks`` and ``make handoff-readback-checks`` failed on every
bad input, as they must:

=====================================================  ==============================================
Bad input                                              Failure
=====================================================  ==============================================
port table with ``fetch_req_valid`` timed on ``CLK``   timed on CLK, the interface gives DIV2
port table with one setup slack of -5 ps               1 ports miss
abstract 500 um wide with ``ahb_hsel`` renamed,        3 faults: bounding box, no label for
against the GDS                                        ``ahb_hselect``, label ``ahb_hsel`` names no pin
abstract with ``ahb_hsel`` moved under the blockage    GRT-0116, 0 tracks across the block
in the middle of the die, in the top
fast view against the slow sheet                       1,668 checks outside 10 ps
=====================================================  ==============================================

Not checked
-----------

* The top has no power grid, so the block's M9 supply pins were not
  connected or checked at the top.
* The top was not checked with DRC or LVS, and only 24 of the 1,064 signal
  pins were routed to. The west edge has no pins.
* The shift mode has no Liberty view, so only the functional mode was read
  back.
* The GDS holds the SRAM macros as empty cells, so only its outline and pin
  labels were compared.
* KLayout exits with 0 when a script ends on ``sys.exit`` with a message, so
  the read-back script prints its reason and exits with 1.
