handoff-04: views of the gated layout
=====================================

``make handoff`` and ``make handoff-readback`` ran on the layout of release
1.1, built with the layout scripts of commit 4486543, which gate the clocks
of the wide registers and the macros. Run ``signoff-05`` records the same
layout. The hand-off and read-back scripts are those of run ``handoff-03``.
Both targets passed.

What was written
----------------

Every view of the integration notes was written and checked::

    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: 945471 instances in build/handoff/rfc_physical.v
    handoff: clk to axi_arvalid through the slow model: 459.9 ps
    handoff: build/handoff/rfc_slow.lib matches the netlist's 1064 ports with 433 setup, 408 hold and 996 clock-to-output arcs
    handoff: 511 drivers without wires, each a tie cell or driving nothing
    port_sheet: 125 ports met their budgets at both corners, 27 listed without a timed path

The copied clock report holds one row that misses a limit, the ``CLK``
insertion of 352.1 ps at the slow corner against 350 ps. The crossing
report has none.

Only one output is now fed from the net of another output. The three outputs
of run ``handoff-03`` (``axi_rready``, ``axi_wdata[117]`` and
``axi_wstrb[10]``) are no longer fed that way in this netlist, while
``axi_arsize[1]`` takes ``scan_out[8]`` through an inverter and its pin
buffer. The Liberty step found it and timed its arcs again::

    handoff: 1 outputs behind another output
    handoff:   axi_arsize[1] behind scan_out[8]
    handoff: 4 tables of the outputs ahead timed within 0.46 ps of the model writer
    handoff: arcs of the outputs behind timed again, largest change +52.4 ps

At FF the agreement is 0.41 ps and the largest change +19.7 ps.

What was read back
------------------

KLayout matched the GDS outline and all 1,066 pin labels to the abstract. The
router placed the abstract in a 626 x 146 um top, routed 52 nets to 24 pins
without a violation and left the block clear. Through the views, every check
agrees with the sheet within 10 ps::

    readback_compare: slow input  setup median   -0.2 ps, largest    -8.6 ps (fetch_req_tag[1]), 0 of 408 outside
    readback_compare: slow output hold  median   -0.4 ps, largest    -1.1 ps (fetch_rsp_valid), 0 of 474 outside
    readback_compare: slow output setup median   -0.4 ps, largest    -0.8 ps (ahb_hrdata[14]), 0 of 474 outside
    readback_compare: 3528 checks within 10 ps of the sheet

=================================  ======================  ======================
Figure                             handoff-03              handoff-04
=================================  ======================  ======================
Layout                             release 1.0             release 1.1
Instances in ``rfc_physical.v``    911,598                 945,471
Drivers without wires              485                     511
``clk`` to ``axi_arvalid``         468.2 / 276.1 ps        459.9 / 276.2 ps
(slow / fast view)
Outputs behind another output      3                       1
Largest change of their arcs (SS)  -65.0 ps                +52.4 ps
Ports meeting budgets              125                     125
Ports without a timed path         27                      27
Tightest setup port (SS)           ``axi_rvalid`` 52.8 ps  ``axi_rvalid`` 37.4 ps
Tightest hold port (FF)            ``comp_data`` 15.7 ps   ``comp_data`` 16.1 ps
Checks within 10 ps                3,528 of 3,528          3,528 of 3,528
Largest difference                 -2.5 ps                 -8.6 ps
                                   (``fetch_req_y[5]``)    (``fetch_req_tag[1]``)
Largest difference, outputs        -1.1 ps                 -1.1 ps
Clock report rows over a limit     0                       1
=================================  ======================  ======================

The routed top differs from the sheet as before (median -31.9 ps setup and
+29.7 ps hold on its inputs at SS), which is printed and not judged.

Not run or not checked
----------------------

* ``make handoff-checks`` and ``make handoff-readback-checks`` are not part
  of this record.
* The -8.6 ps on ``fetch_req_tag[1]`` setup at SS is within the bound but
  more than three times the largest difference of run ``handoff-03``. Its
  cause was not traced.
* The transition tables of ``axi_arsize[1]`` were not timed again, and its
  hold with less load on ``scan_out[8]`` was not measured.
* The routed top reaches 24 pins and has no power grid. It was not checked
  with DRC or LVS. The shift mode has no Liberty view.
* The sign-off command was not run for this record.

The layout of this run failed sign-off on the fanout limit (run
``signoff-05``), and run ``handoff-05`` replaces this record.
