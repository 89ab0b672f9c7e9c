Header cache
============

The header cache (``u_hc``, module ``rfc_hdr_cache``) holds 1,024 of the
64-bit region headers on ``CLK``. It is 4-way set associative with 256 sets.
Each way has one tag macro (``rfc_ram_256x32``) and one data macro
(``rfc_ram_256x64``), so a set is read from all eight macros at once. Fetch
issue looks headers up through it, the payload buffer installs every new
header in it, and it writes dirty headers back to memory when they are evicted
or flushed. Misses go to memory as single-beat AXI reads, at most eight at a
time, and answers can return out of order.

The unit is split into four modules:

=====================  ==================================================
Module                 Contents
=====================  ==================================================
``rfc_hdr_cache``      lookup queue, insert register, the three pipeline
                       stages, flush, invalidation, the eight macros
``rfc_hc_miss``        eight miss entries and the fill request register
``rfc_hc_wbuf``        four-entry write-back buffer and its AW, W and B
                       handshakes
``rfc_hc_lru``         three pseudo-LRU bits for each set, in flops
=====================  ==================================================

Address and tag format
----------------------

A header address is byte address bits [39:3] (37 bits). Bits [10:3] select the
set and bits [39:11] form the tag. A tag word is laid out as follows:

=======  ==================================
Bits     Field
=======  ==================================
[28:0]   tag, address bits [39:11]
[29]     valid
[30]     dirty
[31]     0
=======  ==================================

Ports
-----

The ports are those of Kaduna-RFC units (section Header cache). Two of them
need a note. ``pend_addr`` is declared ``[7:0][36:0]``, entry *k* in
``pend_addr[k]``, which is the layout that the payload buffer drives.
``read_error`` and ``writeback_error`` are one-cycle pulses.

=====================  ===  =====  ================================================
Signal                 Dir  Width  Use here
=====================  ===  =====  ================================================
``lk_valid``           in   1      lookup offered, held until ``lk_ready``
``lk_ready``           out  1      low during reset and invalidation, and while the
                                   two-entry lookup queue is full
``lk_rsp_valid``       out  1      one answer per lookup, in any order
``lk_rsp_error``       out  1      the fill failed or the header was lost to a
                                   write error, ``lk_rsp_data`` is 0
``ins_valid``          in   1      header offered after its payload's B responses
``ins_lost``           in   1      the offered region's payload write failed
``ins_ready``          out  1      low during reset and invalidation, and while the
                                   insert register is full
``pend_valid``         in   8      regions taken in full and not yet installed
``flush_start``        in   1      pulse, ignored while ``flush_busy`` is high
``flush_busy``         out  1      high from the cycle after ``flush_start``
``flush_done``         out  1      pulse in the first cycle with ``flush_busy`` low
``init_busy``          out  1      high for 256 cycles after ``rst``
``lookup_hit``         out  1      pulse per lookup that hits on its first pass
``lookup_miss``        out  1      pulse per lookup that was not
``read_error``         out  1      pulse per fill response with SLVERR or DECERR
``writeback_error``    out  1      pulse per write-back B with SLVERR or DECERR
=====================  ===  =====  ================================================

Every lookup produces exactly one of ``lookup_hit`` and ``lookup_miss``, so the
two counters add up to the number of lookups. A lookup that waits on a fill or
a write-back and later finds the header counts as a miss.

Lookup pipeline
---------------

A lookup goes into a two-entry queue and then through three stages:

1. Issue. The arbiter picks one operation and reads its set from all eight
   macros.
2. Compare. The tags arrive about 240 ps into the cycle. The stage compares
   them, picks the way (the hit, else the first invalid way, else the
   pseudo-LRU victim), and registers that way's tag and data. In the same cycle
   it matches the header against the miss entries and the write-back buffer and
   registers the result.
3. Action. The stage answers the lookup, or installs the header, allocates a
   miss entry, pushes write-backs and writes the macros.

With no stall, ``lk_rsp_valid`` rises on the third clock edge after the edge
that takes the lookup. That leaves the rest of the hit budget of 10 ``CLK``
cycles, from the ``DIV2`` edge of the fetch request to AR valid, to the fetch
side.

The arbiter serves these candidates, highest priority first:

==============  ==========================================================
Candidate       Issues when
==============  ==========================================================
insert          the insert register is full and the write-back buffer has
                two free entries
fill            a miss entry holds a fill response and the buffer has one
                free entry
replay          a miss entry was woken and must look up again
flush scan      a flush is scanning, the buffer has one free entry, and no
                scan step issued in the last three cycles
lookup          the queue head matches no valid ``pend_addr`` entry and not
                the held insert, and a miss entry is free beyond those
                reserved by lookups already in the compare and action stages
==============  ==========================================================

An insert, a fill and a scan step write the macros in their action stage, so
nothing issues in the two cycles after one of them. This is the only stall
that the macros' single port needs. It makes every read follow the last write
of its set, and
it means that no operation is in the compare stage while one of these three is
in the action stage. A scan step also rests one cycle more, so that lookups
get every fourth cycle during a flush.

Two bypasses complete the compare stage's matches:

* If the lookup in the action stage opens a fill in this cycle, and the
  compare stage holds the same header, the compare stage takes that new miss
  entry as the live fill.
* A write-back entry whose B response arrives in the compare cycle is left out
  of the match, because the lookup would otherwise wait for a B response that
  never comes.

The macros' read enable does not wait for the arbiter. It is high whenever a
candidate is waiting and no write is in progress, and the read address comes
from the candidate priority without the stall terms. When the chosen
candidate then stalls, one read is simply not used. This keeps the queue's
pending-region compare off the macros' address pins.

Miss entries
------------

Each miss entry holds one lookup (its address and ``lk_id``) from its first
miss until it is answered. The entry number is the fill's ``hf_ar_id``.

=============  ==================================================================
State          Meaning
=============  ==================================================================
``FREE``       unused
``WAIT_AR``    fill to be requested
``WAIT_R``     fill requested, also while the request sits in the AR register
``READY``      fill response stored, waiting to install
``FILL``       install in the pipeline
``PARK_MISS``  waits for the live fill of the same header (entry ``wait_index``)
``PARK_WB``    waits for a B response, because its header is being written back
``REPLAY``     woken, looks up again
``RETRY``      the replay is in the pipeline
=============  ==================================================================

``WAIT_AR``, ``WAIT_R``, ``READY`` and ``FILL`` form the live fill of a header
unless the entry's ``drop`` flag is set. At most one entry is the live fill of
any header. A fill that an insert has overtaken keeps its entry, with ``drop``
set, until its R beat arrives, because its AXI ID is still in flight.

A parked entry wakes when the live fill it waits for is answered, or on any B
response for ``PARK_WB``, and then replays. A replay that misses again
resolves as a new miss would. A stored fill response takes 64 bits in each
entry, because R beats are always accepted and the pipeline may be busy.

Write-back buffer
-----------------

The buffer keeps four headers in order. Each goes out as AW, then W, and B
responses come back in order on ID 1, so the head entry leaves with each B. An
action stage can push two entries in one cycle: the evicted victim first, then
a header written through during a flush. Lookups see every entry until its B
response, as described under ordering rules.

Replacement
-----------

Each set keeps three pseudo-LRU bits in ``rfc_hc_lru``. Bit 0 selects a pair
of ways (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 selects the way in
pair 0 and bit 2 the way in pair 1. The compare stage takes, in this order:

1. the way that hits,
2. the lowest-numbered invalid way,
3. way 2 plus bit 2 when bit 0 is 1, else way 0 plus bit 1.

A lookup or replay that hits, a fill that is installed and every insert then
mark their way as used. Bit 0 is set to point at the other pair, and the bit
of the way's own pair to point at the other way of that pair. The third bit
keeps its value. A lookup that misses, a failed fill and a scan step leave the
bits alone, and the invalidation after reset clears them.

The bits are read in the compare stage and written at the end of the action
stage. An operation that issues in the cycle right after another one on the
same set therefore sees the bits from before that operation. Operations on one
set that issue two or more cycles apart follow the rule exactly.

The table follows one set from the state that fills of headers A, B, C and D
leave behind: ways 0 to 3 in that order and all three bits at 0. Note that at
step 2 a true LRU order would replace B.

====  ======  ======  ===  ====================
Step  Lookup  Result  Way  Bits 0, 1, 2 after
====  ======  ======  ===  ====================
1     A       hit     0    1, 1, 0
2     E       miss    2    0, 1, 1
3     C       miss    1    1, 0, 1
4     B       miss    3    0, 0, 0
5     D       miss    0    1, 1, 0
6     C       hit     1    1, 0, 0
====  ======  ======  ===  ====================

The flush run of the top-level testbench runs the four fills and these six
lookups in all 256 sets at once and checks every header fill at the AXI port.

Ordering rules
--------------

These are the rules of the header cache. The ordering rules of the Kaduna-RFC
specification (section Ordering rules) are met through them.

1. A header is installed only by an insert, which the payload buffer offers
   after the B responses of its payload. A lookup at the head of the queue
   waits while its header matches a valid ``pend_addr`` entry, and also while
   it matches the insert held in the insert register. The payload buffer
   clears a pending entry on the edge of the insert handshake, so the second
   compare covers the cycles between that edge and the insert's issue.
2. A lookup that misses on a header in the write-back buffer waits for a B
   response and looks up again. It never fills from memory while a
   write-back of the same header is outstanding. A miss on any other header
   fills at once, even while write-backs wait for their B responses.
3. An insert installs its header whether or not a fill of it is in flight. If
   a live fill exists, the insert answers that fill's lookup with the inserted
   header in the same action stage, and the fill's data is dropped when it
   arrives. An R beat that arrives in that same cycle is dropped too.
4. A lookup that misses on a header with a live fill waits for that fill and
   then looks up again. So one header never has two fills, and never two
   copies in the cache.
5. Answers can pass each other. A hit passes a miss, and fills complete in the
   order memory returns them.
6. A flush samples ``pend_valid``, waits until each sampled entry has cleared,
   the insert register is empty and no insert is in the pipeline, and then
   scans all 256 sets. A scan step writes back the first dirty way of its set,
   clears the dirty bit and stays on the set until it is clean. When the last
   set is clean the flush counts the write-backs still outstanding and
   completes on the last of their B responses. Every region taken before
   ``flush_start`` is therefore in memory at ``flush_done``, unless a write
   failed.
7. From ``flush_start`` until ``flush_done``, an insert is installed clean and
   written back at once. An insert keeps two buffer entries free for that
   reason, one for a dirty victim and one for the header itself.
8. A failed fill is never installed. Its lookup gets ``lk_rsp_error`` with zero
   data, and the next lookup of that header fills again.
9. A header lost to a write error is answered with ``lk_rsp_error``. A region
   whose payload write failed stays pending and is offered with ``ins_lost``.
   Its insert writes no macro and adds the header to four lost-header
   registers. A failed write-back adds its header too, unless an insert of the
   header has passed the action stage since the push. The compare stage
   matches every lookup and replay against these registers and against the
   entry that a failing B frees in that cycle. The action stage answers a
   match with zero data, allocates no miss entry and counts a lookup as a
   miss. An insert of the header removes it, and all of them clear once 32
   lookups have left the queue after the last loss. That covers every lookup
   of a fetch taken before ``FB_WERR`` was set, because at most 24 region
   descriptors wait ahead of the queue's head and one more lookup can leave
   before the bit is set. A fifth loss while four headers are held turns every
   lookup and replay into an error until they clear.

Flush timing
------------

A scan step issues every fourth ``CLK`` cycle while no insert, fill or replay
waits and the write-back buffer holds at most three headers. The scan stays
on a set with *d* dirty headers for *d* steps and on a clean set for one, so a
flush takes 256 + *E* steps, where *E* counts the dirty headers beyond the
first of each set. Each step on a dirty set pushes one write-back. On an
otherwise idle block whose AW channel is always ready, the write-backs of a
flush therefore reach AW exactly 4 ``CLK`` cycles apart for each scan step
between them. The flush run of the top-level testbench checks this spacing
with sets of one and two dirty headers.

Invalidation and reset
----------------------

``rst`` clears the pipeline, the miss entries, the write-back buffer and the
flush, and starts the invalidation. For 256 cycles the unit writes zero to the
four tag macros of one set a cycle and clears that set's pseudo-LRU bits.
``init_busy`` stays high and both ``lk_ready`` and ``ins_ready`` stay low
meanwhile. A lookup that is already offered is taken in the first cycle after
``init_busy`` falls. Dirty headers are lost, as Kaduna-RFC interface (section
Resets) states for ``rst_n``. A ``flush_start`` during invalidation is accepted, and its scan
begins once invalidation ends.

Protocol models
---------------

Two Murphi models in ``formal/`` describe the header cache and were checked
with rumur before the RTL was written. ``make model`` runs both, with 4
threads and stuttering deadlock detection, and fails when either fails or runs
past five minutes.

``hc_protocol.m`` holds the messages between the cache, memory, the payload
buffer and fetch issue, each handled in one step. Memory answers fills in any
order across IDs, takes write-backs and answers B in order, and may answer any
of them with an error. A message that its receiver's state does not expect (an
R for an entry that waits for none, a B with no write-back outstanding, an
answer for a lookup that is not outstanding) is an error.

``hc_pipeline.m`` runs the pipeline above cycle by cycle, with the lookup
queue, the insert register, the miss entries, the AR register, the write-back
buffer and the flush. It has only the stalls and bypasses of this chapter.

Both models check these properties:

* Ownership. No two ways hold the same header, and no header has two live
  fills.
* Data. A lookup returns a header at least as new as the last one taken at the
  compressor port before the lookup was accepted, and never one that was not
  installed. The cache, the write-back buffer and memory together always hold
  the last installed header, and memory never moves back to an older one.
* Order. At ``flush_done`` memory holds every header of a region taken before
  ``flush_start``.
* Deadlock. Every state can reach the end of all work. Each model bounds its
  lookups, regions and flushes, so a stuck state is reported by rumur's
  deadlock check. A ``cover`` for each collision of interest shows that it is
  reached, and an unreached ``cover`` fails the run.

Results of the last ``make model``, run with ``MODEL_THREADS=3``:

=================  =======================================  ==========  =====  ======
Model              Size                                     States      Time   Result
=================  =======================================  ==========  =====  ======
``hc_protocol``    1 set, 2 ways, 3 headers, 2 miss         6,762,792   75 s   pass
                   entries, 2 write-back entries, 3
                   lookups, 2 regions, 1 flush
``hc_pipeline``    1 set, 2 ways, 3 headers, 3 miss         10,489,574  134 s  pass
                   entries, 2 write-back entries, 3
                   lookups, 3 regions, 1 flush
=================  =======================================  ==========  =====  ======

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* There is one set, so the scan is one set long and set indexing is not
  checked. Three headers in two ways force evictions.
* Lookup IDs and headers are symmetric (scalarsets), and header contents are
  version numbers up to 2.
* Invalidation after reset, and reset itself, are not modeled. Both start
  from an empty cache.
* ``hc_pipeline`` accepts AR, AW and W in the cycle they are offered, and lets
  at most one event from outside (lookup, region, payload end, R, B, flush
  request) happen in each cycle. Back-pressure on the AXI channels and two
  outside events in one cycle are left to the testbench.
* The pseudo-LRU victim is modeled exactly for two ways, but not for four.
* ``hc_protocol`` marks a header lost to a write error and skips it in the
  data check. ``hc_pipeline`` models rule 9 and checks every answer without an
  error, but holds any number of lost headers for as long as no insert
  replaces them, so the four registers, the window of 32 lookups and the
  fallback are not checked.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The first run of ``hc_pipeline`` failed. In that version a fill in the
pipeline no longer counted as the live fill of its header. A lookup reached
the action stage in the cycle when the fill of its header entered the compare
stage, found no live fill, and opened a second one, so the header would have
been installed twice. After the fix a fill counts as live until it is
installed. With the matches later moved to the compare stage, no lookup can
see an entry in the ``FILL`` state any longer (the model passes without it),
but the rule stays.

Each of the following rules was removed in a copy of ``hc_pipeline`` once, to
see the model fail:

=================================================  ===================================
Rule removed                                       Failure
=================================================  ===================================
a miss waits for a write-back of its header        stale header returned
the head lookup waits for the held insert          stale header returned
an insert keeps two buffer entries free            write-back buffer overflow
the compare stage takes a fill opened in the       two live fills of one header
same cycle
the match leaves out the entry that B frees now    deadlock
a lost region adds a lost header                   stale header returned
a failed write-back adds a lost header             stale header returned
the compare stage matches the entry that a         stale header returned
failing B frees
=================================================  ===================================

Directed tests
--------------

Each finding above is a directed test of the unit testbench
(``tests/unit/hc_tb.sv``). The testbench engineer can reach the same
collisions at the block's ports by holding the memory model's responses as
described.

=====================  ===========================================================
Test                   What it sets up and what must hold
=====================  ===========================================================
``hit_latency``        A lookup of an installed header with the pipeline idle.
                       The answer must come three edges after the handshake.
``fill_collide``       A lookup misses and its R is held. A second lookup of the
                       same header follows, and the R is released 0 to 7 cycles
                       later, so that the second lookup meets the fill in every
                       stage. Only one fill may be sent. This is the first
                       counterexample above.
``back_to_back``       Two lookups of a missing header 0 to 3 cycles apart. Only
                       one fill may be sent.
``insert_wins``        A lookup misses and its R is held. The same header is then
                       inserted, and the R is released 0 to 23 cycles later, so
                       that it arrives before, with and after the insert's action
                       stage. Both lookups must return the inserted header.
``wb_pop_race``        A dirty header is evicted and its B is held. A lookup of
                       it follows, and the B is released 0 to 6 cycles later, so
                       that it arrives while the lookup is compared. The lookup
                       must be answered with the header.
``wb_inflight``        A dirty header is evicted and its B is held for 60 cycles.
                       A lookup of it must be neither answered nor filled until
                       the B arrives, and then returns the written header.
``pend_wait``          A lookup of a region whose header is pending must wait and
                       return the new header. Then three write-backs are held at
                       AW so that the next insert waits in the insert register.
                       A lookup of that header must wait for it.
``errors``             A fill answered with an error gives ``lk_rsp_error``, zero
                       data and ``read_error``, and the next lookup fills again.
                       A write-back answered with SLVERR gives
                       ``writeback_error``.
``reset_mid``          Random traffic, then ``rst`` for 32 cycles. Invalidation
                       must take 256 cycles, a lookup held at the port must be
                       taken in the first cycle after it, a flush requested
                       during invalidation must complete, and lookups must then
                       return what memory holds.
``flush``              A flush while regions are pending and inserts keep coming.
                       A lookup issued once the scan has begun must be answered
                       within 40 cycles.
                       At ``flush_done`` memory must hold every region taken
                       before the request.
``flush_pend``         A region is taken and its payload is held for 1,500 cycles
                       across a flush request. The flush must not complete until
                       the header is written.
``flush_full_buffer``  Three write-backs are held at AW, a flush starts, and a
                       header is inserted into a set of dirty ways. No write-back
                       may be lost.
``lost_fourth``        Three lost-header registers hold H1 to H3 and the
                       write-back of a dirty H4 fails. H4 must take the fourth
                       register without the fallback, a lookup of a header in
                       the cache must be answered without ``lk_rsp_error``, and
                       lookups of H1 to H4 with it.
``lost_collide``       As ``lost_fourth``, with a second lost insert of H1 in the
                       action stage in the cycle of H4's failed B. The test
                       checks in the design that the two met, and the answers
                       must be the same as in ``lost_fourth`` (review finding
                       R1).
``lost_fifth``         A fifth header is lost after H1 to H4. Every lookup must
                       be answered with ``lk_rsp_error`` until 32 lookups have
                       left the queue, and a lookup after that without it.
=====================  ===========================================================

The random tests (``random``, ``random_errors``, ``random_flush``) mix
lookups from a pool of 12 headers in two sets, inserts, flushes, random AXI
ready, latencies between 4 and 80 cycles, reordered fills and, in
``random_errors``, 5% error responses on fills, write-backs and payloads.

Every test checks each answer against the headers taken at the compressor
port, the AXI rule that valid and payload hold until ready, that W follows AW,
that no AR reuses an ID in flight, that the pulses add up, and that no control
output is unknown after reset. It ends with a flush, after which memory must
hold the last header of every region and no tag may be dirty or duplicated.

Running the testbench
~~~~~~~~~~~~~~~~~~~~~

``tests/unit/hc_run.sh`` builds the testbench with Verilator in
``build/unit_hc/sim`` and runs every test, the random ones with seeds 1 to 3
(set ``HC_SEEDS`` or ``HC_TESTS`` to change this, ``HC_RTL`` to build from
another RTL folder and ``HC_JOBS`` for the build threads, 4 by default). Add
``+verbose`` to a run
to print every handshake. It ends with a line ``N passed, N failed`` and exits
non-zero on a failure.

===================================  ======  ======  =================================
Run                                  Passed  Failed  Notes
===================================  ======  ======  =================================
``hc_run.sh``, seeds 1 to 8          39      0       Verilator, run ``function-01``
every test, seed 3                   15      0       four-state simulator, before
                                                     the lost-header tests
===================================  ======  ======  =================================

A random run of about 21,000 cycles answers about 3,900 lookups (70% hits)
with about 640 fills and 530 write-backs. ``random_flush`` runs 14 to 16
flushes in the same time and still answers about 1,100 lookups.

The testbench was also run against copies of the RTL with one rule removed
each. Every copy failed its directed test, except the one without the
``FILL`` clause of the live fill, which no lookup can see any longer.

Timing
------

The compare stage begins with the macros' clock-to-output time of 218 ps plus
10%, so it holds only the tag compare, the way select and the registered
matches, and the action stage works from registers alone. Two paths are
closest to the clock period:

* from the miss entries' states through the candidate priority and the
  selected entry's set to the macros' address pins
* from the action stage's matches through a miss entry's next state

A synthesis of ``u_hc`` alone at the slow corner, run by hand with ideal
clocks, 150 ps input and 300 ps output delays and no place and route, gave
14,287 cells with 2,799 flops (6,035 um2). Its estimate of the layout met the
888.9 ps clock with 5 ps to spare, and before buffering the worst path was
17.7 ps short. These are estimates and depend on the typical-only macro
model. The flow's own runs decide.

Decisions
---------

The specification and the units page left these points open. Each was settled
as follows:

* A miss on a header whose write-back is in flight waits for the B response
  instead of taking the buffered copy. Answers then come from the cache or
  memory only, and no youngest-match logic is needed.
* A fill overtaken by an insert still uses its entry until its R beat arrives,
  and ``read_error`` pulses for it if that beat is an error.
* A lookup that waits on another fill is replayed rather than answered with
  that fill's data, so only the action stage answers lookups.
* ``flush_start`` while ``flush_busy`` is high is ignored. ``flush_done`` comes
  in the first cycle after ``flush_busy`` falls.
* Replays do not check ``pend_addr`` again. The order between a lookup already
  taken and a region taken later is free.
* A lookup answered after waiting on a fill or a write-back counts as a miss.
* The victim is the first invalid way, else the pseudo-LRU way, as section
  Replacement gives it.
