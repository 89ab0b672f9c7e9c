signoff-13: record of release 1.6
=================================

Two clean clones of commit 963791d, each with the lock folder beside it,
built synthesis and the layout to GDS with ``make gds THREADS=4`` (10:02 to
10:18 UTC) and were then advanced to commit e67564d, which changes only
``signoff/pending`` and the specification, so no stage was built again.
Both DEFs are byte-identical (sha256 ``6e00bf37...``).

* The first clone ran ``make signoff SIGNOFF_GRADES=1125
  SIGNOFF_ARGS=--record THREADS=7``, that is ``signoff run signoff/rfc.toml
  --record -j 7`` and every own check, from 10:20 to 11:05 UTC.
* The second clone ran the same with ``SIGNOFF_GRADES=1250``. Its own checks
  passed, but the machine ran out of memory while both sign-off runs and
  three trial runs were going, and the kernel ended its ``signoff run``.
  ``RFC_CLK_PERIOD=800 signoff run signoff/rfc_1250.toml --record -j 6`` was
  then run alone in the same clone, from 10:58 to 11:33 UTC.

Verdicts::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rfc_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 9 pass

The open items of the 1.25 GHz grade are the rows of ``signoff/pending``:
the locked testbench's sync run fails its check that STATUS shows all four
phases at the 0.8 ns root period, on the RTL and on both netlists, and the
coverage and mutant checks stop on that run (run ``grade-01``). Every other
check of the grade passed, both goals among them. Each run wrote its
configuration's record into ``runs/signoff.csv``, and the two files were
joined (the first holds the new ``rfc`` rows, the second the new
``rfc_1250`` rows, and neither changed the other's).

=================================  ====================  =====================  =====================
Figure                             Release 1.5           This run, 1.125 GHz    This run, 1.25 GHz
                                   (``signoff-12``)
=================================  ====================  =====================  =====================
Power at the workload              60.80 mW              61.61 mW (goal 62.5)   68.08 mW (goal 69.4)
Clock network                      6.53 mW               7.34 mW (goal 7.5)     8.14 mW (goal 8.3)
Setup, func / shift (slow)         +73.3 / +775.5 ps     +131.2 / +764.5 ps     +42.4 / +675.6 ps
Hold, func / shift (fast)          +6.7 / +6.7 ps        +7.6 / +7.6 ps         +7.6 / +7.6 ps
Static drop, VDD / VSS             0.96% / 1.12%         0.96% / 1.03%          1.06% / 1.14%
Latest ``CLK`` pin, slow           306.6 ps              334.5 ps               same layout
``CLK`` skew, slow / fast          34.8 / 34.3 ps        43.6 / 33.2 ps         same layout
Crossing skew, worst slow / fast   36.3 / 29.3 ps        33.3 / 21.7 ps         same layout
Cells after synthesis              63,114                63,101                 same netlist
Placed cells                       79,199                81,292                 same layout
Cell area (sign-off)               12,528 um2            12,709 um2             same layout
Hold buffers                       5,030                 6,599                  same layout
Mutants, control mutants           100%, 95.0%           100%, 95.0%            not judged (pending)
Lines, branches covered            99.6%, 99.6%          99.6%, 99.6%           not judged (pending)
=================================  ====================  =====================  =====================

The clock figures come from the own checks' clock report, which now reads
the routed layout extracted as sign-off extracts it. Release 1.5's report
read the router's own extraction, which put every clock 8 to 11 ps early
(run ``hold-01``), so the two columns' insertion figures do not compare
directly. The post-route ECO trimmed the clock in 29 leaf drivers to keep
the latest ``CLK`` pin within the clocking chapter's budget of 335 ps.

Setup at 1.125 GHz is 57.9 ps better than in release 1.5, because every
stage now closes at 800 ps. Hold regains release 1.4's +7.0 ps, now that the
post-route ECO sees the same parasitics as sign-off. The clock network takes
0.81 mW more at 1.125 GHz than in release 1.5, with the later and wider
``CLK`` tree of this placement and the ECO's trims, and keeps 0.16 mW of the
goal. At 1.25 GHz it keeps 0.16 mW of its goal too.
