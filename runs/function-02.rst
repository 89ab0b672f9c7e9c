function-02: decode rates against the order of payload read answers
====================================================================

AXI lets memory answer reads of different IDs in any order, and every
payload read has an ID of its own. This run measures the decode rate with
payload reads answered in AR order and in any order, on a clean clone of
commit 5cee485, whose RTL differs from the signed-off commit 40eb028 only in
a comment in the compressor unit. Synthesis of 5cee485 in the same clone
(``make synth``) wrote a netlist byte-identical to that of 40eb028 in run
``signoff-14`` (sha256 62d51c19...).

The testbench's memory model answers in AR order by finishing the oldest due
read before the next. In any order (``axi_shuffle``, as its random run does)
it takes, for each R beat, a random ID among the reads that are due, so
bursts of different IDs interleave beat by beat. This run measured no
other answer order and no other content (run ``function-03`` does).

Workload run against the read latency
-------------------------------------

::

    make workload-latency THREADS=4 LATENCY_ORDER=ar|any LATENCY_VALUES="16 20 24 28 32 40 48" \
      LATENCY_SEEDS="1 3 5 7 9 11 13 15 17 19" LATENCY_DIR=build/latency_ar|any

The testbench makes a seed odd, so only odd seeds were given, ten distinct
draws of block positions. (Run ``function-01`` gave seeds 1 to 4, of which
2 and 3 draw the same positions.) Every run passed. Samples a ``DIV2`` cycle
at ``LANES`` = 2, lowest and highest of the ten seeds:

==================  ==============  ==============
Latency (``CLK``)   AR order        Any order
==================  ==============  ==============
16, 20              30.77 to 31.82  30.77 to 31.82
24                  30.77 to 31.82  30.71 to 31.82
28                  30.77 to 31.82  30.77 to 31.79
32                  30.77 to 31.82  30.68 to 31.76
40                  30.55 to 31.70  30.16 to 31.43
48                  29.85 to 31.09  29.14 to 30.68
==================  ==============  ==============

On the workload's content, the goal of 30.4 holds up to 40 cycles in AR
order and up to 32 cycles in any order.

Back-to-back fetches against the formula
----------------------------------------

::

    make top-tests THREADS=2 TOP_BENCHES=rate_tb TOP_LANES="2 3" TOP_PERIODS=0.8889 \
      TOP_DIR=build/rate_L_ORDER/seedS TOP_PLUSARGS="+seed=S +latency_min=2|5 +latency_max=8 [+any_order]"

Seeds 1 to 10, reads due 2 to 8 or 5 to 8 ``CLK`` cycles after AR. All 40
calls passed (80 bench runs); under ``+any_order`` the bench reports the
goal and does not judge it. Samples a ``DIV2`` cycle, lowest to highest over
the ten seeds; the formula is 32.00 for every mix at two lanes, and 32.00
(16x2) and 38.96 (16x23) at three:

=====================  ======  ==============  ==============  ==============  ==============
Mix                    Lanes   AR, 2 to 8      Any, 2 to 8     AR, 5 to 8      Any, 5 to 8
=====================  ======  ==============  ==============  ==============  ==============
smooth 16x2            2       32.00           31.35 to 31.57  32.00           31.01 to 31.29
smooth 16x2            3       33.14 to 33.69  30.68 to 31.83  32.86 to 33.08  30.30 to 31.05
smooth 16x23           2, 3    at formula      at formula      at formula      at formula
flat 16x2              2       32.00           32.00           32.00           32.00
flat 16x2              3       34.71 to 35.31  34.66 to 35.13  34.30 to 34.66  34.23 to 34.61
flat 16x23             2, 3    at formula      at formula      at formula      at formula
=====================  ======  ==============  ==============  ==============  ==============

Smooth units take three beats, flat units one. Answered in any order, smooth
16x2 blocks fall to 30.30, 5.3% below the formula, at three lanes and to
31.01 (3.1%) at two. The 16x23 blocks keep the formula in every case.

Check of the new bench options
------------------------------

``make top-tests TOP_BENCHES=rate_tb TOP_LANES=2 TOP_PERIODS=0.8889
TOP_PLUSARGS="+latency_min=9 +latency_max=8"`` failed as it must ("read
latency 9 to 8 CLK cycles is no range").

``make workload-latency LATENCY_ORDER=bad`` stopped with "LATENCY_ORDER is
bad, not ar or any". With the testbench's ``axi_latency_max = 20;`` line of
the workload run given a trailing space by hand, so that the copy's edit
misses it, ``make workload-latency LATENCY_ORDER=any LATENCY_VALUES=16``
stopped with "1 lines changed in the copy for latency 16, not 2". The
testbench was restored after.
