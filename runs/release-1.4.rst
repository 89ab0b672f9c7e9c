release-1.4: release bars of release 1.4
========================================

A clean clone of commit 36f44a3, the commit that holds the record of run
``signoff-11``, with the lock folder beside it, ran
``make signoff SIGNOFF_ARGS=--release THREADS=12`` from 02:59 to 03:40 UTC,
then ``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
``make handoff-readback-checks``. A first attempt at 02:46 stopped in the
final stage when the disk filled (``ODB-0172``), and was started again from
a new clone once old build folders outside the checkout had been removed.

The layout rebuilt byte for byte (DEF sha256 ``96657f79...``, as in runs
``tree-03`` and ``signoff-11``). Verdicts::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: all 7 pass

Hand-off::

    handoff-readback: views against the port sheet within 10 ps
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it
    handoff-checks: every check failed on its bad input
    handoff-readback-checks: every read-back failed on its bad input

The largest read-back difference is 1.1 ps (``axi_rdata[82]``, slow input
setup). The GDS matches the abstract, its outline and 1,066 pin labels. The
small top that the read-back routes to the abstract is compared with the
sheet for the record only, and 96 of its checks differ by more than 10 ps
(up to 34.7 ps on ``ahb_hrdata[2]``), because its own wires to the pins are
part of those paths. The port sheet is identical, column for column, to that
of ``make handoff`` on the clone of run ``signoff-11``.

The sign-off figures equal those of run ``signoff-11`` (table there). Hand
over ``build/final`` with the views of this run.
