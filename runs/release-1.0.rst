release-1.0: whole sign-off with the release bars
=================================================

Release 1.0 was built from a clean clone of commit 249e0bf, which holds the
scripts of run ``signoff-04`` and the figures that it recorded in
``runs/signoff.csv``. The clone ran these steps, which are the steps of
``make signoff`` with the sign-off command given 12 jobs instead of 4 to
save time::

    make build/final/rfc_final.gds
    signoff run signoff/rfc.toml --release -j 12
    make own-checks
    make handoff
    make handoff-readback

The flow ran at 4 threads, as in every earlier run, and rebuilt synthesis and
the layout to GDS in about 11 minutes. Its final report equals that of
``signoff-04`` (setup +40.7 ps on CLK at the slow corner, hold +7.0 ps on DIV2
at the fast one), and the ECO stage again changed nothing. The sign-off
command's verdict::

    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 21 of 21 items against the figures of ``signoff-04`` in
``runs/signoff.csv``.

Every own check passed::

    own-checks: all 7 pass

Hand-off
--------

``make handoff`` wrote and checked every view (abstract against the DEF,
567.000 x 94.500 um with 1,066 pins, and each Liberty against the netlist's
1,064 ports with 433 setup, 408 hold and 996 clock-to-output arcs). The port
sheet reads 125 ports within their budgets at both corners and 27 listed
without a timed path. The abstract, both Liberty views and the netlist are
the same bytes as those of run ``handoff-02``. The two GDS files have the same
size, and 2,094 bytes differ, starting in the library header, where the
write date stands. They were not compared further.

``make handoff-readback`` failed, as in ``handoff-02``, on 7 checks where the
views and the port sheet differ by more than 10 ps::

    readback_compare: 7 checks differ from the sheet by more than 10 ps
    handoff-readback: failed: compare

That miss is listed in the README and the integration notes. It is not a
sign-off check and does not stand in ``signoff/pending``, which holds the
misses of the sign-off command and of the own checks of ``make signoff``.

Not run in this release: ``make handoff-checks``, ``make handoff-readback-checks``
and ``make crossing-checks``, which show the checks failing on bad inputs and
were run on earlier layouts.
