handoff-02: views of the closing layout
=======================================

``make handoff HANDOFF_LAYOUT=build/layout`` and ``make handoff-readback
HANDOFF_LAYOUT=build/layout`` ran on a clean clone of commit 0f9d75d, with a
copy of the layout of run ``signoff-04`` (commit be131a1) in
``build/layout``. The two commits differ only in the hand-off and read-back
scripts and the documents, so no layout stage ran again. The copy's
database, DEF, SPEF, GDS, netlist and clock and crossing reports were
compared byte for byte with those of run ``signoff-04`` and are equal.

``make handoff`` passed, and ``make handoff-readback`` failed on seven
checks of the views against the port sheet. Going by the times of the files
they wrote, the first took about 100 s and the second about 60 s. Neither
target prints its run time.

What was written
----------------

Every view of the integration notes was written and checked. The abstract
matches the DEF, the physical netlist holds every instance, and each Liberty
view matches the netlist's ports::

    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: 911598 instances in build/handoff/rfc_physical.v
    handoff: clk to axi_arvalid through the slow model: 468.2 ps
    handoff: build/handoff/rfc_slow.lib matches the netlist's 1064 ports with 433 setup, 408 hold and 996 clock-to-output arcs
    handoff: clk to axi_arvalid through the fast model: 276.1 ps
    handoff: 485 drivers without wires, each a tie cell or driving nothing

The port sheet timed 931 port bits in the functional mode and 930 in the
shift mode at each corner, and every port met its budget::

    port_sheet: 125 ports met their budgets at both corners, 27 listed without a timed path
    handoff: crossing_report.rpt has 0 rows that miss a limit
    handoff: clock_report.rpt has 0 rows that miss a limit

Both reports were clean, so the first call wrote every view, unlike run
``handoff-01``, where the clock report of run ``signoff-03`` stopped it once.

What was read back
------------------

=====================  ==========================================  ===========
View                   Read by                                     Result
=====================  ==========================================  ===========
``rfc.gds``            KLayout, outline and pin labels against     pass
                       ``rfc.lef``
``rfc.lef``            the router, in a 626 x 146 um top with      pass
                       the kit's technology LEF and cells
``rfc_slow.lib``,      OpenSTA and the router's timer, routed top  pass
``rfc_fast.lib``       at each corner, one corner a session
``rfc_slow.lib``,      OpenSTA, every pin in a wrapper against     fail
``rfc_fast.lib``       the port sheet within 10 ps
=====================  ==========================================  ===========

::

    readback_gds: bounding box 0.000 0.000 567.000 94.500 um
    readback_gds: 1066 of 1066 pins labeled
    readback_top: 24 of 24 pins reached on their own layer, 0 nets over the block
    readback_top: 52 nets routed, 0 without wires, 0 router violations
    readback_top: rfc placed at 28.80 25.92 in a 626 x 146 um die and routed on M2 to M7

The wrapper timed 882 pins of each view, with the design-wide derates of the
functional SDC on every cell and the multicycle paths of the integration
notes on the divided-clock pins. Of the 3,528 setup and hold checks at both
corners, 7 lie outside the 10 ps tolerance. Every fetch and compressor pin
agrees within 2.5 ps::

    readback_compare: slow output hold  median   -0.5 ps, largest   -41.0 ps (axi_wdata[117]), 3 of 474 outside
    readback_compare: slow output setup median   -0.5 ps, largest   -58.0 ps (axi_rready), 1 of 474 outside
    readback_compare: fast output hold  median   -0.3 ps, largest   -16.9 ps (axi_wdata[117]), 2 of 474 outside
    readback_compare: fast output setup median   -0.2 ps, largest   -16.8 ps (axi_rready), 1 of 474 outside
    readback_compare: 7 checks differ from the sheet by more than 10 ps
    handoff-readback: failed: compare

A positive difference means that the view reads more slack than the sheet.

=====================  ======  ======  ==========  ==========  ==========
Check                  Corner  Kind    Sheet       View        Difference
=====================  ======  ======  ==========  ==========  ==========
``axi_rready``         SS      setup   97.7 ps     39.7 ps     -58.0 ps
``axi_rready``         FF      setup   273.0 ps    256.2 ps    -16.8 ps
``axi_rready``         SS      hold    218.8 ps    243.9 ps    +25.1 ps
``axi_wdata[117]``     SS      hold    142.9 ps    101.9 ps    -41.0 ps
``axi_wdata[117]``     FF      hold    63.8 ps     46.9 ps     -16.9 ps
``axi_wstrb[10]``      SS      hold    144.2 ps    103.5 ps    -40.7 ps
``axi_wstrb[10]``      FF      hold    63.9 ps     47.5 ps     -16.4 ps
=====================  ======  ======  ==========  ==========  ==========

The ``axi_rready`` checks have the cause that run ``handoff-01`` traced. Its
buffer (``_152835_``) still hangs on the net of ``axi_bready``, and the view
bounds that net's load instead of taking the 10 fF of the constraints. The
setup difference grew from -13.0 ps on the layout of run ``signoff-03`` to
-58.0 ps here. The bound also gives the slow view's hold check 25.1 ps more
slack than flat timing, which is on the unsafe side, but the sheet leaves
218.8 ps of hold margin there. Giving ``axi_rready`` a buffer of its own on
the net of ``u_axi.ready_q`` would remove all three, and that is a change of
the layout.

``axi_wdata[117]`` and ``axi_wstrb[10]`` read about 41 ps (SS) and 16 ps (FF)
less hold slack through the view, and their setup agrees within 2.2 ps.
Both port nets also feed logic inside the block, but so do most of the 358
such output nets of this netlist, whose checks agree. The cause was not
traced in this run. The seven checks stay open, and ``make handoff-readback``
fails on them.

The routed top, for the record, differs from the sheet by a median of
-31.5 ps (setup) and +29.2 ps (hold) on its inputs at SS, because its
buffers and wires come on top of the view. That comparison is not judged.

Before and after
----------------

================================  ====================  ====================
Figure                            handoff-01            handoff-02
================================  ====================  ====================
Layout                            ``signoff-03``        ``signoff-04``
Die                               556.794 x 96.390 um   567.000 x 94.500 um
Instances, physical netlist       915,481               911,598
``clk`` to ``axi_arvalid``        477.7 / 289.6 ps      468.2 / 276.1 ps
(slow / fast view)
Drivers without parasitics        487                   485
Clock report rows that miss       1                     0
Checks outside 10 ps              2                     7
Largest difference                -13.0 ps              -58.0 ps
                                  (``axi_rready``)      (``axi_rready``)
Tightest port, setup              ``div_sync`` 7.7 ps   ``axi_rvalid`` 52.8 ps
================================  ====================  ====================

The figures of run ``handoff-01`` are those after its second read-back.

Not run or not checked
----------------------

* ``make handoff-checks`` and ``make handoff-readback-checks`` were not run,
  so the bad inputs were not tried on these scripts and this layout. Run
  ``handoff-01`` ran both with the same scripts.
* The top has no power grid, so the block's M9 supply pins were not
  connected or checked at the top. The top was not checked with DRC or LVS,
  and only 24 of the 1,064 signal pins were routed to.
* The shift mode has no Liberty view, so only the functional mode was read
  back.
* The GDS holds the SRAM macros as empty cells, so only its outline and pin
  labels were compared.
