signoff-08: record run of release 1.3
=====================================

A clean clone of commit bb6fbb7 ran ``make signoff SIGNOFF_ARGS=--record
THREADS=12`` (76 minutes): synthesis and the release 1.2 layout to GDS, the
patched copy, its synthesis and the functional ECO to GDS, then
``signoff run signoff/rfc.toml --record -j 12`` and ``make own-checks`` on
the release 1.2 layout, and ``signoff run signoff/rfc_eco.toml --record
-j 12`` and ``make eco-own-checks`` on the ECO layout. The new rows of
``runs/signoff.csv`` are committed with this file; the rows of ``rfc`` did
not change. The commit that holds this record also carries two later
additions to the bench patch (the chroma index at bits 15 to 23 in the edges
run, and a miss behind held write-back responses in the flush run) and
documents, which this run did not have::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: all 7 pass
    PASS  frozen       5 of 5 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  rtl          7 of 7 items passed, 739 s
    PASS  slack        42 of 42 items passed, 837 s
    FAIL  gatesim      22 of 24 items passed, 894 s
            fail synth/test=edges: fails from seed1, seed2, seed3, ones: BENCH FAIL 9884.347 ns test=edges:
              4 x 4 regions at stride 6: padding slot 4,0 of plane 1 at 0010000108 holds c73aff4af698562f
            fail final/test=edges: fails from seed1, seed2, seed3, ones: (the same)
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL rfc_eco (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    eco-own-checks: all 8 pass

The release 1.2 DEF of this run is byte-identical (sha256 ``16b1b740...``)
to a clean build of commit 0893c63, the release 1.2 commit, so the frozen
scripts are unchanged in effect and ``signoff/rfc.toml`` still passes on it.
The ECO DEF (sha256 ``ef9f632a...``) is byte-identical to the one of runs
``eco-01`` and ``handoff-07``.

The ECO configuration fails one check. The edges run of the patched bench
passes on the patched RTL, in CI and in this run's bench check, but fails on
both netlists from every start state: in the 4 x 4 frame at stride 6, the
compressor writes three chroma headers into the row padding. The synthesized
netlist fails as the final one does, so the ECO's edit is not the cause, and
the rtl and equiv checks prove the final netlist equal to the patched RTL and
netlist from matching states. A register that the RTL run starts at 0 and
the netlist runs start at random or at ones, and that no reset clears before
the frame, is suspected. The cause was not traced, and the failure stands in
``signoff/pending``.

Traced after this run (design review, E7): the block's writes were correct.
The frozen memory model merges a header write into the beat it holds, or
into zero for a beat it does not hold, and under the random start of the
netlist runs the simulator returned the array's random default for that
beat, so the padding half next to a header held a random value. The bench
patch now marks every padding slot before the frame and checks the mark;
run ``gatesim-01`` passed on both netlists with it. The record was not
renewed.

=================================  ================  ================
Figure                             signoff-07 (1.2)  signoff-08 (ECO)
=================================  ================  ================
Setup, worst (SS)                  +84.0 ps          +38.2 ps
Hold, worst (FF)                   +6.6 ps           +5.8 ps
Timed endpoints, exceptions        94,553, 17        95,022, 17
Drop, worst rail                   1.09%             1.09%
Power at the workload              64.41 mW          64.47 mW
Clock network power                10.11 mW          10.13 mW
Cell area (sign-off)               12,683 um2        12,795 um2
Cells after synthesis              62,727            63,114
Cells added, removed, moved        -                 1,184, 398, 0
Nets rerouted                      -                 2,913
Mutants, control mutants           100%, 95.0%       100%, 95.0%
Lines, branches covered            99.5%, 99.3%      99.6%, 99.6%
=================================  ================  ================

Not run: the release bars (``--release``) on the commit of this record, so
release 1.3 is not made.
