handoff-06: views of the release 1.2 layout
===========================================

Release 1.2 builds the clock levels below the trunk taps by script and times
``scan_en`` in the shift mode, and keeps the RTL of release 1.1. Its layout
was built from commit fbe614b in the main build folder, and its DEF is the
same, byte for byte, as the one that the record run ``signoff-07`` builds
from a clean clone. ``make handoff`` and ``make handoff-readback`` then ran
on it, with the hand-off and read-back scripts of run ``handoff-03``, which
are unchanged at that commit. Both targets passed. Judged from the times of
the files that they wrote, the two took about three minutes together.

What was written
----------------

Every view of the integration notes was written and checked::

    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: 936618 instances in build/handoff/rfc_physical.v
    handoff: clk to axi_arvalid through the slow model: 447.9 ps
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

    readback_compare: slow input  setup median   -0.1 ps, largest    -0.5 ps (comp_data[155]), 0 of 408 outside
    readback_compare: slow input  hold  median   -0.1 ps, largest    +0.8 ps (fetch_req_tag[5]), 0 of 408 outside
    readback_compare: slow output hold  median   -0.4 ps, largest    -1.1 ps (fetch_rsp_valid), 0 of 474 outside
    readback_compare: 3528 checks within 10 ps of the sheet

=================================  ======================  ======================
Figure                             handoff-05              handoff-06
=================================  ======================  ======================
Layout                             release 1.1,            release 1.2,
                                   ``signoff-06``          ``signoff-07``
Instances in ``rfc_physical.v``    945,962                 936,618
Drivers without wires              501                     500
``clk`` to ``axi_arvalid``         462.7 / 275.2 ps        447.9 / 272.7 ps
(slow / fast view)
Outputs behind another output      1                       1
Largest change of their arcs (SS)  +52.3 ps                +50.4 ps
Ports meeting budgets              125                     126
Ports without a timed path         27                      26
Tightest setup port (SS)           ``axi_rvalid`` 32.0 ps  ``axi_wready`` 98.0 ps
Tightest hold port (FF)            ``axi_rdata`` 6.9 ps    ``axi_rdata`` 12.3 ps
Checks within 10 ps                3,528 of 3,528          3,528 of 3,528
Largest difference                 -6.2 ps                 -1.1 ps
                                   (``fetch_req_tag[1]``)  (``fetch_rsp_valid``)
Largest difference, outputs        -1.1 ps                 -1.1 ps
``CLK`` insertion (SS)             355.4 ps                328.6 ps
Rows of the reports over a limit   1                       0
=================================  ======================  ======================

The clocks of release 1.2 arrive earlier (mean ``CLK`` arrival 296.2 ps at
SS, against 325.2 ps). The tightest setup port gained 66 ps, and the largest
read-back difference on an input fell from 6.2 ps to 0.8 ps. The cause of
either change was not traced. The routed top differs from the sheet as before (median
-31.9 ps setup and +29.8 ps hold on its inputs at SS), which is printed and
not judged.

Not run or not checked
----------------------

* The targets ran in the main build folder, not in a clean clone.
* ``make handoff-checks`` and ``make handoff-readback-checks`` were not run.
* The abstract's single pins were not compared with those of run
  ``handoff-05``. The extent of every port group along its edge is the same.
* The ``scan_en`` report was not made on this layout.
* The transition tables of ``axi_arsize[1]`` were not timed again, and its
  hold with less load on ``scan_out[8]`` was not measured.
* The routed top reaches 24 pins and has no power grid. It was not checked
  with DRC or LVS. The shift mode has no Liberty view.
* The sign-off command was not run for this record. Run ``signoff-07``
  runs it on the same layout.
