handoff-03: arcs of the outputs behind another output
=====================================================

``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
``make handoff-readback-checks`` ran on commit 249e0bf (release 1.0) with the
changes of this run, each at 4 threads. The build folder was a copy of one
from another checkout of the same commit. The content stamp of the flow
constraints is kept under the absolute path of the checkout, so the copy was
rebuilt from synthesis on (8 minutes with the views). The rebuilt DEF, SPEF
and netlists are equal byte for byte to those of the copy, and the port sheet
gives the figures of run ``handoff-02`` (``axi_rready`` 97.7 ps setup and
218.8 ps hold at SS). Before the fix, ``make handoff-readback`` failed on the
same seven checks as run ``handoff-02``.

Cause
-----

All seven checks belong to three outputs that are fed from the net of
another output. Flat timing puts the 10 fF of the constraints on that other
output, and its load reaches the output behind it through the shared net::

    u_axi.ready_q  -> port_buffer19180 -> axi_bready -> _152835_ (BUFx2) -> axi_rready
    u_axi.u_w.out_q[134] -> port_buffer19893 -> scan_out[5] -> _097070_ (INVx1) -> port_buffer19338 -> axi_wdata[117]
    u_axi.u_w.out_q[11]  -> port_buffer19886 -> scan_out[1] -> _096990_ (INVx1) -> port_buffer19450 -> axi_wstrb[10]

A Liberty arc depends on the load of its own pin only, so the model writer
picks a load for the output ahead. The load that it picked was found by
timing the layout flat at SS without derates and at zero clock slew, sweeping the
load of the output ahead until each table entry of the view was reproduced:

==================  =====  =========================  ==========================
Output              Arcs   Own load (fF)              Load ahead that matches
==================  =====  =========================  ==========================
``axi_wdata[117]``  early  0.96 to 23.0               0 to 1.0 fF
``axi_wdata[117]``  late   0.96 to 23.0               8.3 to 10.8 fF
``axi_rready``      early  0.2, 1.4, 2.9, 5.8, 11.5   0, 1.8, 4.6, 9.5, 19.5 fF
``axi_rready``      early  23.0, 46.1                 0 fF
``axi_rready``      late   0.2, 1.4, 2.9, 5.8, 11.5   4.2, 6.4, 9.6, 14.5, 25.0 fF
``axi_rready``      late   23.0, 46.1                 4.2 fF
==================  =====  =========================  ==========================

For ``axi_wdata[117]`` and ``axi_wstrb[10]`` the writer takes no load ahead
for early arcs and the 10 fF limit for late ones. Setup therefore agreed, and
hold read 41 ps (SS) and 17 ps (FF) less slack than the sheet. For
``axi_rready`` the load ahead grows with the swept load up to the limit and
then falls to nothing, so its table is not monotonic (624.6 ps at 11.52 fF,
570.7 ps at 23.04 fF). At 10 fF that gave -58.0 ps (SS) and -16.8 ps (FF) of
setup and +25.1 ps of hold at SS, which is optimistic.

The clock latency, the clock slew, the derates and the register of each path
agree between the view and the sheet. Every other output agrees within 1.1 ps.

Three settings of the writer session were tried and dropped:

=================================================  ===========================================
Setting                                            Result at SS
=================================================  ===========================================
``set_min_capacitance 10`` on the design           no change in the view
no ``set_max_capacitance``                         late arcs at the end of the table,
                                                   ``axi_rready`` setup -419.2 ps
10 fF on the three nets instead of the ports       ``axi_rready`` within 5 ps, but
                                                   ``axi_bready`` setup -19.2 ps and
                                                   ``axi_wdata[117]`` setup -19.0 ps
=================================================  ===========================================

Fix
---

The Liberty step (``flow/handoff.tcl``) now finds every output whose net
feeds the path to another output, from the fanout of the loads on each output
net. It times each clock-to-output table of those outputs again at the
writer's own slew and load axes, with every other output at the load of the
constraints and, as the writer does, without derates and without exceptions
to the pin. The new delays replace the writer's in the view. The transition
tables stay as written.

To check the method, the 12 tables of the outputs ahead (``axi_bready``,
``scan_out[1]`` and ``scan_out[5]``), which depend on no other pin, are timed
the same way and must agree with the writer within 1 ps::

    handoff: 3 outputs behind another output
    handoff:   axi_rready behind axi_bready
    handoff:   axi_wstrb[10] behind scan_out[1]
    handoff:   axi_wdata[117] behind scan_out[5]
    handoff: 12 tables of the outputs ahead timed within 0.48 ps of the model writer
    handoff: arcs of the outputs behind timed again, largest change -65.0 ps

At FF the agreement is 0.41 ps and the largest change -20.5 ps. This takes
about 5 s in each Liberty session. The writer's own view is kept as
``rfc_slow.writer.lib`` and ``rfc_fast.writer.lib``, and
``make handoff-readback-checks`` now also times the slow one against the
sheet and sees it fail::

    handoff-readback-checks: slow view as the model writer left it
    readback_compare: slow output hold  median   -0.5 ps, largest   -41.0 ps (axi_wdata[117]), 3 of 474 outside
    readback_compare: slow output setup median   -0.5 ps, largest   -58.0 ps (axi_rready), 1 of 474 outside
    readback_compare: 4 checks differ from the sheet by more than 10 ps

The integration notes now list the three outputs and the load that their arcs
assume on the output ahead.

Read-back
---------

``make handoff-readback`` passed::

    readback_compare: slow output hold  median   -0.5 ps, largest    -1.1 ps (axi_bready), 0 of 474 outside
    readback_compare: slow output setup median   -0.5 ps, largest    -0.9 ps (fetch_rsp_data[211]), 0 of 474 outside
    readback_compare: fast output hold  median   -0.3 ps, largest    -0.7 ps (axi_bready), 0 of 474 outside
    readback_compare: fast output setup median   -0.2 ps, largest    -0.5 ps (fetch_rsp_data[201]), 0 of 474 outside
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it

A positive difference means that the view reads more slack than the sheet.

=====================  ======  ======  ========  ===========  ===========  ===========  ===========
Check                  Corner  Kind    Sheet     View before  Difference   View after   Difference
=====================  ======  ======  ========  ===========  ===========  ===========  ===========
``axi_rready``         SS      setup   97.7 ps   39.7 ps      -58.0 ps     97.5 ps      -0.2 ps
``axi_rready``         FF      setup   273.0 ps  256.2 ps     -16.8 ps     273.0 ps     0.0 ps
``axi_rready``         SS      hold    218.8 ps  243.9 ps     +25.1 ps     219.0 ps     +0.2 ps
``axi_wdata[117]``     SS      hold    142.9 ps  101.9 ps     -41.0 ps     142.6 ps     -0.3 ps
``axi_wdata[117]``     FF      hold    63.8 ps   46.9 ps      -16.9 ps     63.4 ps      -0.4 ps
``axi_wstrb[10]``      SS      hold    144.2 ps  103.5 ps     -40.7 ps     144.1 ps     -0.1 ps
``axi_wstrb[10]``      FF      hold    63.9 ps   47.5 ps      -16.4 ps     63.7 ps      -0.2 ps
=====================  ======  ======  ========  ===========  ===========  ===========  ===========

================================  ====================  ====================
Figure                            handoff-02            handoff-03
================================  ====================  ====================
Checks outside 10 ps              7 of 3,528            0 of 3,528
Largest difference                -58.0 ps              -2.5 ps
                                  (``axi_rready``)      (``fetch_req_y[5]``
                                                        setup, SS)
Largest difference, outputs       -58.0 ps              -1.1 ps
                                                        (``axi_bready`` hold)
``clk`` to ``axi_arvalid``        468.2 / 276.1 ps      468.2 / 276.1 ps
(slow / fast view)
``make handoff-readback``         fails                 passes
================================  ====================  ====================

``make handoff-checks`` failed on every bad input, as before. The routed top
differs from the sheet as in run ``handoff-02`` (median -31.5 ps setup and
+29.2 ps hold on its inputs at SS), which is printed for the record and not
judged.

Not run or not checked
----------------------

* The transition tables of the three outputs were not timed again. The load
  ahead changes the slew at the input of their last buffer, and that was not
  measured.
* The views assume 10 fF on ``axi_bready``, ``scan_out[1]`` and
  ``scan_out[5]``. A top with less load there gets less hold slack on the
  outputs behind them than the views show, about 40 ps at SS on
  ``axi_wdata[117]`` with no load on ``scan_out[5]``.
* The routed top reaches 24 pins, none of them one of the three outputs, and
  has no power grid. It was not checked with DRC or LVS.
* The shift mode has no Liberty view, and sign-off was not run, since the
  layout did not change.
