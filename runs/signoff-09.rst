signoff-09: record run of release 1.3
=====================================

A clean clone of commit 429c575 ran ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` (84 minutes): synthesis and the release 1.2 layout to GDS, the
patched copy, its synthesis and the functional ECO to GDS, then
``signoff run signoff/rfc.toml --record -j 12`` and ``make own-checks`` on
the release 1.2 layout, and ``signoff run signoff/rfc_eco.toml --record
-j 12`` and ``make eco-own-checks`` on the ECO layout. This run renews the
record of run ``signoff-08`` with the bench patch that marks the row padding
(design review, E7)::

    PASS  frozen       5 of 5 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  slack        42 of 42 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  clocks       19 of 19 items passed, 1659 s
    PASS  routing      6 of 6 items passed, 2109 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-own-checks: all 8 pass

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 7 pass

The figures that the run wrote to ``runs/signoff.csv`` equal those of run
``signoff-08`` in both configurations, so the file did not change. The
release 1.2 DEF (sha256 ``16b1b740...``) is byte-identical to a clean build
of commit 0893c63, and the ECO DEF (sha256 ``ef9f632a...``) to the one of
runs ``eco-01``, ``signoff-08`` and ``handoff-07``. Only the bench patch
changed since run ``signoff-08``, and the gate-level check now passes all 12
runs on both netlists from every start.

=================================  ================  ================
Figure                             signoff-07 (1.2)  signoff-09 (ECO)
=================================  ================  ================
Setup, worst (func, SS)            +84.0 ps          +38.2 ps
Setup, worst (shift, SS)           +774.7 ps         +774.8 ps
Hold, worst (FF)                   +6.6 ps           +5.8 ps
Timed endpoints, exceptions        94,553, 17        95,022, 17
Crossings found                    3,075             3,098
Drop, worst rail                   1.09%             1.09%
Power at the workload              64.41 mW          64.47 mW
Clock network power                10.11 mW          10.13 mW
Cell area (sign-off)               12,683 um2        12,795 um2
Cells after synthesis              62,727            63,114
Placed cells                       80,112            80,898
Cells added, removed, moved        -                 1,184, 398, 0
Nets rerouted                      -                 2,913
Mutants, control mutants           100%, 95.0%       100%, 95.0%
Lines, branches covered            99.5%, 99.3%      99.6%, 99.6%
Gate-level runs                    24 of 24          24 of 24
=================================  ================  ================

The one mutant that survives in both configurations is bit 25 of
``CNT_MISSES`` stuck at 0, as in run ``signoff-07``. The sign-off DRC leaves
74,609 markers in the 17 rules that stock blocks also break unjudged, against
72,970 on the release 1.2 layout. Nothing failed. The release bars are run
on the commit that holds this record (record ``release-1.3``).
