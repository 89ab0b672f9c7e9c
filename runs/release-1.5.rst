release-1.5: release bars of release 1.5
========================================

A clean clone of commit c73a5a2, the commit that holds the record of run
``signoff-12``, with the lock folder beside it, ran
``make signoff SIGNOFF_ARGS=--release THREADS=12`` from 06:55 to 07:49 UTC,
then ``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
``make handoff-readback-checks``, which ended at 07:51 UTC.

The layout rebuilt byte for byte (DEF sha256 ``78373636...``, as in run
``signoff-12``). Verdicts::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: all 8 pass

Hand-off::

    handoff: no output behind another output
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it
    handoff-checks: every check failed on its bad input
    handoff-readback-checks: every read-back failed on its bad input

The largest read-back difference is 2.0 ps (``fetch_req_tag[2]``, fast input
setup). The GDS matches the abstract, its outline and 1,066 pin labels. The
small top that the read-back routes to the abstract is compared with the
sheet for the record only, and 48 of its checks differ by more than 10 ps (up
to 54.2 ps on ``div_phase[0]``), against 96 up to 34.7 ps in release 1.4,
because its own wires to the moved pins are part of those paths. The port
sheet is identical, column for column, to that of ``make handoff`` on a
build whose DEF is byte-identical, and it is kept as
``doc/data/port_sheet_release_1.5.csv`` for the integration notes.

The sign-off figures equal those of run ``signoff-12`` (table there). The
release notes give release 1.5 against release 1.4. Hand over
``build/final`` with the views of this run.
