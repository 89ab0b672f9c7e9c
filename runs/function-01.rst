function-01: five faults at the ports of release 1.6, and their tests
=====================================================================

Five faults in the RTL of release 1.6 (commit 1261cb8) were seen at the
block's ports with legal input. Each got a top-level test bench in
``tests/top``, written from the documents by an engineer who did not write
the mend, and each bench ran with ``make top-tests`` on the RTL of release
1.6 (``TOP_RTL`` pointing at a checkout of 1261cb8) and on the mended RTL.
Every bench runs at ``LANES`` 1, 2 and 3 and at the root periods of both
grades, 24 runs in all, each about 2 s in the simulator.

========================  ==========================  ===================  ==============
Bench                     Checks                      Release 1.6          Mended RTL
========================  ==========================  ===================  ==============
``reset_tb``              phase after an ``rst_n``    6 of 6 runs fail,    6 of 6 pass
                          fall, port handshakes in    32 failed checks
                          reset                       each
``werr_tb``               fetches that need a header  6 of 6 fail, 10      6 of 6 pass
                          lost to a write error       each
``wrap_tb``               payload addresses across    6 of 6 fail, 18 or   6 of 6 pass
                          pointer 2^24                19 each
``rate_tb``               decode rate against the     2 of 6 fail (both    6 of 6 pass
                          throughput formula          at ``LANES`` 3), 2
                                                      each
========================  ==========================  ===================  ==============

Phase counter at the ``rst_n`` fall
-----------------------------------

The restart of the phase counter reaches it through a two-flop synchronizer,
so it lands on the third root edge after the fall and overwrote the phase
that a ``div_sync`` pulse on the first or second edge had set::

    TEST FAIL: div_phase after e1..e16 is 3 0 0 1 2 3 0 1 2 3 0 1 2 3 0 1,
      expected 3 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 (fall in phase 0, div_sync sampled by e1)

The counter now keeps its last three ``div_sync`` samples and skips the
restart when any of them is 1, so a pulse sampled on any edge after the fall
holds. The restart itself stays, because the locked testbench checks that
the counter restarts in the first six root edges of a reset. The interface
states the rule (section Resets).

Port handshakes at the ``rst_n`` fall
-------------------------------------

``fetch_req_ready`` and ``fetch_rsp_valid`` came from registers that the
``DIV2`` reset clears only on the next ``DIV2`` edge, so that edge still took a
request or passed a beat::

    TEST FAIL: fetch_req_valid and fetch_req_ready both 1 at root edges e1 to e2 after the
      rst_n fall, so the request passed on the DIV2 edge e2 (request offered, fall in phase 0)
    TEST FAIL: fetch_rsp_valid and fetch_rsp_ready both 1 at root edges e1 to e2 after the
      rst_n fall, so the response beat passed on the DIV2 edge e2 (response in flight, fall in phase 0)

``comp_ready`` was already gated with the ``DIV4`` reset, through the reset
synchronizer's asynchronous set, a path that the timer does not trace
because it passes a set arc. All three outputs are now gated at the top with
the ``rst_n`` pin itself (held open in scan mode), which the timer does
trace. The functional and flow constraints bound that path to 400 ps at the
pins plus each port's output budget, and their comment no longer says that
``rst_n`` reaches only reset synchronizers. The port sheet and its read-back
take an output's clocked paths only, and the pin's row shows its bound.

Headers lost to a write error
-----------------------------

A fetch that waited for a region's new header was released by the error B
of its payload write or of the header's write-back, and then took the older
header from the cache or memory::

    TEST FAIL: case A trial 0 (fb 1, region (1,0), 2 DIV4 cycles): fetch that waited for the
      lost header: fetch_rsp_error 1 on 0 of 16 beats, rows: 12 of the old frame, 3 of the new,
      0 zero, 1 other, expected the error flag on every beat and zero rows

A failed region now stays pending and is offered to the header cache as a
lost insert, and a failed write-back that no newer insert replaced is lost
too. Both add the header to four lost-header registers, and the compare
stage answers every lookup and replay that matches one, or the entry that a
failing B frees in that cycle, with ``lk_rsp_error``. The registers clear 32
lookups after the last loss, which covers every fetch taken before
``FB_WERR`` was set (header cache chapter, ordering rule 9). The
``hc_pipeline`` model was extended to lost headers and checks every answer
without an error against the data property: 10,489,574 states in 134 s
against 7,542,347 in 96 s before, with three more rules whose removal it
catches. It holds any number of lost headers for as long as no insert
replaces them, so the four registers and the window of 32 lookups are argued
in the chapter, not model-checked. ``hc_protocol`` was run unchanged
(6,762,792 states, pass) and still skips lost headers in its data check.

The review of the changes (design review, R1) then found that a lost insert
of a header already held, meeting a failed write-back of a new header in
one cycle with one register free, started the every-lookup fallback with
four headers lost. Commit 40eb028 mends it. The header cache bench's new
test ``lost_collide``, which asserts from the design that the two events met,
fails on the RTL before the mend and passes after it::

    hc_tb: cycle 482: ERROR H4 did not take the free register 3 without the fallback
    hc_tb: cycle 488: ERROR lookup of unrelated header (0abc040075) answered with lk_rsp_error 1, expected 0
    hc_tb: test lost_collide FAIL with 3 errors

The sign-off mutant check on the RTL before that mend left two mutants of
the lost-header logic alive, because the locked testbench makes no lost
header: the window counter held (``lost_window - 6'd0``) and the register
choice of a lost insert stuck at 0. Applied by hand to copies of the RTL,
the second fails ``werr_tb`` (10 failed checks a run) and the first did not,
so ``werr_tb`` gained case D, which clears ``FB_WERR`` after the loss,
requires the error answer within the window and its end after more than 40
lookups. On the copy with the held counter all six runs fail case D::

    TEST FAIL: case D trial 10 (fb 2, region (0,1), 3 DIV4 cycles): fetch of the lost region
      after the window: fetch_rsp_error 1 on 16 of 16 beats, expected 0

On the final RTL (commit 40eb028) the sign-off mutant check leaves the
held window counter alive in its default draw (100% and 95.0%, run
``signoff-14``). Its second draw, ``signoff run signoff/rfc.toml --only
mutants --seed 2`` on the clone of that run, caught 27 of 30 and 18 of 20
control mutants (90% and 90%, bars 85% and 70%) and left five alive. Applied
by hand to copies of the RTL and run with ``make top-tests`` at two lanes and
0.8 ns, four of them fail a top-level bench:

=======================================================  =============================
Survivor of the second draw                              First failing check
=======================================================  =============================
``u_hc.u_wbuf.head[0]`` at 0 in the lost header address  ``werr_tb`` case B
``port_enable`` at 1 in ``comp_ready``                   ``reset_tb``, ``comp_ready`` 1
                                                         at e1 to e7
``lost_free_any`` inverted in a write-back's load        ``werr_tb`` case B
``insert_new`` at 0 in a lost insert's load              ``werr_tb`` case A
=======================================================  =============================

The fifth, the read enable of the first return buffer quarter held at 1, is
the one that run ``mutants-02`` found no test through the ports can see.

Payload addresses at pointer 2^24
---------------------------------

The compressor wrapped its payload addresses modulo 2^24 beats and the fetch
issue did not, so a region that straddles pointer 2^24 was read where nothing
had been written::

    TEST FAIL: trial 0 fetch: fetch chroma fb 1 x 0 y 0 16x16: payload AR at 4734d27000 len 3
      reads beat 4734d27000, which the AW side never wrote for any region

The fetch issue now forms the next 4 KB line of a unit as the window's first
line when the pointer lies in the last one, so both sides follow one rule,
which the interface states (section Headers) together with what becomes of
a plane longer than 2^24 beats. The locked testbench's scoreboard counts a
unit's beats from its wrapped first beat linearly, so it would disagree with
the rule for a unit whose beats pass 2^24; none of its runs reaches that
case, and ``wrap_tb`` uses a memory of its own.

Read slots at three lanes
-------------------------

At three lanes lane 0 held one read slot of the return buffer and lanes 1
and 2 shared the other in alternate ``DIV2`` cycles, so a lane whose units
take two entries stalled between units::

    TEST FAIL: smooth_16x2 at LANES 3 decodes 28.59 samples a DIV2 cycle, below 30.40
      (95% of the formula 32.00)
    TEST FAIL: smooth_16x23 at LANES 3 decodes 31.49 samples a DIV2 cycle, below 37.01
      (95% of the formula 38.96)

Both slots now go to the lanes that request, and a refused lane wins the
next cycle. One and two lanes keep their fixed slots.

=====================  =========  =========  =========  =========  =========  =========
``rate_tb``, samples   16x2,      16x2,      16x23,     16x23,     flat       flat
a ``DIV2`` cycle       before     after      before     after      16x2       16x23
=====================  =========  =========  =========  =========  =========  =========
``LANES`` 1            16.00      16.00      16.00      16.00      16.00      16.00
``LANES`` 2            32.00      32.00      32.00      32.00      32.00      32.00
``LANES`` 3, 0.8 ns    28.59      33.39      31.49      38.96      35.16      38.96
=====================  =========  =========  =========  =========  =========  =========

The formula is 16.0, 32.0 and 32.0 on 16x2 and 16.0, 32.0 and 38.96 on
16x23 at one, two and three lanes. Synthesis of three lanes at 800 ps
estimated the new read address path at +45 ps before repair, against +315
ps before the change, and a ``DIV2`` path into lane 0's buffer at -120 ps,
against +151.5 ps, because of how the select was buffered. Only two lanes
are laid out, so the three-lane timing was not closed.

Decode rate against the read latency
------------------------------------

``make workload-latency`` runs the workload run of the testbench in copies
that answer every read after 16 to 100 ``CLK`` cycles instead of 20, with
four testbench seeds each, at two lanes:

==================  ==========================  ========
Latency (cycles)    Rates (seeds 1 to 4)        Lowest
==================  ==========================  ========
16, 20, 24, 32      30.84 31.58 31.58 31.63     30.84
40                  30.55 31.46 31.46 31.63     30.55
48                  30.04 30.96 30.96 30.81     30.04
60                  28.56 29.33 29.33 29.15     28.56
100                 22.98 23.50 23.50 23.42     22.98
==================  ==========================  ========

The goal of 30.4 therefore holds up to 40 cycles. The sign-off command runs
the same workload run in its own simulator with the testbench's default
seed and measures 30.86 at 20 cycles.

Other checks
------------

On the mended RTL: ``make rtl-lint`` clean, ``make xcheck`` pass, the unit
benches of the touched units pass (``infra_run.sh`` 6 of 6, ``fetch_run.sh``
28 of 28, ``dec_run.sh`` 21 of 21, ``comp_bench.sh`` 7 of 7, and
``hc_run.sh`` 39 of 39 with seeds 1 to 8), and the locked testbench passes
17 of 17 runs (bench decode 30.86, compression 16.00), as it does on the
final RTL in run ``signoff-14``. The compressor bench
expected the unit's own ``comp_ready`` to fall with its reset; the top now
closes the port with the pin, so it expects the fall at the first ``DIV4``
edge in reset. ``comp_tb``, ``hc_tb``,
``fetch_path_tb`` and ``dec_lane_tb`` changed only where the new rules
change an expectation. ``hc_tb`` skips its data check for headers that had a
write error, so the lost-header rule rests on ``werr_tb`` and the model.
