handoff-05: views of the layout with 32-register gate copies
============================================================

The layout of run ``handoff-04`` failed sign-off on fanout, because the
register gate copies drove up to 40 registers against the limit of 32 (run
``signoff-05``). Commit 592dfc6 copies each gate down to 32 registers. The
layout was rebuilt from that commit in the main build folder, and its DEF
is the same, byte for byte, as the one that the clean-clone record run
``signoff-06`` builds. ``make handoff`` and ``make handoff-readback`` then ran
on it with the hand-off and read-back scripts of run ``handoff-03``. Both
targets passed.

What was written
----------------

Every view of the integration notes was written and checked::

    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: 945962 instances in build/handoff/rfc_physical.v
    handoff: clk to axi_arvalid through the slow model: 462.7 ps
    handoff: build/handoff/rfc_slow.lib matches the netlist's 1064 ports with 433 setup, 408 hold and 996 clock-to-output arcs
    handoff: 501 drivers without wires, each a tie cell or driving nothing
    port_sheet: 125 ports met their budgets at both corners, 27 listed without a timed path

The copied clock report holds one row that misses a limit, the ``CLK``
insertion of 355.4 ps at the slow corner against 350 ps. The crossing report
has none.

``axi_arsize[1]`` is still the only output fed from the net of another
output (``scan_out[8]``), and its arcs were timed again::

    handoff: 4 tables of the outputs ahead timed within 0.47 ps of the model writer
    handoff: arcs of the outputs behind timed again, largest change +52.3 ps

At FF the agreement is 0.41 ps and the largest change +19.6 ps.

What was read back
------------------

KLayout matched the GDS outline and all 1,066 pin labels to the abstract. The
router placed the abstract in a 626 x 146 um top, routed 52 nets to 24 pins
without a violation and left the block clear. Through the views, every check
agrees with the sheet within 10 ps::

    readback_compare: slow input  setup median   -0.2 ps, largest    -6.2 ps (fetch_req_tag[1]), 0 of 408 outside
    readback_compare: slow output hold  median   -0.4 ps, largest    -1.1 ps (fetch_rsp_valid), 0 of 474 outside
    readback_compare: slow output setup median   -0.4 ps, largest    -0.8 ps (ahb_hrdata[1]), 0 of 474 outside
    readback_compare: 3528 checks within 10 ps of the sheet

=================================  ======================  ======================
Figure                             handoff-04              handoff-05
=================================  ======================  ======================
Registers per gate copy            at most 40              at most 32
Instances in ``rfc_physical.v``    945,471                 945,962
Drivers without wires              511                     501
``clk`` to ``axi_arvalid``         459.9 / 276.2 ps        462.7 / 275.2 ps
(slow / fast view)
Outputs behind another output      1                       1
Largest change of their arcs (SS)  +52.4 ps                +52.3 ps
Ports meeting budgets              125                     125
Ports without a timed path         27                      27
Tightest setup port (SS)           ``axi_rvalid`` 37.4 ps  ``axi_rvalid`` 32.0 ps
Tightest hold port (FF)            ``comp_data`` 16.1 ps   ``axi_rdata`` 6.9 ps
Checks within 10 ps                3,528 of 3,528          3,528 of 3,528
Largest difference                 -8.6 ps                 -6.2 ps
                                   (``fetch_req_tag[1]``)  (``fetch_req_tag[1]``)
Largest difference, outputs        -1.1 ps                 -1.1 ps
``CLK`` insertion (SS)             352.1 ps                355.4 ps
=================================  ======================  ======================

The routed top differs from the sheet as before (median -31.7 ps setup and
+29.2 ps hold on its inputs at SS), which is printed and not judged.

Not run or not checked
----------------------

* The targets ran in the main build folder, not in a clean clone.
* ``make handoff-checks`` and ``make handoff-readback-checks`` were not run.
* The hold margin of ``axi_rdata`` at FF fell from 18.6 ps to 6.9 ps. It
  still meets the hold budget of 0 ps, and its cause was not traced.
* The transition tables of ``axi_arsize[1]`` were not timed again, and its
  hold with less load on ``scan_out[8]`` was not measured.
* The routed top reaches 24 pins and has no power grid. It was not checked
  with DRC or LVS. The shift mode has no Liberty view.
* The sign-off command was not run for this record.
