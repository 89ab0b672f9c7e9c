Kaduna-RFC specification
========================

Kaduna-RFC compresses reference frames on their way to memory and
decompresses the blocks that motion compensation fetches back. Each codec core
of the 8K60 SoC has one. The block is a strip of ASAP7 standard cells and 18
SRAM macros, six times as wide as it is tall, between the codec pixel pipeline
on its north edge and the memory fabric endpoint on its south edge. Its root
clock runs at 1.125 GHz, or at 1.25 GHz in the faster speed grade, and the
block makes its own half-rate and quarter-rate clocks from it with clock
gates.

This chapter describes how the block works. The ports, registers and memory
formats are in the interface chapter, the signals between units in the units
chapter, the header cache protocol in the header cache chapter and the layout
in the floorplan chapter.

Units
-----

============================  ============  =========  ==================================
Unit                          Instance      Clock      Function
============================  ============  =========  ==================================
Clock unit                    ``u_clk``     root       test mux, three clock gates, phase
                                                       counter, ``div_phase``
Reset unit                    ``u_rst``     all        one reset synchronizer a domain
Compressor                    ``u_comp``    ``DIV4``   prediction, residuals, width codes,
                                                       packing, raw fallback, headers
Payload buffer                ``u_pbuf``    ``CLK``    128-beat FIFO, AW and W bursts,
                                                       pending regions
Header cache                  ``u_hc``      ``CLK``    4 ways, 256 sets, 8 misses,
                                                       write-back, flush, invalidation
Fetch front end               ``u_fetch``   ``DIV2``   requests, clamping, unit walk
Fetch issue                   ``u_issue``   ``CLK``    lookups, unit addresses, payload
                                                       reads, return buffer entries
AXI switch                    ``u_axi``     ``CLK``    AR, AW and W arbitration, R and B
                                                       routing
Return buffer                 ``u_rbuf``    ``CLK``    128 entries of 256 bits, two reads
                                                       a ``DIV2`` cycle
Lanes                         ``u_lane``    ``DIV2``   bit window, bit pointer, one row a
                                                       cycle each
Line stores                   ``u_lstore``  ``DIV2``   two sets of ``BANKS`` banks
Aligner                       ``u_align``   ``DIV2``   16 samples a cycle at the block's
                                                       position
AHB interface                 ``u_ahb``     ``HCLK``   AHB-Lite slave
Configuration crossing        ``u_cfgx``    both       handshake to the registers
Registers                     ``u_regs``    ``CLK``    bases, frame size, status, counters
============================  ============  =========  ==================================

The top parameter ``LANES`` sets the decoding rate. The plan is 2 lanes and 1
to 3 are supported. ``BANKS`` is ``max(2, LANES)``, so the block has 18 macros
at 1 or 2 lanes and 20 at 3.

Compression
-----------

The pixel pipeline sends each plane of a frame region by region in raster
order, and each 16x16 region as 16 rows of 16 samples. The compressor takes one
row a ``DIV4`` cycle. Rows 0 to 3 form unit 0, rows 4 to 7 unit 1, and so on.
It predicts each row from the row above in the same unit, with row 0 of a unit
predicted from the constant 512, so that every unit decodes alone. The
prediction is the gradient rule of the interface chapter. Its only dependence
on the same row is through a sum of residuals, which the decoder forms with a
parallel prefix.

Each row is coded as four width codes and four groups of residuals. A unit
whose four rows take 640 bits or more is stored raw, 10 bits a sample. Because
this is only known after the fourth row, the compressor keeps the unit's
samples until then. It packs the chosen form into 128-bit beats, starting each
unit on a beat, and writes the beats into the payload buffer.

At the end of each region the compressor builds the 64-bit header (payload
pointer and four unit lengths) and the header address from the region position
of its plane. The payload buffer issues AXI write bursts of at most 16 beats
that never cross 4 KB. Once the B responses of all the region's bursts are in,
it offers the header to the header cache. A header is therefore never visible
before its payload is in memory.

Decompression
-------------

A fetch request names a block of 1 to 23 columns and 1 to 23 rows at any
sample position. The fetch front end clamps the block to the frame and walks
the units that it covers, at most 3 unit columns and 7 unit rows. It deals the
units to line store banks by ``(unit column + unit row) mod BANKS``, so that
horizontally adjacent units lie in different banks. The fetch issue looks up
the header of every covered region, computes each unit's address, reserves
entries in the lane's ring of the return buffer and issues one AXI read a
unit.

Each lane takes one unit at a time once all its beats are in. It reads at most
three 256-bit entries, keeps a bit window and a bit pointer, and rebuilds one
row of 16 samples a ``DIV2`` cycle into its bank of the line store. The aligner
waits until every unit of a fetch is in the line store, then sends the block
as response beats of 16 samples, one a ``DIV2`` cycle. Two line store sets let
the lanes fill one fetch while the aligner reads the previous one.

Memories
--------

===============  ========================  =====  ========  ======================================
Memory           Kit macro                 Count  Clock     Organisation
===============  ========================  =====  ========  ======================================
Payload buffer   ``fakeram7_128x64``       2      ``CLK``   two 64-bit halves of each beat, 128
                                                            beats
Header tags      ``fakeram7_256x32``       4      ``CLK``   one a way: tag [39:11], valid, dirty
Header data      ``fakeram_256x64``        4      ``CLK``   one a way: one header an entry
Return buffer    ``fakeregfile_128x64``    4      ``CLK``   four 64-bit quarters of each 256-bit
                                                            entry
Line stores      ``fakeram7_64x256``       4      ``DIV2``  two sets of two banks, one row of 16
                                                            samples an entry
===============  ========================  =====  ========  ======================================

The kit's macros have a typical timing view only, with 218 ps from clock to
output and 50 ps of setup and hold. Sign-off derates them by 10%. Every timing
figure that depends on them is an estimate. The project writes its own
simulation model of each macro, because the kit ships none that is usable for
``fakeram7_128x64`` and ``fakeram7_64x256`` and its register file model has
other ports.

Clocks and dividers
-------------------

The root clock passes the test mux and then three identical integrated clock
gates. The ``CLK`` gate is enabled by a register that is 1 in operation. A
tied enable would stop the timer from passing any edge through the gate. The
``DIV2`` gate is enabled in phases 1 and 3, and the ``DIV4`` gate in phase 3,
so their outputs rise on the root edges that start phases 0 and 2, and phase
0. All three branches have the same cells, so their delays track at every
corner. ``DIV2`` and ``DIV4`` are generated clocks on the gate outputs. Their
high time is half a root period, which is legal because every register uses
the rising edge.

The phase counter, ``div_sync`` and ``div_phase`` behave as the interface
chapter states. In shift mode every register is clocked by ``SCLK`` and the
counter holds, and while ``scan_en`` is 1 the gates' test enables open all
three branches.

Crossings between ``CLK`` and the divided clocks are synchronous and have no
synchronizers. A ``CLK`` register that feeds ``DIV2`` logic, or captures
``DIV2`` signals, is enabled only in phases 1 and 3, the ``CLK`` cycles that
end with a ``DIV2`` edge. For ``DIV4`` the phase is 3. Both sides then see each
other change only on common edges. Every such path is still timed in one
``CLK`` period, so the design has no multicycle exception.

The return buffer is read twice in every ``DIV2`` cycle. The read in the
first ``CLK`` slot is held in a ``CLK`` register enabled in the second slot.
The read in the second slot is captured from the macros by the lane. Both
reach their lane within one ``CLK`` period. With one or two lanes each lane
has a slot of its own. With three lanes both slots go to the lanes that have
a read to make, and the second slot's address is held in a ``CLK`` register
loaded at the ``DIV2`` edge, so both reads of a ``DIV2`` cycle reach their
lanes at the same ``DIV2`` edge (units chapter, section Decompression side).

``HCLK`` meets ``CLK`` only in the configuration crossing, through
handshake synchronizers and held data.

Speed grades
~~~~~~~~~~~~

The block has two speed grades, and one final layout serves both. The grade
sets the root clock alone, and ``DIV2`` and ``DIV4`` follow it:

=========  ===========================  ===========================
Clock      1.125 GHz grade              1.25 GHz grade
=========  ===========================  ===========================
``CLK``    888.888 ps, 1.125 GHz        800 ps, 1.25 GHz
``DIV2``   1,777.777 ps, 562.5 MHz      1,600 ps, 625 MHz
``DIV4``   3,555.555 ps, 281.25 MHz     3,200 ps, 312.5 MHz
``HCLK``   2,500 ps, 400 MHz            2,500 ps, 400 MHz
``SCLK``   10,000 ps, 100 MHz           10,000 ps, 100 MHz
=========  ===========================  ===========================

Every other figure of this chapter is the same at both grades: the clock
uncertainties, the port budgets in ps, the insertion and skew limits of the
clock tree budget, the outline, the macros and the pin map. The port budgets
stay in ps because they stand for the neighbours' wires and the arrival of
their clock leaves, and neither gets faster when the root clock does. What
is timed in one ``CLK`` period shrinks with the grade: the crossings between
``CLK`` and the divided clocks, the bounds on ``HCLK`` to ``CLK`` paths and
on ``rst_n``, and the enable budget of the ``CLK`` gates (Enable timing).

The constraints (``constraints/rfc_func.sdc``, ``rfc_shift.sdc`` and
``rfc_flow.sdc``) take the root period in ps from the environment variable
``RFC_CLK_PERIOD`` and stop when it is not set. It is 888.888 for the
1.125 GHz grade and 800 for the 1.25 GHz grade. Two sign-off configurations
judge the same layout, and each sets the variable as a mode variable of both
modes:

==========================  =========  ==================  ==========================
Configuration               Grade      ``RFC_CLK_PERIOD``  Design description
==========================  =========  ==================  ==========================
``signoff/rfc.toml``        1.125 GHz  888.888             ``design.json``
``signoff/rfc_1250.toml``   1.25 GHz   800                 ``designs/rfc_1250.json``
==========================  =========  ==================  ==========================

Both include ``signoff/rfc_impl.toml``, which holds everything that the
grades share. ``designs/rfc_1250.json`` is generated from ``design.json`` by
``scripts/grade_design.py``, which changes only the root clock, and
``make check-grade-design`` fails when the committed copy differs. The
Makefile variable ``GRADE`` (1125 or 1250) selects the grade that the reports
judge, and ``make signoff`` runs both configurations. The layout itself
closes at 800 ps, the tighter grade, as the flow settings state.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay from ``clk`` must stay below 350 ps on ``CLK`` and 420 ps
on ``DIV2`` and ``DIV4``. A plain RVT tree with a mux and a gate in front of it
was estimated at about 433 ps, so the clock cells are SLVT and the trunks run on
M6 and M7 with a wide rule. Runs of the same scripts have moved the latest
pin by up to 10 ps, so the ``CLK`` budget keeps 15 ps of margin and sums to
335 ps. The budget below is for the slow corner, and each stage counts from
the input of its driver to the input of the next, its wire included.

==============================  =========  ============================================
Stage                           Budget     Notes
==============================  =========  ============================================
Pin driver and pin buffer       26 ps      the port's driver and the buffer at ``clk``
Test mux                        36 ps      SLVT, beside the ``clk`` pin
Clock gate                      25 ps      one of three identical gates
Trunk root and branch           90 ps      balanced binary trunk, 210 um to each tap
Tap                             40 ps      drives the stems of one quarter
Stem and branch                 71 ps      two levels of buffers in each quarter
Leaf driver                     47 ps      gate copy, leaf buffer or macro gate
Total                           335 ps     ``CLK`` limit less 15 ps of margin
==============================  =========  ============================================

Skew must stay within 80 ps inside each clock, and between ``CLK`` and
``DIV2`` or ``DIV4`` at the crossing registers, at both corners. The macros'
clock pins are hung on the register tree after it is built, because the tree
builder otherwise clocks macros well ahead of their flops.

Resets
------

==========  ======================  ==============================================
Reset       Minimum length          What it clears
==========  ======================  ==============================================
``rst_n``   32 ``clk`` cycles       all ``CLK``, ``DIV2`` and ``DIV4`` logic and the
                                    registers, then 256 ``CLK`` cycles of header
                                    cache invalidation
``hrst_n``  4 ``hclk`` cycles       the AHB slave and the ``HCLK`` side of the
                                    crossing
==========  ======================  ==============================================

``rst_n`` reaches the ``CLK``, ``DIV2`` and ``DIV4`` logic through reset
synchronizers, two edges of each clock. Its minimum covers those two
synchronizer stages on ``DIV4`` (eight root cycles), the deepest ``DIV4``
pipeline, and the crossing handshake, with margin. The phase counter runs
through the reset, so the divided clocks clock their synchronous resets, and
restarts as the interface describes (section Resets). The fall reaches the
counter through a two-flop synchronizer, and a history of the last three
``div_sync`` samples keeps a pulse from being undone by the restart.

A reset of one domain alone does this:

* ``rst_n`` alone: every ``CLK``, ``DIV2`` and ``DIV4`` register returns to
  its reset value, outstanding AXI transactions are abandoned (the fabric
  endpoint shares the reset), dirty headers are lost, and the cache clears its
  tags for 256 cycles. An AHB access in progress ends with ERROR, and new ones
  get ERROR until the reset ends.
* ``hrst_n`` alone: the AHB slave returns to idle and takes the first transfer
  after the reset. A register access that had crossed to ``CLK`` completes
  there, and its answer is dropped. The ``CLK`` side returns its handshake to
  idle once the ``HCLK`` side has.

No port accepts a transfer while the logic behind it is in reset or while the
header cache is being cleared.

Ordering rules
--------------

These rules hold wherever two requests meet on one header or one resource.
The testbench run that tests each is named in the design review chapter.

1. A header becomes visible only after its payload is written. The payload
   buffer offers it to the cache after the last B response of the region.
2. A fetch of a region that the compressor port has taken in full, but whose
   header is not yet installed, waits for that header. The payload buffer
   lists such regions (at most 8), and a lookup that matches one stalls until
   it is installed, or until its payload write fails, when the lookup returns
   an error.
3. A miss on a header whose write-back is in flight takes the buffered copy,
   or waits for the B response. If that response is an error, the lookup
   returns an error instead of the copy in memory.
4. A compressor insert to a header with a fill in flight wins. The fill's
   data is dropped and the waiting lookup gets the inserted header.
5. A flush covers every region taken at the compressor port before the flush
   request. It waits until those regions' headers are installed, writes back
   every header that is then dirty, and completes on the last of their B
   responses. Headers inserted during a flush are written through.
6. The payload buffer's single port serves the compressor first. The burst
   engine keeps a small output buffer, so ``axi_wvalid`` and its payload never
   change before ``axi_wready``. A compressor write only delays the refill of
   that buffer.
7. Fetch responses return in request order. Among the reads of one fetch the
   order is free, because each unit has its own return buffer entries and AXI
   ID.
8. Two register accesses never overlap, because the AHB slave holds
   ``ahb_hreadyout`` low until the crossing completes.

Errors
------

An error response from memory sets a sticky bit in ``ERROR`` and, where
``IRQ_EN`` allows, the interrupt.

* A failed header fill is never installed. The fetch whose lookup sent the
  fill returns that region's rows as zeros with ``fetch_rsp_error``; fetches
  that waited for it fill the header again.
* A failed payload read makes its unit's rows zeros and sets the fetch's error
  flag.
* A failed payload write loses the region's header and sets the frame
  buffer's bit in ``FB_WERR``. Every fetch of that frame buffer taken after
  the bit is set returns the error flag until software clears the bit.
* A failed header write-back loses the header, unless a newer one was
  inserted meanwhile, and sets every bit of ``FB_WERR``, because the cache
  keeps no frame buffer index with a header.
* The header cache answers every lookup of a lost header with an error until
  an insert replaces the header, or until 32 lookups have left its queue
  after the most recent loss of any header. A fetch taken before ``FB_WERR``
  was set that needs the header therefore returns its rows as zeros with the
  error flag. When a header is lost while four other lost headers are held,
  every lookup gets an error until those 32 lookups have passed (header cache
  chapter, ordering rule 9).
* A header with a unit length below 64 was never written. Its fetch returns
  zeros with the error flag.

Throughput
----------

Each lane rebuilds 16 samples a ``DIV2`` cycle, and the compressor takes 16
samples a ``DIV4`` cycle. At each grade these peaks give:

======================  =====================  ===============  ===============
Path                    Samples a cycle        1.125 GHz grade  1.25 GHz grade
======================  =====================  ===============  ===============
Decoding, one lane      16 a ``DIV2`` cycle    9.0 Gsamples/s   10.0 Gsamples/s
Decoding, two lanes     32 a ``DIV2`` cycle    18.0 Gsamples/s  20.0 Gsamples/s
Decoding, three lanes   48 a ``DIV2`` cycle    27.0 Gsamples/s  30.0 Gsamples/s
Compression             16 a ``DIV4`` cycle    4.5 Gsamples/s   5.0 Gsamples/s
======================  =====================  ===============  ===============

Both grades cover the 3.0 Gsamples/s that 8K60 needs for compression. The
specification's goals are 95% of these peaks in samples a cycle, 30.4 and
16 x 0.95 = 15.2, so they hold at either grade.

A fetch takes the longest of three times, in ``DIV2`` cycles: the rows of the
lane that the bank rule (section Decompression) gives the most units, or all
rows at ``LANES`` = 1, its aligner beats, and half its AXI read beats, because
the R channel delivers one beat a ``CLK`` cycle. The rate counts every row
that the lanes rebuild. With payload reads answered in AR order, three lanes
decode at this formula wherever the return buffer's two reads a ``DIV2``
cycle suffice, which holds for units of up to two entries (512 bits). On smooth content whose units take three beats
(two entries), back-to-back 16x2 blocks across a unit row boundary decode
33.4 samples a ``DIV2`` cycle at three lanes against a formula of 32.0, and
16x23 blocks 39.0 against 39.0, where two lanes give 32.0 for both
(``rate_tb``, run ``function-01``). A run can pass the formula, because
consecutive fetches overlap in the two line store sets. AXI lets memory
answer reads of different IDs in any order, and every payload read has an ID
of its own. Answered in another order than that of their ARs, the rate is
not specified: with reads due up to 8 cycles after AR, 16x2 blocks at three
lanes decoded up to 8.4% below the formula, and 16x23 blocks kept it (runs
``function-02`` and ``function-03``).

Workload ceiling
~~~~~~~~~~~~~~~~

The workload fetches 16x16 blocks at random positions on header hits. A block
covers 2 unit columns unless its column offset is a multiple of 16 (one case in
16), and 5 unit rows unless its row offset is a multiple of 4 (one case in 4).

===========  =======  ========  ========  =============  ======
Columns      Rows     Samples   Lanes     Aligner        Cycles
===========  =======  ========  ========  =============  ======
2            5        640       20        16             20
2            4        512       16        16             16
1            5        320       12        16             16
1            4        256       8         16             16
===========  =======  ========  ========  =============  ======

Weighted by their odds, a fetch rebuilds 589 samples in 18.8 cycles, so the
workload's ceiling is 31.3 samples a cycle. One bubble a fetch would bring it
to 29.7, below the goal. The lanes must therefore fetch each unit's first
entries ahead and change sets without a bubble.

The goal holds on content of up to 4 beats a unit while memory answers
payload reads in the order of their ARs within 32 ``CLK`` cycles (lowest
30.32 at 40). In any other order it holds within 24 cycles on content of up
to about 3 beats a unit, and on units of 4 beats it is not met (27.9 to 29.5
at 16 cycles; runs ``function-02`` and ``function-03``). The workload run
answers every read after 20 cycles.

Payload bandwidth bound
~~~~~~~~~~~~~~~~~~~~~~~

A unit of ``L`` bits takes ``ceil(L / 128)`` beats, and its four rows take 4
lane cycles over 2 lanes, so 2 ``DIV2`` cycles of the whole block. The R
channel delivers 2 beats a ``DIV2`` cycle. A fetch is therefore bound by
payload bandwidth when its units average more than 4 beats, which is more than
512 bits a unit (8 bits a sample). Raw units take 5 beats, so on raw content a
2 x 5 fetch needs 50 beats and 25 cycles, and the rate falls to 640 / 25 = 25.6
samples a cycle. The ``raw`` run measures this.

Requests in flight
~~~~~~~~~~~~~~~~~~

The fetch port takes a request while fewer than two taken requests wait for a
line store set and the region walk of the previous request has begun. With
two more requests holding the two sets, at most four fetches are in flight.
The aligner's output can still hold three one-beat responses that no longer
hold a set, so the port holds at most seven requests whose last beat has not
been taken.
A walk begins once the walk before it has ended and the front end's
descriptor register is empty or passes its descriptor on in that cycle. It
does not wait for room in the fetch issue. Ahead of the header lookups,
descriptors wait in the header cache's lookup queue (two), in the fetch issue
(four) and in the front end's register (one).

While the lookups are held, for example behind a region that is still pending
(ordering rule 2), the walks go on until seven descriptors wait. If the first
request holds the pending region and each request after the second covers one
region, the port takes requests as the table shows. The ``hazards`` run tests
both cases.

=============  ==============  ===================  ==============
First request  Second request  Descriptors waiting  Requests taken
=============  ==============  ===================  ==============
2 regions      4 regions       6                    4
1 region       6 regions       7                    3
=============  ==============  ===================  ==============

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

=====================  =========  =========  ==========  ==================
Ports                  Clock      Input      Output      Source
=====================  =========  =========  ==========  ==================
``axi_*``              ``CLK``    400 ps     440 ps      fabric, adjacent
``fetch_*``            ``DIV2``   700 ps     800 ps      codec
``comp_*``             ``DIV4``   1800 ps    1800 ps     loop filter, north
``ahb_*``              ``HCLK``   1250 ps    1250 ps     fabric
``div_sync``           ``CLK``    400 ps                 clock controller
``div_phase``          ``CLK``               440 ps      codec comparator
``hrst_n``             ``HCLK``   1250 ps                fabric
``scan_in``,           ``SCLK``   2000 ps                tester
``scan_en``
``scan_out``           ``SCLK``              2000 ps     tester
=====================  =========  =========  ==========  ==================

In the shift mode the tester drives and strobes every data pin on ``SCLK``
as well, with the same budgets. It changes an input no earlier than 100 ps
and no later than 2000 ps after the mean ``SCLK`` arrival. The 100 ps keep
the change clear of the spread of ``SCLK`` over the domains in that mode, in
which the registers of the divided clocks and of ``HCLK`` arrive up to 14 ps
after the mean and the derates time the reference register early and the
capturing register late. At a minimum of 0 ps the data pins of release 1.5
needed about 600 hold buffers for the shift mode alone (run ``hold-01``).
Every other input keeps a minimum of 0 ps at the mean arrival of its clock.

``div_sync`` comes from the clock controller mid-south, beside ``clk``, so it
takes the AXI input budget. ``div_phase`` leaves from the north edge middle and
takes the AXI output budget, because the codec compares it within one root
cycle. ``rst_n`` is asynchronous and is bound to one ``CLK`` period into the
reset synchronizers. It also closes ``comp_ready``, ``fetch_req_ready`` and
``fetch_rsp_valid`` through one gate each, within 400 ps at the pins, so a
transfer can pass only on a port edge that comes less than 400 ps plus the
port's output budget after the fall.

Scan and clock gating
---------------------

Scan is full. The flow swaps every flop for the kit's scan flop after the
floorplan and stitches the chains by location after the first global
placement. Each chain stays in one clock domain, so no lockup latch is needed,
and no chain ends on a synchronizer's first stage. The first synthesis gave
10,276 flops on ``CLK``, 3,793 on ``DIV2``, 2,662 on ``DIV4`` and 118 on
``HCLK``, which need 19 chains of at most 1,000 flops. The block has 24
chains, shared among the domains by their flop counts, to leave room for
growth. The reset
synchronizers' asynchronous flops are the only flops off the chains, because
the kit's scan flop has no asynchronous reset. In shift mode ``scan_mode`` is
1, only ``SCLK`` runs, and the reset synchronizers are held inactive.
``scan_en`` is 1 while the chains shift and 0 for a capture edge, and the
tester changes it between ``SCLK`` edges.

Clock gates
~~~~~~~~~~~

Every domain gates the clock of its wide registers with ``rfc_icg``, whose
test enable is ``scan_en``. A register group is the set of registers in one
module that load under exactly one condition. Every group of 8 bits or more
that loads under an enable has a gate of its own, and its registers load
without a hold term, so synthesis gives them no hold multiplexer. The gate's
enable is the group's load condition, together with the synchronous reset
where the group has one. Every register therefore holds the same value in
every cycle as it would on the free clock, and no latency changes.

These stay on the free clock of their domain:

* groups of fewer than 8 bits, and registers that load in every cycle,
* the clock unit, the reset synchronizers and the synchronizers of the
  configuration crossing, with its handshake registers,
* a group whose load condition depends in the same cycle on a macro's read
  data or on an input port without a register, each listed in the RTL with
  its reason.

The RTL instantiates these gates, counted in the synthesized netlist by
``make unit-size``:

=========  ==============  ===========  =====================================
Domain     Register gates  Macro gates  Units
=========  ==============  ===========  =====================================
``CLK``    196             18           issue, header cache, payload buffer,
                                        AXI switch, return buffer, registers
``DIV2``   30              4            lanes, aligner, fetch front end
``DIV4``   20              0            compressor
``HCLK``   3               0            AHB slave, configuration crossing
=========  ==============  ===========  =====================================

Each macro wrapper gates its macro's clock on access: ``ce`` on the
single-port RAMs, and ``we`` and ``re`` on the register file's write and read
clocks. A macro's read data then stays as it was in cycles without a read, in
place of the unknown value that the macro's model gives.

Enable timing
~~~~~~~~~~~~~

A gate latches its enable while its clock input is low and passes the next
rising edge. The enable must therefore reach the gate a setup time before the
edge at the gate, which comes ahead of the edge at the group's registers by
the gate's own delay and the level below it. The flow uses SLVT gates, whose
setup at the slow corner is 43 to 50 ps. The budget below also allows 10 ps
for the derate on the early branch to the gate. The enable path is the period
less these four terms, at each grade:

=========  =========  ==========  ===========  ==========  ==============  ======  ============
Clock      Grade      Period      Uncertainty  Gate setup  Gate and level  Derate  Enable path
=========  =========  ==========  ===========  ==========  ==============  ======  ============
``CLK``    1.125 GHz  888.9 ps    30 ps        50 ps       65 ps           10 ps   734 ps
``CLK``    1.25 GHz   800 ps      30 ps        50 ps       65 ps           10 ps   645 ps
``DIV2``   1.125 GHz  1777.8 ps   40 ps        50 ps       65 ps           10 ps   1,613 ps
``DIV2``   1.25 GHz   1600 ps     40 ps        50 ps       65 ps           10 ps   1,435 ps
``DIV4``   1.125 GHz  3555.6 ps   75 ps        50 ps       65 ps           10 ps   3,356 ps
``DIV4``   1.25 GHz   3200 ps     75 ps        50 ps       65 ps           10 ps   3,000 ps
``HCLK``   both       2500 ps     75 ps        50 ps       65 ps           10 ps   2,300 ps
=========  =========  ==========  ===========  ==========  ==============  ======  ============

The enable path is counted from the clock edge at the launching register to
the gate's enable pin. Enables are taken from registers or shallow logic
wherever the load condition allows it. ``HCLK`` gates take no reset term,
because ``rst_hclk`` follows the ``hrst_n`` pin without a register.

Gates in the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is a node of its clock's tree below the trunk taps, and the flow
swaps it to an SLVT gate. The flow copies each register gate until every
copy drives at most 16 registers within a half perimeter of 40 um, and
places each copy at the centre of its registers. A copy has the gate's
enable and test enable, so its registers see the same gated clock. The free
registers are clustered in the same way under leaf buffers, so that every
register of a tap has exactly one leaf driver. The leaf drivers hang on
branch buffers, and the branches on stem buffers that the tap drives, so
every register lies four cells below its tap, gated or free. After the tree,
the flow pads the early taps, and any early leaf driver, up to the latest tap
of their clock. ``HCLK`` has no trunk, its tree is left to the tree builder,
and its target is the mean latency of its free registers. A macro's gate
stands at the macro's clock pin in place of the macro's buffer, hangs on a
nearby branch, and takes the size that brings the pin nearest the target.
The insertion and skew limits of the clock tree budget apply with the gates
included.

Scan, capture and reset
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` opens every gate through its test enable, so every
register of every chain takes each ``SCLK`` edge. In capture, with
``scan_en`` at 0, each gate follows its enable as in operation, so the
capture cycle tests the enables too. A gate's latch is not on a chain, and
its enable is observed through the group that it clocks. The synchronous
reset of a domain opens the gates of its reset groups in every reset cycle,
so a domain reset alone loads every reset value while the other domains run
on.

The test muxes of ``CLK`` and ``HCLK`` pass ``SCLK`` whenever ``scan_mode`` is
1, so in capture too every register takes ``SCLK`` edges alone, whatever
``clk`` and ``hclk`` do. The phase counter holds and the reset synchronizers
stay inactive. The ``sync`` run checks a capture through the ports. It stops
``clk``, leaves ``hclk`` running and sets ``ERROR.SYNC`` with a ``div_sync``
pulse in scan mode. ``ahb_irq`` must then rise within eight ``scan_clk``
pulses and stay unchanged between them, and ``ERROR.SYNC`` must read 1 back
in functional mode. The chains are stitched only in the layout, so the RTL
testbench shifts nothing. ``make scan-shift`` shifts every chain of the
placed netlist.

The shift constraints time capture as well. ``scan_en`` takes the tester
budget of the port table on ``SCLK``, so its change is timed at every scan
flop, every gate test enable and the register that enables the ``CLK`` root
gate (``u_clk.clk_enable_q``), at both corners. The capture edge reaches
every flop on ``SCLK``, so the paths between the functional clock domains
are single-cycle paths in this mode, and none of them is false.
