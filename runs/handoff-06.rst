handoff-06: views of the release 1.2 layout
===========================================

Release 1.2 builds the clock levels below the trunk taps by script and times
``scan_en`` in the shift mode, and keeps the RTL of release 1.1. Its final
layout was built from commit b49d68a in the main build folder, and its DEF is
the same, byte for byte, as the one that the record run ``signoff-07`` builds
from a clean clone. ``make handoff`` and ``make handoff-readback`` then ran
on it, with the hand-off and read-back scripts of run ``handoff-03``, which
are unchanged at that commit. Both targets passed. Judged from the times
of the views and reports that they wrote, the two took about a minute and a
half together.

This record was first made on an earlier build of release 1.2, from commit
fbe614b. Its post-route ECO read shift-mode hold from the data pins up to
6.5 ps better than sign-off did, so a whole sign-off run on it failed hold at
``u_axi.r_id_q``. Commit b49d68a takes the data pins' tester minimum 10 ps
early in that ECO, which added 478 hold buffers on paths from those pins. The
views were then written and read back again on the new layout, and every
figure below is from that second pass.

What was written
----------------

Every view of the integration notes was written and checked::

    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: 935919 instances in build/handoff/rfc_physical.v
    handoff: clk to axi_arvalid through the slow model: 447.8 ps
    handoff: build/handoff/rfc_slow.lib matches the netlist's 1064 ports with 433 setup, 408 hold and 996 clock-to-output arcs
    handoff: 500 drivers without wires, each a tie cell or driving nothing
    port_sheet: 126 ports met their budgets at both corners, 26 listed without a timed path

The copied clock and crossing reports hold no row that misses a limit. The
``CLK`` insertion at the slow corner is 328.6 ps against 350 ps, at the
clock pin of a header cache data macro.

``axi_arsize[1]`` is still the only output fed from the net of another
output (``scan_out[8]``), and its arcs were timed again::

    handoff: 4 tables of the outputs ahead timed within 0.46 ps of the model writer
    handoff: arcs of the outputs behind timed again, largest change +50.4 ps

At FF the agreement is 0.41 ps and the largest change +18.9 ps.

The shift constraints of release 1.2 time ``scan_en`` on ``SCLK`` with the
tester's budget, so the sheet now times it as a port of the shift mode,
where it used 2,106.9 ps at SS and kept 5,893.1 ps of setup at SS and
145.9 ps of hold at FF. That moves one port from the listed ones to the met
ones. In the functional mode it is still held at 0 and listed.

What was read back
------------------

KLayout matched the GDS outline and all 1,066 pin labels to the abstract. The
router placed the abstract in a 626 x 146 um top, routed 52 nets to 24 pins
without a violation and left the block clear. Through the views, every check
agrees with the sheet within 10 ps::

    readback_compare: slow input  setup median   -0.1 ps, largest    -4.2 ps (fetch_req_tag[3]), 0 of 408 outside
    readback_compare: slow input  hold  median   -0.1 ps, largest    +0.7 ps (ahb_hwdata[7]), 0 of 408 outside
    readback_compare: slow output hold  median   -0.4 ps, largest    -1.1 ps (fetch_rsp_valid), 0 of 474 outside
    readback_compare: 3528 checks within 10 ps of the sheet

=================================  ======================  ======================
Figure                             handoff-05              handoff-06
=================================  ======================  ======================
Layout                             release 1.1,            release 1.2,
                                   ``signoff-06``          ``signoff-07``
Instances in ``rfc_physical.v``    945,962                 935,919
Drivers without wires              501                     500
``clk`` to ``axi_arvalid``         462.7 / 275.2 ps        447.8 / 272.6 ps
(slow / fast view)
Outputs behind another output      1                       1
Largest change of their arcs (SS)  +52.3 ps                +50.4 ps
Ports meeting budgets              125                     126
Ports without a timed path         27                      26
Tightest setup port (SS)           ``axi_rvalid`` 32.0 ps  ``axi_arready`` 79.5 ps
Tightest hold port (FF)            ``axi_rdata`` 6.9 ps    ``comp_data`` 18.4 ps
Checks within 10 ps                3,528 of 3,528          3,528 of 3,528
Largest difference                 -6.2 ps                 -4.2 ps
                                   (``fetch_req_tag[1]``)  (``fetch_req_tag[3]``)
Largest difference, outputs        -1.1 ps                 -1.1 ps
``CLK`` insertion (SS)             355.4 ps                328.6 ps
Rows of the reports over a limit   1                       0
=================================  ======================  ======================

The clocks of release 1.2 arrive earlier (mean ``CLK`` arrival 296.3 ps at
SS, against 325.2 ps). The tightest setup port gained 47.5 ps, and the
largest read-back difference on an input fell from 6.2 ps to 4.2 ps. The
cause of either change was not traced. The routed top differs from the
sheet as before (median -32.2 ps setup and +29.8 ps hold on its inputs at
SS), which is printed and not judged.

Against the earlier build
-------------------------

The hold buffers moved the input figures most. One of them follows the pin
buffer of ``axi_arready``, which lost 51.5 ps of setup and became the
tightest port. Every AXI read input lost setup and gained hold in the same
way, and ``fetch_req_tag`` and ``fetch_req_x`` gained hold. The outputs, the
clock tree and the view checks of ``make handoff`` moved by at most 0.3 ps.
The worst crossing hold at FF rose from 22.0 ps to 27.0 ps.

==================================  ========================  =========================
Figure                              fbe614b                   b49d68a
==================================  ========================  =========================
Instances in ``rfc_physical.v``     936,618                   935,919
``clk`` to ``axi_arvalid``          447.9 / 272.7 ps          447.8 / 272.6 ps
Tightest setup port (SS)            ``axi_wready`` 98.0 ps    ``axi_arready`` 79.5 ps
``axi_arready`` setup (SS)          131.0 ps                  79.5 ps
Tightest hold port (FF)             ``axi_rdata`` 12.3 ps     ``comp_data`` 18.4 ps
``axi_rid`` hold, func / shift      12.5 / 17.4 ps            24.6 / 29.5 ps
``div_sync`` hold (FF)              22.1 ps                   36.6 ps
Largest read-back difference        -1.1 ps                   -4.2 ps
                                    (``fetch_rsp_valid``)     (``fetch_req_tag[3]``)
Worst crossing hold (FF)            22.0 ps, ``DIV2>CLK``     27.0 ps, ``CLK>DIV2``
==================================  ========================  =========================

Not run or not checked
----------------------

* The targets ran in the main build folder, not in a clean clone.
* ``make handoff-checks`` and ``make handoff-readback-checks`` were not run.
* The abstract's single pins were not compared with those of run
  ``handoff-05``. The extent of every port group along its edge is the same.
* The data pins that the 478 hold buffers sit behind were not counted.
* The ``scan_en`` report was not made on this layout.
* The transition tables of ``axi_arsize[1]`` were not timed again, and its
  hold with less load on ``scan_out[8]`` was not measured.
* The routed top reaches 24 pins and has no power grid. It was not checked
  with DRC or LVS. The shift mode has no Liberty view.
* The sign-off command was not run for this record. Run ``signoff-07``
  runs it on the same layout.
