grade-01: the first layouts at 1.25 GHz
=======================================

These runs decided how the block closes at the 1.25 GHz grade. The timing
runs are ``signoff run CONFIG --only timing`` (slack, corners, electrical and
the constraint checks, both modes at SS, TT and FF). Builds A to C are
``make gds THREADS=4`` from the commits named, each in a folder of its own.

The release 1.5 layout at the grade
-----------------------------------

The layout of release 1.5 (DEF byte-identical to that of run ``signoff-12``)
timed against ``signoff/rfc_1250.toml``::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.015558 ns (at least 0), axi_rvalid to u_axi.r_data_q[15]$_DFFE_PP_/D; 59 of 37626 endpoints miss, by 0.3679 ns in all

Of the 318.9 ps that this path takes after its input budget, 123.0 ps are
three hold buffers behind the multiplexer of ``r_data_q[15]``, which the
``axi_rdata`` leg needs and ``axi_rvalid`` shares. ``axi_awready`` missed by
14.5 ps and a lane's rebuild stage by 1.2 ps. The same layout against
``signoff/rfc.toml`` with the constraints that take the period from
``RFC_CLK_PERIOD`` gave +73.3 ps of setup and +6.7 ps of hold, as run
``signoff-12`` did. The design review's section on the grade (S1 to S10)
worked the cases of this layout.

Builds
------

=====  =========  =========================================================
Build  Commit     Change
=====  =========  =========================================================
A      2a65a48    synthesis and every layout stage at 800 ps
B      9362172    A with the tester's 100 ps window in the shift mode and
                  the ECO's 10 ps early tester minimum removed
C      72421ee    B with the routed layout extracted as sign-off does
=====  =========  =========================================================

=====  ===============  ==============  ==============  ============
Build  Setup, 1.25 GHz  Hold            Setup, 1.125    Hold buffers
=====  ===============  ==============  ==============  ============
A      +22.3 ps         +3.9 ps         not run         5,815
B      +44.8 ps         +7.7 ps         not run         6,101
C      +42.8 ps         +7.6 ps         +131.7 ps       6,599
=====  ===============  ==============  ==============  ============

Build A met setup at the grade without a change of the RTL, so the review's
RTL fixes (S1 to S4) were not needed. Its worst hold, +3.9 ps, was
``ahb_hwdata[10]`` into ``u_ahb.wdata_q[10]`` in the shift mode, a data pin
at the tester's minimum of 0 ps (run ``hold-01``). With the 100 ps window,
build B's worst hold was a register to register path at +7.7 ps.

Build C's post-route ECO read the worst hold as +7.7 ps after repair, and
sign-off +7.6 ps, so the flow's timer and sign-off now agree on the ECO's
figures. Build C passed every own check, but its latest ``CLK`` pin, 335.4
ps at SS, lay 0.4 ps past the clocking chapter's budget of 335 ps. The
whole sign-off run of ``signoff/rfc_1250.toml`` on build C (37 minutes,
``-j 6``) passed every check but these::

    FAIL  bench        16 of 17 items passed
            fail run/test=sync: BENCH FAIL 7420.707 ns test=sync: STATUS phase showed only the values 0101, ...
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rfc_1250: run once with --record, and commit it

Power at the workload was 68.08 mW against the grade's goal of 69.4 mW, and
the clock network 8.13 mW against 8.3 mW.

The sync run
------------

The testbench's sync run reads STATUS 16 times at one timing against the
2.5 ns AHB clock and expects the phase field to show all four values. At the
0.8 ns root period the reads start only in root phases 0 and 2. Every read
matched the testbench's phase model, and the run passes at 1.125 GHz. The
testbench is locked, so the run, the same run on both netlists, and the
coverage and mutant checks, which need every run to pass, stand in
``signoff/pending`` under ``rfc_1250``. The 1.125 GHz sign-off judges the
same RTL and testbench in full.

Clock trim
----------

Commit 963791d trims the clock in the post-route ECO to 330 ps, the
clocking chapter's 15 ps margin and 5 ps for the difference between the
ECO's two-corner view and the clock report. Run on build C's routed
database, it sized 29 leaf drivers in four rounds, and the clock report
read the latest ``CLK`` pin at 334.5 ps. The ECO's own worst setup fell
from 41.2 to 36.7 ps.

Global route without the narrow padding
---------------------------------------

The router's hold repair also pads endpoints that meet hold by a few ps,
for coupling and variation, unless its margin lies just under 0. At global
route, on the estimate, that padding added 1,879 of build C's 6,599 hold
buffers. A trial from build C's repaired database with a margin of -0.001
ps at global route (commit 963791d otherwise) added 746 buffers there, and
the post-route ECO, on the extraction, then added 2,025 instead of 1,559:

=====================  ============  ===============  ============
Layout                 Hold buffers  Setup, 1.25 GHz  Hold
=====================  ============  ===============  ============
release (963791d)      6,599         +42.4 ps         +7.6 ps
trial                  5,852         +43.7 ps         +7.07 ps
=====================  ============  ===============  ============

The trial's latest ``CLK`` pin read 330.9 ps. It kept +7.07 ps of hold at
sign-off (``--only slack,electrical`` at both grades; +132.6 ps of setup at
1.125 GHz) against +7.6 ps, so the release keeps the global route's padding
and its 0.5 ps of hold margin, and the trial stands in the open items.
