signoff-07: record run of release 1.2
=====================================

A clean clone of commit b49d68a built the layout to GDS with ``make gds`` at 4 threads (about 18 minutes), ran ``signoff run signoff/rfc.toml --record -j 12``
(27 minutes) and then ``make own-checks``. This is
``make signoff SIGNOFF_ARGS=--record`` with 12 jobs for the command. The
record is committed with this file::

    PASS  crossings    10 of 10 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  slack        42 of 42 items passed, 666 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  clocks       19 of 19 items passed, 1344 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 7 pass

The DEF of this run is byte-identical to the layout that the clock,
integration and floorplan chapters read (the build of the same commit in the
project's build folder), so their figures are this run's.

Two earlier whole runs of the same tree failed. The run on commit fbe614b
failed the crossings check, because with ``scan_en`` free the shift mode
reaches the reset synchronizers from ``rst_n``, which had an entry for the
functional mode only (commit 9d329ce lists it for the shift mode too). It
also failed slack: three paths from data pins into ``u_axi.r_id_q`` missed
hold in the shift mode at the fast corner by up to 3.7 ps, which the flow's
post-route ECO had read as met. Commit b49d68a takes those pins' tester
minimum 10 ps early in the ECO, which added 478 hold buffers. The run on
9d329ce was stopped once the slack failure was known.

==================================  ================  ================
Figure                              signoff-06 (1.1)  signoff-07 (1.2)
==================================  ================  ================
Setup, worst (func, SS)             +24.1 ps          +84.0 ps
Hold, worst (FF)                    +5.9 ps           +6.6 ps
Timed endpoints, exceptions         74,877, 18        94,553, 17
Drop VDD / VSS                      0.96% / 1.15%     0.96% / 1.09%
Power at the workload               60.81 mW          64.41 mW
Clock, registers, logic, macros     6.56, 5.20,       10.11, 5.23,
                                    2.46, 46.59 mW    2.49, 46.59 mW
Cell area (sign-off)                12,344 um2        12,683 um2
Utilization (final report)          49%               50%
Mutants, control mutants            93.3%, 95.0%      100%, 95.0%
Lines, branches covered             99.4%, 99.2%      99.5%, 99.3%
Router and DRC violations           0, 0              0, 0
==================================  ================  ================

Setup gained 60 ps. The mean clock arrivals are 28 to 39 ps earlier than in
release 1.1, and the layout moved. The worst paths of the two runs were not
compared. The clock network
draws 3.55 mW more, for its 296 leaf buffers, 330 leaf pads and 511 more
gate copies. Every goal passed: decode 30.86, compress 16, die area
53,582 um2 and ``power_mw`` 64.41 against at most 80. ``timed_endpoints``
grew by the 18,143 ``scan_en`` endpoints of the shift mode (run
``shift-01``) and by the leaf drivers' clock pins.

The own checks all passed, the clock report with ``CLK`` at 328.6 ps against
350 ps at the slow corner, 21.4 ps inside the limit and 6.4 ps inside the
15 ps margin. ``signoff/pending`` is empty. The sign-off DRC leaves 72,970
markers in 17 rules that stock blocks also break unjudged. The macros have
typical-only views, so the macro paths, the drop and the power are
estimates.
