mutants-02: a stride change under traffic and the seed-2 survivors
==================================================================

Two behaviours of the patched copy had no test after release 1.3 was
recorded: a change of ``HDR_STRIDE`` while a port is enabled, which the
interface chapter allows with "nothing hangs and no error bit is set", and
two mutants that a second draw (``--seed 2``) of the sign-off mutant check
left alive in frozen logic: #8, the replay entry test of the header cache's
miss table (``rfc_hc_miss.sv``, ``wait_next``), and #20, the read enable of
the first return buffer quarter stuck at 1. The bench patch gains the steps
below, inside existing runs, since the sign-off design check allows at most
12. The frozen RTL and bench are unchanged, and the patched RTL is the one of
release 1.3.

Stride change under traffic (``test=registers``)
------------------------------------------------

Frame buffer 1 is compressed at stride 8 while the fetch port reads frame
buffers 2 and 3, which are stored at strides 8 and 64 with the same headers,
so either layout returns the same samples. With 12 blocks of frame buffer 3
held in their header walk by slow fills, ``HDR_STRIDE`` is written to 64.
Both ports must finish, ``STATUS`` must return to idle, ``ERROR`` and
``FB_WERR`` must stay 0, no response beat may carry the error flag and every
AHB write must get OKAY. The data of the frame in flight is not checked, and
its write-backs are accepted only where one of the two strides can place its
rows: in the run 12 landed at the new layout, 8 at the old and 4 between.
The frame is then compressed again at stride 64 and checked like the other
strided frames (headers, write-back and fill addresses, padding marks and
fetched samples).

Replays behind a write-back (``test=hazards``)
----------------------------------------------

A dirty header is evicted while its B response is held and looked up twice
behind a slow fill, so that the second replay parks on the fill that the
first opens. A lone lookup behind six slow fills is meant to replay from
miss entry 6.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input (never committed)
     - Failing line
   * - RTL copy: the fetch walk's row step follows the live stride
     - ``fetch 51 (x 39 y 26 w 23 h 23 plane 0 fb 3) beat 0: error flag set, none expected``
   * - RTL copy: the replay entry test inverted for all entries
     - ``37 of 38 fetches answered in 3000 cycles``
   * - Bench copy: the stride written with a port idle
     - ``stride change with 1319 of 1552 rows taken and 48 of 60 fetches answered, so a port was idle``
   * - Bench copy: ``ERROR`` expected 4, ``FB_WERR`` expected 1
     - ``ERROR after the stride change reads 00000000, expected 00000004``, and the same for ``FB_WERR``
   * - Bench copy: a response held before the idle check
     - ``STATUS 00000024 when idle, expected INIT 0 FLUSH 0 COMP_IDLE 1 FETCH_IDLE 1``
   * - Bench copy: no placement of the frame in flight
     - ``write-back to 0108000090, which is no region's header``
   * - Bench copy: the layout after the change at pitch 65
     - ``header written back at 0108000200, where no region of the layout has its header``

The RTL copy with the walk's row step on the live stride passes every
earlier run, so the new step adds a case that the bench did not cover. The
bench copies other than the walk copy ran on earlier revisions of the step.
Two parts were never seen to fail: the stride step's own wait for the
compressor's rows (every row was taken by the time it ran), and the marking
of the header area of the frame in flight, which the scoreboard and the
second compression cover in this run.

Mutants
-------

Mutant #8 still survives. In the mutated netlist the inversion hits miss
entry 6 only: when another entry's replay resolves, entry 6 takes that
entry's state and wait index, and when its own replay resolves it stays in
RETRY. In the two-lookup case the second replay's resolve rescues entry 6,
and the lone lookup behind six fills also passes, for a reason that was not
found: the ports do not show which entry the lookup took. The same fault on
all eight entries is caught.

Mutant #20 is not reachable through the ports. The macro's read clock comes
from its gate, which passes an edge only while ``re`` or the test enable
(``scan_en``) is 1, and ``re`` changes only after the edge, so with
``scan_en`` at 0 the read enable is already 1 at every read edge. With
``scan_en`` at 1 the mutant reads where the model returns an undefined value,
no register file content changes (the write still needs its enable), and the
next read overwrites the output before any lane uses it. The sign-off
command's rule that sets aside a mutant shown only by a clock gate's test pin
did not set this one aside.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``signoff run signoff/rfc_eco.toml --only lock,design,bench``
     - lock 3/3, design 14/14, bench 17/17; 12 runs, 10.6 s of simulation (8.9 s before the change, in the same command); the throughput figures are unchanged
   * - ``registers`` and ``hazards`` runs with a random start
     - BENCH PASS
   * - ``signoff run signoff/rfc_eco.toml --only mutants``
     - 30 of 30 (100%), control 19 of 20 (95%), survivor ``CNT_MISSES`` bit 25 as before
   * - ``signoff run signoff/rfc_eco.toml --only mutants --seed 2``
     - 28 of 30 (93.3%), control 20 of 20 (100%), survivors #8 and #20 as before
   * - ``signoff run signoff/rfc_eco.toml --only gatesim``
     - 24 of 24 items passed: all 12 runs on the synthesized and the final netlist, from three random starts and from all ones

Each command ran with ``-j 4``. The gate-level run used the synthesized
patched netlist and the ECO layout of record run ``signoff-09``. These tests
came after release 1.3, so the record and the release bars of that release
ran without them.
