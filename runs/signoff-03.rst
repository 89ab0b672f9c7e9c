signoff-03: whole sign-off on the grid of pdn-06
================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 14bf034.
It rebuilt synthesis and the layout to GDS with the M9 grid of ``pdn-06``
(2.0 um straps every 6.25 um, each bump fed along its pad), ran the sign-off
command in both modes and the project's scripts, and recorded
``runs/signoff.csv``. The verdict::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ============  ============
Figure                           signoff-02    signoff-03
===============================  ============  ============
Checks failed                    ir            none
Setup slack, func, slow          +24.6 ps      +21.0 ps
Hold slack, fast                 +6.5 ps       +6.1 ps
Setup slack, shift, slow         +787.3 ps     +812.9 ps
Drop, VDD                        5.83%         2.70%
Drop, VSS                        6.37%         2.22%
Power                            128.5 mW      128.8 mW
Utilization                      51.9%         52.2%
Router and DRC violations        0, 0          0, 0
===============================  ============  ============

The project's scripts in the same run: scan shift 24 of 24 chains, the
four-state simulation passed, SLVT 3.0%. The clock report of this layout,
first made by ``make handoff`` on the same build, misses one limit::

    CLK            10278    319.4    334.9    361.0      350     41.6       80  miss

CLK insertion reaches 361.0 ps at the slow corner (338.5 ps in
``signoff-02``). The report was kept from that earlier call, so the script
step of ``make signoff`` did not make it again and returned success. The miss
stands in ``signoff/pending`` under ``clock_report``. Its cause is not yet
traced. The drop and macro figures rest on typical-only macro views and are
estimates.
