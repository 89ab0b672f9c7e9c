release-1.2: release bars on commit 0893c63
===========================================

A clean clone of commit 0893c63, which holds the record of run
``signoff-07``, built the layout to GDS with ``make gds`` at 4 threads, ran
``signoff run signoff/rfc.toml --release -j 12``, then ``make own-checks``,
``make handoff`` and ``make handoff-readback``::

    PASS  slack        42 of 42 items passed, 633 s
    PASS  clocks       19 of 19 items passed, 1327 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: all 7 pass
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it

The DEF is byte-identical to that of run ``signoff-07``. The abstract LEF,
the netlists, both Liberty views, both SPEF files and the port sheet are
byte-identical to those of run ``handoff-06``, and the GDS differs from it
only in its dates, as in release 1.1. The record check compared every
recorded figure with ``runs/signoff.csv`` and passed all 21.

Nothing failed or was left out. The sign-off DRC leaves 72,970 markers in
17 rules that stock blocks also break unjudged, and the macro paths, the
drop and the power rest on typical-only macro views, as in run
``signoff-07``. ``make handoff-checks`` and ``make handoff-readback-checks``
were not part of this run.
