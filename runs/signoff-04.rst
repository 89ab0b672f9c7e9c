signoff-04: closing run on the 6:1 outline
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
be131a1. It rebuilt synthesis and the layout to GDS on the new outline (die
567.000 x 94.500 um), with the trunks in the south row, each clock padded to
its own latest tap and the post-route ECO stage, ran the sign-off command in
both modes and then every own check, and recorded ``runs/signoff.csv``
(committed as 249e0bf). The verdict::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 7 pass

A first call on the same clone with ``SIGNOFF_ARGS="--record --release"``
built the layout and then stopped at the sign-off command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record and the release are separate runs, and the figures below come
from the record run on the layout that the first call built.

Sign-off figures
----------------

===============================  ============  ============  =============
Figure                           signoff-03    signoff-04    Limit
===============================  ============  ============  =============
Checks failed                    none          none
Setup slack, func, slow          +21.0 ps      +58.1 ps      0
Hold slack, fast                 +6.1 ps       +6.2 ps       0
Setup slack, shift, slow         +812.9 ps     +816.6 ps     0
Drop, VDD                        2.70%         2.71% (19.0   3%
                                               mV)
Drop, VSS                        2.22%         2.52% (17.6   3%
                                               mV)
Power                            128.8 mW      128.7 mW
Die area                         53,669 um2    53,581.5 um2  54,000 um2
Utilization                      52.2%         52.3%
Router and DRC violations        0, 0          0, 0          0
Coverage, lines and branches     99.4%, 99.2%  99.4%, 99.2%  90%
===============================  ============  ============  =============

The worst drop on both rails is at the return buffer's register files, which
draw 8.2 mW each (``drop/VDD`` 19 mV at ``u_rbuf.g_quarter[2].u_rf.u_macro``,
``drop/VSS`` 17.6 mV at ``u_rbuf.g_quarter[1].u_rf.u_macro``). The sign-off
command notes that the macro paths and the drop rest on typical-only macro
views, that its DRC deck ran on 114 of the die's 570 windows, and that
70,399 markers lie in 17 rules that stock blocks also break and are not
judged. None of these was checked further.

Own checks
----------

``make own-checks`` deleted the clock, crossing and SLVT reports and made them
again on this layout. Every check passed: floorplan check, feed points
against the placed DEF, scan shift through all 24 chains, the four-state
simulation, the clock report, the crossing report and the SLVT share (3.6%).

=============================  ==================  ==================  =======
Clock report                   Slow                Fast                Limit
=============================  ==================  ==================  =======
CLK insertion, skew            332.9, 29.8 ps      219.7, 20.1 ps      350, 80
DIV2 insertion, skew           341.8, 23.2 ps      223.3, 13.5 ps      420, 80
DIV4 insertion, skew           304.3, 16.2 ps      200.0, 12.7 ps      420, 80
Crossing-register skew, worst  31.6 ps (CLK>DIV4)  22.3 ps (CLK>DIV4)  80
=============================  ==================  ==================  =======

The margin on the CLK insertion limit is 17.1 ps at the slow corner. The
flow's own final report on the extracted layout reads setup +40.7 ps (CLK) and
+46.4 ps (DIV2) at the slow corner and hold +7.0 ps (DIV2) at the fast one. The
ECO stage found no violation and no clock over its limit, and kept the routed
database as it was::

    eco: before, setup slow 40.7 fast 222.5 ps, hold slow 23.3 fast 7.0 ps, 0 slew, capacitance or fanout violations
    eco: no change, the routed database is kept as it is

The ECO stage was seen to change a layout once, on a trial layout of the new
outline with the per-clock padding but the old trunk placement, where it sized
up 11 leaf buffers of a CLK tree and routed 12 nets again in 65 s. That trial
measured the second trim round on estimated wires, a fault that was mended
before this run. Its repair of setup, hold and electrical violations has not
yet met a layout that needed it.

A miss fails the whole sign-off
-------------------------------

``make signoff`` fails when the sign-off command or any own check fails.
To see it, a copy of this layout had the branch buffer ``clock_trunk_clk_1_1``
swapped from BUFx24 to BUFx4 and 16 leaf buffers of the east CLK tap swapped to
BUFx2, and its folder held a clock report from an earlier, passing call.
``make own-checks FINAL_DIR=<copy> REPORT_LAYOUT=<copy>``, the step that
``make signoff`` runs after the sign-off command, deleted that report, made it
again and failed::

    CLK            10278    303.1    322.4    381.5      350     78.4       80  miss
    clock_report: 1 limits missed at the slow corner
    own-checks: clock-report FAIL
    own-checks: failed: clock-report

The first copy, with only the 16 leaf buffers swapped, reached 349.5 ps and
passed, which is correct for the limit of 350 ps.
