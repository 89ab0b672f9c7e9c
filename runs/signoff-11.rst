signoff-11: record of release 1.4
=================================

A clean clone of commit 944c8ff, with the lock folder beside it, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` from 01:49 to 02:45 UTC. It
rebuilt synthesis and the layout to GDS, ran ``signoff run signoff/rfc.toml
--record -j 8`` and every own check. The DEF (sha256 ``96657f79...``) is
byte-identical to that of run ``tree-03``, and every sign-off figure equals
that run's but for a run time. The GDS differs only in its dates.

Verdict::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 7 pass

The run wrote the record of this layout into ``runs/signoff.csv``. The rows
of the retired ECO configuration were taken out of that file by hand,
because no configuration reads them now.

====================================  ======================  =========================
Figure                                Release 1.3             This run
                                      (``signoff-09``)
====================================  ======================  =========================
Power at the workload                 64.47 mW                60.93 mW (goal 62.5 mW)
Clock network                         10.13 mW                6.69 mW (goal 7.5 mW)
Setup, worst (func, slow)             +38.2 ps                +51.5 ps
Hold, worst (fast)                    +5.8 ps (shift)         +7.0 ps (func and shift)
Latest ``CLK`` pin, slow              331.9 ps                326.3 ps
``CLK`` skew, slow / fast             64.3 / 46.9 ps          28.7 / 29.0 ps
Crossing skew, worst slow / fast      65.2 / 44.7 ps          42.9 / 34.4 ps
``HCLK>CLK`` bounded paths, slack     12.6 ps of 888 ps       110.1 ps of 888 ps
Cells after synthesis                 63,114                  63,114
Cell area (sign-off)                  12,795 um2              12,739 um2
Static drop, VDD / VSS                0.96% / 1.09%           0.96% / 1.18%
Mutants, control mutants              100%, 95.0%             100%, 95.0%
Lines, branches covered               99.6%, 99.6%            99.6%, 99.6%
====================================  ======================  =========================

The clock and crossing figures come from the own checks' clock and crossing
reports, the power by stage from ``make power-split`` (clocking chapter,
Power budget by stage). The release 1.3 figures are those of its ECO layout.
The one mutant survivor is bit 25 of ``CNT_MISSES``, as before.
