release-1.6: release bars of release 1.6
========================================

A clean clone of commit b7821d2, the commit that holds the record of run
``signoff-13``, with the lock folder beside it, ran ``make signoff
SIGNOFF_ARGS=--release THREADS=5`` from 11:33 to 12:30 UTC. It built
synthesis and the layout to GDS, ran ``signoff/rfc.toml`` and
``signoff/rfc_1250.toml`` side by side with ``--release -j 5`` and then every
own check. It then ran ``make handoff``, ``make handoff-readback``, ``make
handoff-checks`` and ``make handoff-readback-checks``, which ended at 12:32
UTC.

The layout rebuilt byte for byte (DEF sha256 ``6e00bf37...``, as in run
``signoff-13``). Verdicts::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  bench        16 of 17 items passed, 423 s
            fail run/test=sync: BENCH FAIL 7420.707 ns test=sync: STATUS phase showed only the values 0101, ...
    ERROR coverage     1 of 2 items passed, 467 s
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed, 1462 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rfc_1250 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

    own-checks: all 9 pass

The release bars admit no open row, so the four rows of ``signoff/pending``
that the record run listed as open for the 1.25 GHz grade fail here. They
are the locked testbench's sync run at the 0.8 ns root period and the checks
that need it to pass (run ``grade-01``). Every other check of the grade
passed, its record and both of its goals among them. The 1.125 GHz grade is
signed off with nothing open.

Hand-off::

    handoff: no output behind another output
    handoff: every view written and checked, from build/final, for grades 1125 1250
    handoff-readback: views against the grade 1125 port sheet within 10 ps
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: views against the grade 1250 port sheet within 10 ps
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-checks: every check failed on its bad input
    handoff-readback-checks: every read-back failed on its bad input

Both port sheets show no port that misses its budget. The largest read-back
difference is 3.2 ps at each grade (``ahb_hwrite``, slow input setup). One
set of Liberty, LEF, netlists, SPEF and GDS serves both grades, beside each
grade's constraints, port sheet and crossing report. The small top that the
read-back routes to the abstract is compared with the sheets for the record
only, and 48 of its checks at each grade differ by more than 10 ps, because
its own wires to the pins are part of those paths. The port sheets are kept
in ``doc/data`` for the integration notes.

The sign-off figures equal those of run ``signoff-13`` (table there). The
release notes give release 1.6 against release 1.5. Hand over
``build/final`` with the views of this run.
