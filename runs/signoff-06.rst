signoff-06: record run of release 1.1
=======================================

A clean clone of commit 592dfc6 built the
layout to GDS with ``make gds`` at 4 threads (9 minutes), ran
``signoff run signoff/rfc.toml --record -j 12`` (34 minutes) and then
``make own-checks``. This is ``make signoff SIGNOFF_ARGS=--record`` with 12
jobs for the command. Commit 592dfc6 differs from the layout of run
``signoff-05`` only in the copies of the register gates, which now drive at
most 32 registers. The record is committed as 9c46671::

    PASS  electrical   19 of 19 items passed, 1064 s
    PASS  slack        42 of 42 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DEF of this run is byte-identical to the layout that the clock and
integration chapters read (the build of the same commit in the project's
build folder), so their figures are this run's.

==================================  ================  ================
Figure                              signoff-04 (1.0)  signoff-06 (1.1)
==================================  ================  ================
Setup, worst (func, SS)             +58.1 ps          +24.1 ps
Setup, shift (SS)                   +816.6 ps         +771.9 ps
Hold, worst (FF)                    +6.2 ps           +5.9 ps
Drop VDD / VSS                      2.71% / 2.52%     0.96% / 1.15%
Power at the workload               128.67 mW         60.81 mW
Clock, registers, logic, macros     8.57, 18.05,      6.56, 5.20,
                                    2.92, 99.13 mW    2.46, 46.59 mW
Placed cells                        98,904            78,043
Cell area (sign-off)                14,048 um2        12,344 um2
Utilization (final report)          52%               49%
Mutants, control mutants            all caught        93.3%, 95.0%
Lines, branches covered             99.4%, 99.2%      99.4%, 99.2%
Router and DRC violations           0, 0              0, 0
==================================  ================  ================

The release 1.0 column of placed cells and utilization comes from a rebuild
of commit 249e0bf (run ``power-01``), whose final report and DEF it reads;
the other figures of that column are run ``signoff-04``'s. The drop fell with
the power, and the worst VSS point is now a trunk buffer
of ``CLK`` in the south row (8.05 mV). Setup lost 34 ps against release 1.0
because the enable paths of the gates are now timed against clocks that
arrive ahead of their registers, and because the layout moved. Every goal
passed: decode 30.86, compress 16, die area 53,582 um2 and ``power_mw``
60.81 against at most 80.

The own checks failed on one, the clock report, which finds the ``CLK``
insertion at 355.4 ps against its limit of 350 ps (the clocking chapter,
Known limits). That limit is the project's own. A row under a key of the
project's own, without a colon (``clock-report``), can stand in
``signoff/pending``, but only the key ``rfc:own:clock-report`` was tried, and
the command refused it, so the miss was listed in the README instead. The
other six own checks passed.
