release-1.3: release bars on commit f4636a3
===========================================

A clean clone of commit f4636a3, which holds the record of run
``signoff-09``, ran ``make signoff SIGNOFF_ARGS=--release THREADS=12``
(78 minutes): synthesis and the release 1.2 layout to GDS, the patched copy,
its synthesis and the functional ECO to GDS, then
``signoff run signoff/rfc.toml --release -j 12`` with ``make own-checks`` on
the release 1.2 layout and ``signoff run signoff/rfc_eco.toml --release
-j 12`` with ``make eco-own-checks`` on the ECO layout. It then ran
``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
``make handoff-readback-checks`` on the ECO layout::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: all 7 pass
    PASS  frozen       5 of 5 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  clocks       19 of 19 items passed, 1661 s
    PASS  routing      6 of 6 items passed, 1922 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-own-checks: all 8 pass
    readback_gds: build/handoff/rfc.gds matches build/handoff/rfc.lef, outline and 1066 pin labels
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it
    handoff-checks: every check failed on its bad input
    handoff-readback-checks: every read-back failed on its bad input

Both DEFs are byte-identical to those of run ``signoff-09`` (sha256
``16b1b740...`` for release 1.2 and ``ef9f632a...`` for the ECO layout), and
the record checks compared every recorded figure of both configurations with
``runs/signoff.csv``. The Liberty views, the abstract, both netlists, both
SPEF files, the constraints and the port sheet of this run are
byte-identical to those that the same scripts wrote from the layouts of run
``signoff-09`` (run ``handoff-08``, old scripts). The GDS has the same length
and differs in 2,088 bytes, the first of them in the library's date record;
the others were not examined. The largest read-back difference is 4.2 ps (``fetch_req_tag[3]``,
slow setup).

The port sheet of this run has the fault of design review E8: its port
slacks count from a register picked on unextracted delays. The same clone,
moved to a later commit that reads the wires first and changes nothing else
of the hand-off, wrote the views again in run ``handoff-09``, with the
corrected sheet and byte-identical views.

Nothing failed. Not run here: ``make bench-lanes`` on the patched copy, and
the tests of run ``mutants-02``, which came after this commit. The sign-off
DRC leaves 74,609 markers on the ECO layout in the 17 rules that stock blocks
also break unjudged, and macro paths, drop and power rest on typical-only
macro views.
