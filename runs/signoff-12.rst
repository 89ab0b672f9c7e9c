signoff-12: record of release 1.5
=================================

A clean clone of commit 1937c0b, with the lock folder beside it, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` from 06:01 to 06:54 UTC. It
rebuilt synthesis and the layout to GDS on the pin map, ran ``signoff run
signoff/rfc.toml --record -j 8`` and every own check. The DEF (sha256
``78373636...``) is byte-identical to that of the working build of the same
scripts from which the pictures of the release were drawn.

Verdict::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 8 pass

The run wrote the record of this layout into ``runs/signoff.csv``. The own
checks now include ``check-ports``, the pin map and output drivers of the
final DEF (612 of 612 outputs on a driver of their own).

====================================  ======================  =========================
Figure                                Release 1.4             This run
                                      (``signoff-11``)
====================================  ======================  =========================
Power at the workload                 60.93 mW                60.80 mW (goal 62.5 mW)
Clock network                         6.69 mW                 6.53 mW (goal 7.5 mW)
Setup, worst (func, slow)             +51.5 ps                +73.3 ps
Hold, worst (fast)                    +7.0 ps (func and       +6.7 ps (func and shift)
                                      shift)
Latest ``CLK`` pin, slow              326.3 ps                306.6 ps
``CLK`` skew, slow / fast             28.7 / 29.0 ps          34.8 / 34.3 ps
Crossing skew, worst slow / fast      42.9 / 34.4 ps          36.3 / 29.3 ps
Pads in the tree                      246                     259
Cells after synthesis                 63,114                  63,114
Cell area (sign-off)                  12,739 um2              12,528 um2
Static drop, VDD / VSS                0.96% / 1.18%           0.96% / 1.12%
Mutants, control mutants              100%, 95.0%             100%, 95.0%
Lines, branches covered               99.6%, 99.6%            99.6%, 99.6%
====================================  ======================  =========================

The worst setup is still ``axi_rvalid`` into the enables of
``u_axi.r_data_q``, now with the post-route ECO's repair below 60 ps (run
``pins-01``). Two figures keep less margin than in release 1.4:

* Hold is 0.3 ps short of release 1.4. The worst paths run from register to
  register inside the AXI slices at the fast corner (``u_axi.u_ar.out_q[9]``
  to ``out_q[8]``, ``u_axi.u_aw.out_q[54]`` to ``spare_q[2]``), which the
  post-route ECO repairs to its own margin of 2 ps. That margin was not
  raised, and the difference was not traced further.
* The ``CLK`` skew is 6.1 ps wider at the slow corner. The tree step
  balances its leaf drivers on its estimate, and on this placement it left
  them from -22.5 to +17.3 ps of the 298.6 ps target, against -19.4 to
  +13.5 ps in release 1.4 (design review, T3 and T5). The limit is 80 ps.

The clock and crossing figures come from the own checks' clock report. The
one mutant survivor is bit 25 of ``CNT_MISSES``, as before.
