signoff-14: record of the mended design
=======================================

Two clean clones of commit 40eb028, each with the lock folder beside it, ran
``make signoff SIGNOFF_ARGS=--record THREADS=7``, one with
``SIGNOFF_GRADES=1125`` and one with ``SIGNOFF_GRADES=1250``, side by side
from 20:42 UTC. Each built synthesis and the layout to GDS (DEFs
byte-identical, sha256 ``03e794a7...``, at 20:58), then ran its
configuration with ``--record -j 7`` and every own check. The runs ended at
21:49 and 21:53 UTC. Each wrote its configuration's record into
``runs/signoff.csv``, and the two files were joined.

A first pair of clones, started at 20:32 on commit 4e1bccc, was stopped
during the tree step, because the review of the changes found a fault in the
lost-header registers (design review, R1), which commit 40eb028 mends. A
build of 4e1bccc in the working folder had reached GDS with +41.9 ps of
setup on ``CLK`` at 800 ps and +3.9 ps of hold at the fast corner in the
flow's final report, on the ``axi_rdata`` inputs.

Verdicts::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rfc_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 9 pass

The open items of the 1.25 GHz grade are the four rows of
``signoff/pending``, as in run ``signoff-13``: the locked testbench's sync
run fails its all-phases check at the 0.8 ns root period, and the coverage
and mutant checks stop on it. Every other check of the grade passed, both
goals among them.

=================================  ====================  =====================  =====================
Figure                             Release 1.6           This run, 1.125 GHz    This run, 1.25 GHz
                                   (``signoff-13``)
=================================  ====================  =====================  =====================
Power at the workload              61.61 / 68.08 mW      60.94 mW (goal 62.5)   67.33 mW (goal 69.4)
Clock network                      7.34 / 8.14 mW        6.60 mW (goal 7.5)     7.32 mW (goal 8.3)
Setup, func / shift (slow)         +131.2 / +764.5 ps    +113.6 / +740.6 ps     +24.7 / +651.7 ps
                                   (1.125 GHz)
Hold, func / shift (fast)          +7.6 / +7.6 ps        +6.5 / +6.5 ps         +6.5 / +6.5 ps
``rst_n`` to the port handshakes   not timed             +164.9 ps of 400 ps    same paths
Static drop, VDD / VSS             0.96% / 1.03%         0.96% / 0.97%          1.06% / 1.08%
Latest ``CLK`` pin, slow           334.5 ps              317.5 ps               same layout
``CLK`` skew, slow / fast          43.6 / 33.2 ps        33.8 / 32.1 ps         same layout
Crossing skew, worst slow / fast   33.3 / 21.7 ps        39.7 / 38.0 ps         same layout
Cells after synthesis              63,101                65,474                 same netlist
Placed cells                       81,292                82,224                 same layout
Cell area (sign-off)               12,709 um2            12,857 um2             same layout
Hold buffers                       6,599                 5,555                  same layout
Tree pad buffers                   853                   293                    same layout
Mutants, control mutants           100%, 95.0%           100%, 95.0%            not judged (pending)
Lines, branches covered            99.6%, 99.6%          99.1%, 99.0%           not judged (pending)
=================================  ====================  =====================  =====================

The worst functional setup is ``axi_rvalid`` into ``u_axi.r_data_q[10]`` at
both grades. The worst output setup at 1.125 GHz is the new path from
``rst_n`` to ``fetch_rsp_valid`` (+164.9 ps of its 400 ps bound at SS), and
the exceptions check found every exception matching paths, the two new
bounds on ``rst_n`` among them. The worst hold at FF is a scan input inside
the AXI read address slice (``u_axi.u_ar.out_q[28]`` to ``spare_q[2]``),
1.1 ps below release 1.6.

The synthesized netlist has 2,373 more cells than release 1.6, about 170 of
them registers: the lost-header registers and their compare logic in the
header cache, the pending flag of a failed region in the payload buffer and
the ``div_sync`` history in the clock unit. The tree step padded 293 leaf drivers on this placement
against 853 in release 1.6, and the clock network draws 0.74 mW less. Why it
padded fewer was not traced. The post-route ECO added 1,360 hold buffers
(99.46 um2) against 1,559.

Reports made on the layout of the first clone after its run:

* ``make enable-report``: worst ``CLK`` enable +60.2 ps at 800 ps and
  +149.1 ps at 888.888 ps, now the new lost-header register gate
  ``u_hc.g_lost[1].u_gate_lost`` from ``u_hc.action_addr[12]``.
* ``make scan-enable-report``: ``scan_en`` keeps +6,009.7 ps of setup at
  the slow corner and +112.1 ps of hold at the fast corner, at every scan
  flop and gate.
* ``make hold-buffers``: 5,555 hold buffers, 453.02 um2.
* ``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
  ``make handoff-readback-checks`` passed: 3,528 of 3,528 read-back checks
  within 10 ps at each grade (largest 3.6 ps, ``fetch_req_y[3]``), and both
  port sheets without a miss. The output rows of the sheets now take the
  clocked paths, and the row of ``rst_n`` shows its worst bound, the path to
  ``fetch_rsp_valid`` (+164.9 ps).
* ``make routed-picture``: the README's picture.

The second mutant draw (``--seed 2``) ran on the first clone afterwards
(run ``function-01``). Not run on this layout: the release bars
(``--release``) and ``make power-split``.
