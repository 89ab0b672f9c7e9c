mutants-03: miss entry 6 and one key a region
=============================================

Run ``mutants-02`` left three debts of the testbench: mutant #8 of the second
draw (``--seed 2``), which inverts the miss table's replay entry test for
entry 6 alone (``rfc_hc_miss.sv``, ``wait_next``), two parts of the stride
change under traffic that were never seen to fail, and a scoreboard that
keyed a region by the stride that it last saw, so that a region open across
a stride change had two keys. The bench gains no run, since the sign-off
design check allows at most 12. The RTL is unchanged.

Miss entry 6 (``test=hazards``)
-------------------------------

A new lookup takes the lowest free miss entry, and the header fill that it
opens carries the entry number in its AR ID (32 plus the entry). In the
mutated logic entry 6 takes the resolved state and wait index of every other
entry's replay that misses again, and keeps ``RETRY`` when its own replay
misses again, so only a replay from entry 6 that resolves as a miss, with no
other replay resolving after it, hangs.

The lone lookup of ``mutants-02`` was meant to take entry 6 behind six slow
fills, but a trace of the miss table (displays added to a scratch copy of
``rfc_hc_miss.sv``, times in ps, state 1 is ``WAIT_AR``) showed only entries
0 to 3 busy. The fetch port holds at most four requests, and the six blocks
each covered one region, so the other two lookups waited behind the fills.
The lone lookup then took entry 2, after its B response had been released,
and never replayed::

    MISS 14552000 alloc e0 addr 0025000002 -> st 1 wait 0
    MISS 14555000 alloc e1 addr 0025000003 -> st 1 wait 0
    MISS 14559000 alloc e2 addr 0025000004 -> st 1 wait 0
    MISS 14562000 alloc e3 addr 0025000005 -> st 1 wait 0
    MISS 14670000 wb_pop
    MISS 15010000 alloc e0 addr 0025000006 -> st 1 wait 0
    MISS 15039000 alloc e1 addr 0025000007 -> st 1 wait 0
    MISS 15067000 alloc e2 addr 0020000000 -> st 1 wait 0

The step now fetches two blocks of frame buffer 5 that cover four and two
regions, which fills entries 0 to 5, and then the evicted header once. The
lookup parks on the write-back in entry 6, wakes on the B response, misses
again and opens a fill. The run checks that the six slow fills leave before
the B response is released, and that the fill of the evicted header leaves
after it with ID 38::

    [15120.6 ns] hazards: lone lookup parked on the write-back and replayed from miss entry 6

Stride change under traffic (``test=registers``)
-------------------------------------------------

The scoreboard now keys each region once, on its first row, from its own
count of the compressor's header index. The count starts at
``p * CHROMA_HDR`` with ``comp_sof`` and steps by the pitch at the end of each
region row, as the interface chapter (section Header row stride) states, so
a row opened after a change lies one new pitch after the row before it. The
key is kept until the region closes. Fetches still key a region by the stride
that the bench last wrote, since a fetch takes the stride once.

With one key a region, the test's record of the frame in flight and the
marking of the header area of its frame buffer were removed. The record took
the header of a region that closed under a second key. The marking hid the
half-built entries that the second key left behind. Each region of the frame
in flight is now taken from the scoreboard and entered, as unknown, at every
place that its row can have, which includes its own key. A bench copy that
kept the new keys but left out the marking passed with the same log, so
nothing was left for the marking to hide.

The wait for the compressor's rows after the stride step had nothing to wait
for in every passing run, and it still has none (``1552 of 1552 rows taken
when the stride step ended``), because the fetches of the step outlast the
frame. It fails on an RTL copy whose compressor stops taking rows once the
stride changes under traffic. That copy was not run against the bench of
release 1.4, whose record of the frame in flight waited up to 40,000 cycles
for its 24 regions before the wait for the rows began.

Bad inputs
----------

Each ran in a scratch copy under ``build/``, never committed, with the
sign-off bench check limited to the named run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Failing line
   * - RTL copy: the replay entry test inverted for entry 6 (mutant #8)
     - ``40 of 41 fetches answered in 3000 cycles``, then ``no header fill at 0100000000 after its write-back``
   * - RTL copy: the compressor stops taking rows once the stride changes while rows are offered
     - ``compressor port took 1315 of 1552 rows in 20000 cycles``
   * - Bench copy: a region closed under the key of the current stride (the two keys of release 1.4)
     - ``write-back at 0108000000: 711d0761dc000000, expected 751e0761c80000f0``
   * - Bench copy: the compressor's header index steps by the width at a row end, not by the pitch
     - ``fetch 11 (x 10 y 6 w 23 h 23 plane 0 fb 0) beat 0: error flag missing``
   * - Bench copy: no marking of the header area of the frame in flight
     - none, the run passes (the marking was removed)

The RTL copy with mutant #8 writes the condition of line 201 as
``resolve_valid && ((resolve_index == 3'(i)) ^ (i == 6))``. On the bench of
release 1.4 (commit fbdb25f), the second draw of the sign-off mutant check
in this session left #8 alive, as in run ``mutants-02``. The copy without
the marking gave the same ``registers`` log as the unchanged bench, but for
the simulator's timing lines.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make bench THREADS=4``
     - lock 2/2, design 14/14, bench 17/17 in 98 s; the throughput figures are unchanged
   * - ``make mutants THREADS=4``
     - 30 of 30 (100%), control 19 of 20 (95%), survivor ``CNT_MISSES`` bit 25 as before, 287 s
   * - ``signoff run signoff/rfc.toml --only mutants --seed 2 --out build/signoff/rfc.mutants2 -j 4``
     - 29 of 30 (96.7%), control 20 of 20 (100%), #8 caught by ``test=hazards``, survivor #20 as before, 224 s
   * - ``make coverage THREADS=4``
     - lines 99.6% (1,764 of 1,771), branches 99.6% (771 of 774), 115 s
   * - ``make bench-lanes THREADS=4``
     - 24 of 24 runs pass in 28 s, decode figures 16.00 and 36.45 at ``LANES`` = 1 and 3

==========================  ========================  ========================
Figure                      Before (fbdb25f)          After (19e227c)
==========================  ========================  ========================
Mutants, default draw       100%, 30 of 30            100%, 30 of 30
Control, default draw       95.0%, 19 of 20           95.0%, 19 of 20
Mutants, second draw        93.3%, 28 of 30           96.7%, 29 of 30
Control, second draw        100%, 20 of 20            100%, 20 of 20
Survivors, second draw      #8, #20                   #20
Bench runs                  12 of 12 pass             12 of 12 pass
Simulation of the 12 runs   5.90 s                    5.92 s
==========================  ========================  ========================

The "before" figures of the second draw come from the same command on commit
fbdb25f in this session. The default draw was not run again before the
change, so its "before" figures are those of run ``signoff-11``.

Survivors
---------

Bit 25 of ``CNT_MISSES`` stuck at 0 survives the default draw, as in runs
``mutants-01`` and ``mutants-02``. A write clears the counter and nothing
presets it, so the bit needs 2^25 missing lookups, far beyond the bench's
time.

Mutant #20 of the second draw holds the read enable of the first return
buffer quarter at 1. It is not reachable through the ports, for the reason
that run ``mutants-02`` gives: the macro's read clock comes from its gate,
which passes an edge only while ``re`` or ``scan_en`` is 1, so with
``scan_en`` at 0 the read enable is already 1 at every read edge, and with
``scan_en`` at 1 no register file content changes and the next read
overwrites the output before any lane uses it.

Not checked
-----------

The new steps were not run on the synthesized or the final netlist (the
sign-off ``gatesim`` check), which needs the layout that ``make signoff``
builds. The scoreboard's key for a region of the frame in flight follows the
stride as the bench last wrote it at each row end. The block takes the
stride at its own row end a few cycles apart from that, so the test still
accepts a write-back at every place that a row can have, and does not check
that each row lies at exactly one of them. Other runs change the stride only
while both ports are idle. By the mutated logic, a free entry 6 also takes
the state of another entry's replay that misses again, as in the first
replay step of the ``hazards`` run, which passes on the mutant. What entry 6
then does there was not traced.
