handoff-08: port sheet read with the wires first
================================================

The port sheet of the ECO layout (run ``handoff-07``) moved every ``CLK``
port of the AXI interface by 11 to 15 ps against release 1.2, inputs worse
and outputs better. The cause is the order in which the port sheet script and
the hand-off's Liberty step read their inputs: the mode constraints came
before the wires. The constraints pick the register that each clock's port
budgets count from, the one nearest the mean clock arrival, as they are
read, so the sheet picked it on unextracted delays (design review, E8).

Both layouts of record run ``signoff-09`` were timed again outside the flow
with ``axi_arready`` as the probe, once with the constraints read first and
once after the wires. On the ECO layout the register picked first was
``u_issue.g_column[1].column_q[102]``, whose late arrival at SS is 337.5 ps.
On the wires it is ``u_axi.u_w.spare_q[131]``, at 320.7 ps. The port's own
path is the same in both layouts::

    release 1.2, constraints first   input external delay at 722.86 ps   slack  79.50 ps
    release 1.2, wires first         input external delay at 722.05 ps   slack  80.30 ps
    ECO layout, constraints first    input external delay at 737.49 ps   slack  64.95 ps
    ECO layout, wires first          input external delay at 720.70 ps   slack  81.73 ps

``scripts/port_sheet.tcl``, the Liberty step of ``flow/handoff.tcl`` and
``scripts/scan_enable_paths.tcl`` now read the wires, then the constraints,
then the wires again, because the constraints' output loads are timed
wrongly until the wires are read again. The clock, crossing and enable
reports do not time ports and were left as they are. The layout's own
stages were not changed.

In the clone of record run ``signoff-09`` (commit 429c575), with its layouts,
``make handoff`` was run with the old scripts and with the new ones, on both
layouts (``HANDOFF_LAYOUT=build/final`` for release 1.2). Both Liberty views,
the abstract and the netlists are byte-identical between the old and the new
scripts, so write_timing_model does not depend on the picked register. The
sheets changed at most as follows (worst bit of the sheet, ps):

=========================  ===========  ===========  ===========  ===========
Slack                      1.2 before   1.2 after    ECO before   ECO after
=========================  ===========  ===========  ===========  ===========
Setup SS, functional       79.5         80.3         64.9         81.7
Hold SS, functional        37.0         36.1         49.1         37.8
Setup FF, functional       244.3        256.9        244.1        256.3
Hold FF, functional        18.4         14.1         18.4         13.7
Hold SS, shift             51.4         30.7         43.7         29.7
Hold FF, shift             8.8          7.5          8.6          8.4
Largest change of a bit    52.1                      48.0
=========================  ===========  ===========  ===========  ===========

The worst functional setup is at ``axi_arready`` before and after, and the
worst hold after the change is at ``axi_bid[0]`` in both modes. For that path
in the shift mode the sign-off command gives 5.8 ps on the ECO layout. The
``scan_en`` report on the ECO layout moved from 5,902.8 to 5,920.6 ps of
setup at SS and from 145.8 to 126.5 ps of hold at FF, and on the release 1.2
layout it gives 5,922.3 ps and 125.9 ps, against 5,893.1 ps and 145.9 ps in
the README's table of release 1.2.

With the new scripts, ``make handoff-checks`` passed on the ECO views (every
check failed on its bad input) and ``make scan-enable-checks`` failed the
report on both bad constraints. ``make handoff-readback`` was not part of
this run.
