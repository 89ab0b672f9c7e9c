signoff-02: whole sign-off on the rebuilt layout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 436d8fe,
which rebuilt synthesis, the layout through GDS and every report from the
committed scripts (the layout scripts of commit dc76543), then ran the
sign-off command and the project's own scripts. Both modes were timed at the
slow, typical and fast corners. The run recorded its main figures in
``runs/signoff.csv``.

The verdict::

    SIGNOFF FAIL rfc (not signed off): 27 passed; failed: ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The one failure is the static drop at the workload's power::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.8346 % (at most 3), 40.8 mV at u_rbuf.g_quarter[3].u_rf.u_macro (434.936, 19.104)
            fail drop/VSS: 6.3687 % (at most 3), 44.6 mV at clock_macro_15 (407.16, 34.02)

The sign-off power is 128.5 mW, of which 99.1 mW is in the macros, and the
four return buffer register files draw 8.2 mW each from a strip about 45 um
wide at the south edge. Each bump was modelled as one 1.6 um point on one M9
strap, so up to 47 mA reached those macros along M9 straps 1.6 um wide
(0.4 ohm a square). The cell rows between the return buffer macros add a
long rail run: in the row at y = 34.02 um, VSS rises from 29.5 mV at the M9
strap at x = 417.8 um to 44.5 mV at the macro edge 12 um away. The placement
estimate of ``make place-report`` (9.1 mV) used a toggle rate of 0.1 with
clock drivers left out, 61 mW in all, and so missed this. The grid and the
feed points are changed in ``pdn-06``.

The project's own scripts all passed in the same run::

    scan-shift: 24 of 24 chains passed
    xcheck: PASS
    clock_report: every limit met at the slow corner
    clock_report: every limit met at the fast corner
    crossing_report: every group met at the slow corner
    crossing_report: every group met at the fast corner
    slvt_share: 2.3% SLVT, within the limit of 32%

Notes of the command that bound these results: the DRC deck ran on 112 of the
die's 560 windows, and 48,249 markers lie in 17 rules that stock blocks break
too. Equivalence is not a full proof for 825 of 54,742 compare points, which
rest on 20,000 random cycles. The macros' timing, power and drop figures are
estimates, because their views are typical only.

===============================  ============
Figure                           signoff-02
===============================  ============
Checks passed                    27
Checks failed                    1 (ir)
Setup slack, func, slow          +24.6 ps
Hold slack, func, fast           +6.5 ps
Setup slack, shift, slow         +787.3 ps
Router violations                0
DRC violations                   0
Power                            128.5 mW
Drop, VDD / VSS                  40.8 / 44.6 mV
Utilization                      51.9%
Cells after synthesis            83,785
Coverage, lines / branches       99.4 / 99.2%
Mutants caught                   100%
===============================  ============
