release-1.1: release run of commit 9c46671
============================================

Release 1.1 is commit 9c46671, which holds the record of run ``signoff-06``.
A clean clone of it ran, in this order:

==========================================================  ========  ============
Step                                                        Time      Result
==========================================================  ========  ============
``make gds`` at 4 threads                                   6 min     GDS written
``signoff run signoff/rfc.toml --release -j 12``            30 min    SIGNOFF PASS
``make own-checks``                                         1 min     6 of 7 pass
``make handoff``                                            1 min     every view
``make handoff-readback``                                   1 min     pass
==========================================================  ========  ============

This is ``make signoff`` with the release bars and 12 jobs for the sign-off
command, followed by the hand-off targets. The verdict::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
of run ``signoff-06`` and found all 21 within 2%. The final DEF is
byte-identical to that of run ``signoff-06``, so the figures of that run, the
clock and crossing reports and the port sheet hold for the release. Every
check of the sign-off command passed, among them slack in both modes at
every corner, electrical, clocks, the drop, mutants, coverage, the gate
simulations, equivalence and the goals (``power_mw`` 60.81 against 80).

The own checks failed on one, the clock report::

    clock_report: 1 limits missed at the slow corner
    clock_report: every limit met at the fast corner
    own-checks: failed: clock-report

It is the ``CLK`` insertion of 355.4 ps against 350 ps, a listed miss (the
clocking chapter, Known limits, and the README). The other six passed: the
floorplan and feed points, the scan shift of 24 of 24 chains with every gate
open, the four-state run with its gate enable check, the crossing report and
the SLVT share (4.1%).

``make handoff`` wrote and checked every view, and noted the clock report's
miss in the copy that it hands over::

    handoff: crossing_report.rpt has 0 rows that miss a limit
    handoff: clock_report.rpt has 1 rows that miss a limit
    handoff: every view written and checked, from build/final
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it

The abstract, both Liberty views, the netlist, the slow SPEF and the port
sheet are byte-identical to those of run ``handoff-05``. The GDS differs in
2,070 bytes from its header on, as in release 1.0, where the library and
structure dates stand.

Not run in the release: the bad-input checks of the crossing report and the
hand-off views, which ran on earlier layouts, and ``make enable-report``,
whose figures come from the same layout in the build of run ``signoff-06``.
