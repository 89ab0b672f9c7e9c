Kaduna-RFC interface
====================

Kaduna-RFC sits between the codec pixel pipeline and the memory fabric. You
write reference frames into it through the compressor port, it stores them in
memory as compressed payloads with one header per 16x16 region, and you read
blocks of them back through the fetch port. Software sets it up over AHB-Lite.
This page gives every port, register and data format that you need to drive
the block or to verify it.

Clocks and phases
-----------------

=========  ============  ===========  ========================================
Clock      Pin           Period       Use
=========  ============  ===========  ========================================
``CLK``    ``clk``       888.888 ps   AXI, header cache, buffers, registers
``DIV2``   (internal)    1777.777 ps  fetch port, lanes, line stores, aligner
``DIV4``   (internal)    3555.555 ps  compressor port
``HCLK``   ``hclk``      2500 ps      AHB-Lite, asynchronous to ``clk``
``SCLK``   ``scan_clk``  10000 ps     scan shift only
=========  ============  ===========  ========================================

The block divides ``clk`` by 2 and by 4 with clock gates. A two-bit phase
counter on ``CLK`` selects the root edges that pass. The phase of a ``CLK``
cycle is the counter value during that cycle:

=====  ==========================================================
Phase  The ``CLK`` cycle starts with
=====  ==========================================================
0      a rising edge of ``DIV2`` and of ``DIV4``
1      no divided edge
2      a rising edge of ``DIV2`` only
3      no divided edge
=====  ==========================================================

The counter advances by one on every root edge. Root edge *s* that samples
``div_sync`` at 1 loads phase 3, so the next root edge, *s* + 1, is a rising
edge of both ``DIV2`` and ``DIV4`` and starts phase 0. A codec divider that
restarts on the same pulse must therefore rise on edge *s* + 1.

``div_phase[1:0]`` is driven by a register that holds the phase of the current
``CLK`` cycle, so ``div_phase`` is 0 in every cycle that starts with a ``DIV4``
edge. You can compare it with your own divider on any root edge.

A ``div_sync`` pulse outside reset that samples phase 2 (so that it loads the
phase that the counter would reach anyway) changes nothing. Any other pulse
outside reset realigns the counter, which can shorten one ``DIV2`` and one
``DIV4`` cycle. The block then sets ``ERROR.SYNC`` and the interrupt, and data
in flight on ``DIV2`` and ``DIV4`` is undefined until the next ``rst_n``.

Ports on ``DIV2`` and ``DIV4`` are timed against those clocks. Drive and
sample them on the root edges that start phase 0 (``DIV4``) or phases 0 and 2
(``DIV2``).

Resets
------

==========  ==================  ==============================================
Pin         Minimum length      Resets
==========  ==================  ==============================================
``rst_n``   32 ``clk`` cycles   every ``CLK``, ``DIV2`` and ``DIV4`` register,
                                the configuration registers included
``hrst_n``  4 ``hclk`` cycles   the AHB slave and its side of the crossing
==========  ==================  ==============================================

``rst_n`` is asserted asynchronously and released synchronously inside the
block. ``comp_ready``, ``fetch_req_ready`` and ``fetch_rsp_valid`` fall as
soon as ``rst_n`` falls, within 400 ps at the pins (specification, section
Port budgets). A transfer can complete at the pins only on a port edge less
than 400 ps plus the port's output budget after the fall, which at either
grade is at most one edge of the port's clock, and the block discards that
transfer, because its logic is already in reset. The phase counter keeps running through the reset, so ``DIV2`` and
``DIV4`` clock their synchronous resets. It restarts at phase 0 on the third
root edge after the fall of ``rst_n`` (the fourth, if the fall comes within a
setup time of the first), unless ``div_sync`` was sampled at 1 on that edge or
on one of the three root edges before it. A pulse sampled on any root edge
after the fall therefore sets the phase that holds after it, so a codec
divider that restarts on the pulses stays aligned if the clock controller
pulses ``div_sync`` in every reset. A pulse during reset never sets
``ERROR.SYNC``. A pulse on the first
three root edges after ``rst_n`` rises may or may not set ``ERROR.SYNC``.

``rst_n`` is shared with the fabric endpoint, so the block abandons every
outstanding AXI transaction and discards dirty headers. After ``rst_n`` rises
the header cache clears its 256 sets, one a ``CLK`` cycle. ``comp_ready`` and
``fetch_req_ready`` stay low until ``STATUS.INIT`` falls.

``hrst_n`` must be released synchronously to ``hclk``, as AHB-Lite requires.
The slave accepts a transfer in the first ``hclk`` cycle after it. An
``hrst_n`` alone leaves the registers and all ``CLK`` logic as they are. A
register access that was crossing to ``CLK`` completes there and its answer is
dropped.

While ``rst_n`` is low, an AHB transfer gets an ERROR response. The reset
state reaches ``HCLK`` through a synchronizer, so the edges of that window are
not exact. A transfer in flight when ``rst_n`` falls can still end OKAY up to
10 ns after the fall, and such a read may return 0, because the read data on
the ``CLK`` side is already reset. A transfer that starts within 20 ns after
``rst_n`` rises can still end with ERROR, so software should wait that long
before its first access. ``test=reset_clk`` holds the block to both windows.
While either reset is asserted, no port behind it accepts a transfer. From
the eighth ``clk`` cycle of ``rst_n`` low on, ``fetch_rsp_last``,
``fetch_rsp_error``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are
0 as well. The data, tag and address outputs
hold no defined value until their port's first transfer.

Port list
---------

Outputs are driven from registers, apart from the scan outputs and
``comp_ready``, ``fetch_req_ready`` and ``fetch_rsp_valid``, which ``rst_n``
also clears directly.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ========  ==================================
Pin               Dir  Width  Clock     Function
================  ===  =====  ========  ==================================
``clk``           in   1                root clock
``rst_n``         in   1                reset of the ``CLK``, ``DIV2`` and
                                        ``DIV4`` logic, active low
``div_sync``      in   1      ``CLK``   divider restart pulse
``div_phase``     out  2      ``CLK``   phase of the current ``CLK`` cycle
``hclk``          in   1                AHB clock
``hrst_n``        in   1      ``HCLK``  AHB reset, active low
``scan_clk``      in   1                scan shift clock
``scan_mode``     in   1                1 in every test mode
``scan_en``       in   1      ``SCLK``  1 while shifting
``scan_in``       in   24     ``SCLK``  chain inputs
``scan_out``      out  24     ``SCLK``  chain outputs
================  ===  =====  ========  ==================================

In functional mode hold ``scan_mode`` and ``scan_en`` at 0.

Compressor port (``DIV4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ================================================
Pin               Dir  Width  Function
================  ===  =====  ================================================
``comp_valid``    in   1      a row is offered
``comp_ready``    out  1      the block takes the row on this edge
``comp_data``     in   160    16 samples, sample *i* in bits [10i+9:10i]
``comp_plane``    in   1      0 luma, 1 interleaved 4:2:0 chroma
``comp_sof``      in   1      first row of a frame of this plane
``comp_fb``       in   3      frame buffer index
================  ===  =====  ================================================

A row transfers on a ``DIV4`` edge with ``comp_valid`` and ``comp_ready``
both 1. You send each plane of a frame as regions in raster order, and each
region as 16 rows of 16 samples, top to bottom. Assert ``comp_sof`` with the
first row of the first region of a plane. ``comp_plane`` and ``comp_fb`` must
stay constant over the 16 rows of a region. Regions of the two planes may
interleave at region boundaries, because the block keeps a region position and
a payload pointer for each plane.

Fetch port (``DIV2``)
~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ============================================
Pin                   Dir  Width  Function
====================  ===  =====  ============================================
``fetch_req_valid``   in   1      a request is offered
``fetch_req_ready``   out  1      the block takes it on this edge
``fetch_req_x``       in   14     left column, two's complement
``fetch_req_y``       in   14     top row, two's complement
``fetch_req_width``   in   5      1 to 23 samples
``fetch_req_height``  in   5      1 to 23 rows
``fetch_req_plane``   in   1      0 luma, 1 chroma
``fetch_req_fb``      in   3      frame buffer index
``fetch_req_tag``     in   8      returned with every beat of the response
``fetch_rsp_valid``   out  1      a response beat is offered
``fetch_rsp_ready``   in   1      the codec takes it on this edge
``fetch_rsp_data``    out  256    16 samples, sample *i* in bits [16i+15:16i]
``fetch_rsp_last``    out  1      last beat of the response
``fetch_rsp_tag``     out  8      the request's tag
``fetch_rsp_error``   out  1      the response holds no valid samples
====================  ===  =====  ============================================

Responses come back in request order. A response has ``height`` rows, and
each row has one beat for ``width`` up to 16 and two beats for 17 to 23. Beat
*k* of row *j* carries the samples at columns ``x + 16k + i`` of row ``y + j``
in bits [16i+15:16i], zero-extended from 10 bits, for ``16k + i < width``.
The other containers are 0.

Coordinates outside the frame are clamped to its edge, so edge samples repeat.
For luma, column ``c`` is read at ``min(max(c, 0), W - 1)`` and row ``r`` at
``min(max(r, 0), H - 1)``, where ``W`` is 16 times ``FRAME.WIDTH`` and ``H`` is
16 times ``FRAME.HEIGHT``. Chroma keeps the parity of the column, so that Cb
repeats Cb and Cr repeats Cr: a column below 0 is read at ``c & 1``, a column
beyond the right edge at ``W - 2 + (c & 1)``. The chroma plane is ``W``
columns wide and ``8 * FRAME.HEIGHT`` rows tall, rounded up to whole regions.

``fetch_req_x`` and ``fetch_req_y`` reach 8191 at most, so in a frame wider or
taller than 512 regions no block can start beyond column or row 8191, although
``FRAME`` accepts up to 1023 regions. The testbench fetches from no frame
larger than 512 regions in either direction.

A response has ``fetch_rsp_error`` set on every beat when a header fill or a
payload read returned an error, when a header that the fetch needs has a unit
length below 64 (never written) or above 640 or was lost to a write error, or
when ``FB_WERR`` has the frame buffer's bit set. The samples of a unit whose
payload read failed, of every unit of a region whose header fill failed, was
lost or has a bad unit length, and of the whole response when ``FB_WERR``
flags it are 0; the other samples are undefined.

A fetch of a frame buffer whose ``FB_WERR`` bit is set when the request is
taken makes no header lookup and no payload read, so it adds nothing to
``CNT_HITS`` and ``CNT_MISSES``.

A fetch of a region whose last row the compressor port took at least one
``DIV4`` cycle before the fetch request, but whose header is not yet in the
header cache, waits for that header, so it returns the new samples. If that
header is lost to a write error, because the region's payload write or the
header's write-back fails, the fetch returns the region's rows as zeros with
``fetch_rsp_error``, also when it was taken before ``FB_WERR`` was set
(specification, section Errors). A fetch
accepted earlier than that may return either the old or the new header's
samples. Once a new frame of the frame buffer has overwritten a region's
payload, a fetch that reads the old header returns undefined samples.

AXI4 master (``CLK``)
~~~~~~~~~~~~~~~~~~~~~

The AXI port has 40-bit addresses, 128-bit data and 6-bit IDs. Every channel
has the usual signals: ``axi_aw{valid,ready,id,addr,len,size,burst,cache,prot}``,
``axi_w{valid,ready,data,strb,last}``, ``axi_b{valid,ready,id,resp}``,
``axi_ar{valid,ready,id,addr,len,size,burst,cache,prot}`` and
``axi_r{valid,ready,id,data,resp,last}``. ``axi_bready`` and ``axi_rready``
are always 1 outside reset, because the block reserves room for every
response before it issues the request.

=================  ======  =====  =====  ====================================
Transfer           ID      Size   Len    Notes
=================  ======  =====  =====  ====================================
payload write      0       16 B   0-15   INCR, never across 4 KB
header write-back  1       8 B    0      one strobe half
payload read       0-31    16 B   0-4    INCR, one unit, or two bursts
                                         where a unit crosses 4 KB
header fill        32-39   8 B    0      one miss entry each
=================  ======  =====  =====  ====================================

``axi_awcache`` and ``axi_arcache`` are ``0011``, ``axi_awprot`` and
``axi_arprot`` are ``000``, ``axi_awburst`` and ``axi_arburst`` are ``01``.
Once ``axi_wvalid`` is 1, it and ``axi_wdata``, ``axi_wstrb`` and
``axi_wlast`` stay unchanged until ``axi_wready`` is 1. The same holds for
``axi_awvalid`` and ``axi_arvalid`` with their payloads. Write data follows
the order of the write addresses. A write error response (SLVERR or DECERR)
on a payload write sets the frame buffer's bit in ``FB_WERR``. One on a
header write-back sets every bit of ``FB_WERR``, because the cache does not
keep the frame buffer of a header.

Payload reads leave at most one a ``CLK`` cycle. A fetch is read one region
row at a time, unit row by unit row. Once the read of the first unit that the
fetch covers in the row's last region has been taken, every later read of
that region row follows in the next ``CLK`` cycle, as long as ``axi_arready``
is 1, no header fill waits, fewer than 32 payload reads are outstanding and
the unit's lane has room for it (units page, section Fetch side). The ``raw``
run checks this on two blocks of two raw regions each, which hit in the
header cache.

AHB-Lite slave (``HCLK``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ============================================
Pin                Dir  Width  Function
=================  ===  =====  ============================================
``ahb_hsel``       in   1      slave select
``ahb_haddr``      in   12     byte address
``ahb_htrans``     in   2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in   1      1 for a write
``ahb_hsize``      in   3      only word transfers (``010``) are legal
``ahb_hwdata``     in   32     write data
``ahb_hready``     in   1      previous transfer done
``ahb_hreadyout``  out  1      this slave's transfer done
``ahb_hresp``      out  1      ERROR response
``ahb_hrdata``     out  32     read data
``ahb_irq``        out  1      interrupt, active high, level
=================  ===  =====  ============================================

Every access crosses to ``CLK``, so it takes several ``hclk`` cycles with
``ahb_hreadyout`` low. An access to an unmapped address, a size other than a
word, or any access while ``rst_n`` is low, gets the two-cycle ERROR
response. Writes to read-only fields are ignored.

Registers
---------

All registers are 32 bits on ``CLK``. ``rst_n`` resets every register to 0,
and ``STATUS`` follows its fields. Unlisted bits read 0.

======  =================  ====  ===========================================
Offset  Name               Type  Fields
======  =================  ====  ===========================================
0x000   ``CTRL``           RW    [0] ``COMP_EN``, [1] ``FETCH_EN``. 0
                                 holds ``comp_ready`` or ``fetch_req_ready``
                                 at 0; rows and requests already taken
                                 complete
0x004   ``FLUSH``          RW    [0] write 1 to start a flush, reads 1 until
                                 it completes; a write of 1 while it reads 1
                                 is ignored
0x008   ``STATUS``         RO    [0] ``INIT``, [1] ``FLUSH``, [2]
                                 ``COMP_IDLE``, [3] ``FETCH_IDLE``,
                                 [5:4] phase counter. ``COMP_IDLE`` is 0
                                 while any row taken at the compressor
                                 port, or its region, is still coded,
                                 written or installed; ``FETCH_IDLE`` is 0
                                 until every taken fetch has returned its
                                 last beat
0x00C   ``ERROR``          W1C   [0] ``RERR``, [1] ``WERR``, [2] ``SYNC``,
                                 [3] ``FLUSH_DONE``
0x010   ``IRQ_EN``         RW    [3:0] enables for the bits of ``ERROR``
0x014   ``FB_WERR``        W1C   [7:0] sticky write error of each frame
                                 buffer
0x018   ``FRAME``          RW    [9:0] ``WIDTH`` in regions (1 to 1023),
                                 [25:16] ``HEIGHT`` of luma in regions
0x01C   ``CHROMA_HDR``     RW    [23:0] header index of the chroma plane's
                                 first header
0x020   ``CHROMA_PAY``     RW    [23:0] payload pointer of the chroma plane's
                                 first region, in 16-byte beats
0x02C   ``HDR_STRIDE``     RW    [11:0] ``STRIDE``, pitch of the header rows
                                 in regions (0 to 4095)
0x040   ``HDR_BASE0`` ..   RW    [27:0] address bits [39:12] of the frame
0x05C   ``HDR_BASE7``            buffer's headers, at offset 0x040 + 4n
0x060   ``PAY_BASE0`` ..   RW    [27:0] address bits [39:12] of the frame
0x07C   ``PAY_BASE7``            buffer's payloads, at offset 0x060 + 4n
0x080   ``CNT_REGIONS``    RW    regions whose headers were installed; a
                                 write clears
0x084   ``CNT_FETCHES``    RW    fetch responses completed; a write clears
0x088   ``CNT_HITS``       RW    header lookups that hit; a write clears
0x08C   ``CNT_MISSES``     RW    header lookups that missed; a write clears
======  =================  ====  ===========================================

``ahb_irq`` is the OR of ``ERROR`` and ``IRQ_EN``, bit by bit. ``RERR`` is
set by an error response to a header fill or a payload read, ``WERR`` by one
to a payload write or a header write-back, ``SYNC`` by an out-of-phase
``div_sync`` and ``FLUSH_DONE`` when a flush completes. A write of 1 to a W1C
bit in the same cycle as the event that sets it leaves it set. Change
``FRAME``, ``HDR_STRIDE``, the bases and the offsets only while ``COMP_EN``
and ``FETCH_EN`` are 0 and the block is idle.

Memory format
-------------

Headers
~~~~~~~

Each plane of a frame buffer has one 64-bit header for each 16x16 region, in
raster order. Consecutive rows of regions have their headers ``S`` headers
apart, where ``S`` is the effective stride::

    S = max(HDR_STRIDE.STRIDE, FRAME.WIDTH)

The header of region (``rx``, ``ry``) of plane ``p`` in frame buffer ``n`` is
at byte address::

    (HDR_BASE[n] << 12) + 8 * (p * CHROMA_HDR + ry * S + rx)

The header index ``p * CHROMA_HDR + ry * S + rx`` must stay below 2^24 for
every region of the frame, because the compressor counts it in 24 bits.

=======  ==================================================================
Bits     Field
=======  ==================================================================
[23:0]   payload pointer of the region's first unit, in 16-byte beats from
         ``PAY_BASE[n] << 12``
[33:24]  length of unit 0 in bits
[43:34]  length of unit 1 in bits
[53:44]  length of unit 2 in bits
[63:54]  length of unit 3 in bits
=======  ==================================================================

A region holds four 16x4 units, unit 0 on top. Each unit starts on a beat.
Unit *k* starts ``ceil(len0 / 128) + ... + ceil(len(k-1) / 128)`` beats after
the payload pointer. A length of 640 means that the unit is stored raw. A
coded unit is always shorter than 640 bits and at least 64 bits long, so a
length below 64 marks a header that was never written.

The payload pointer of a plane starts at 0 for luma and at ``CHROMA_PAY`` for
chroma with each ``comp_sof``, and advances by the beats of each region,
modulo 2^24. Payload addresses wrap modulo 2^24 beats as well. Beat *b* of a
region, counted across its units, lies at byte address::

    (PAY_BASE[n] << 12) + 16 * ((P + b) mod 2^24)

where ``P`` is the region's payload pointer, when the block writes it and
when it reads it. The sum is taken modulo 2^40. The payloads of frame buffer
*n* therefore stay in the 256 MB window that starts at ``PAY_BASE[n] << 12``,
and no burst crosses the end of the window.

Both planes share the window, and the block does not detect an overlap, so
choose ``CHROMA_PAY`` to keep the chroma payload, taken modulo 2^24 beats,
clear of the luma payload. A plane whose payload is longer than 2^24 beats
wraps onto its own start and overwrites its earliest regions, whose fetches
then return wrong samples with ``fetch_rsp_error`` at 0. A raw region takes
20 beats, so this can happen to a plane of more than 838,860 regions, such as
a raw luma plane of 1023 x 1023 regions (20,930,580 beats).

Header row stride
~~~~~~~~~~~~~~~~~

The stride lets the header array of a frame be wider than the frame, so that
you can, for example, give frames of different widths one header layout. The
headers of columns ``FRAME.WIDTH`` to ``S - 1`` of each row are not used. The
block never writes or reads them.

With ``HDR_STRIDE.STRIDE`` at its reset value 0, or at any value up to
``FRAME.WIDTH``, ``S`` equals ``FRAME.WIDTH`` and the headers lie exactly as
without a stride. A stride below the width is therefore not an error. The
block uses the width, sets no error bit, and a read of ``HDR_STRIDE`` returns
the value written. The stride applies to both planes, so choose
``CHROMA_HDR`` at least ``(FRAME.HEIGHT - 1) * S + FRAME.WIDTH`` to keep the
chroma headers clear of the luma headers.

The stride changes where a header lies, not how many regions a row has.
Every header index, and with it every header address, is formed with ``S``
in these places:

* The compressor counts the index of each plane by one a region, and from
  the last region of a row to the first region of the next by
  ``S - FRAME.WIDTH + 1``.
* The fetch front end forms the first region's header address with the
  region row times ``S``, and walks to the further regions of the block with
  row steps of ``S`` and ``2 * S``.
* Header cache fills and dirty write-backs use the address that the fetch or
  the compressor formed, and a lookup waits for a pending region by comparing
  those addresses.

``FRAME.WIDTH`` keeps bounding the frame:

* The fetch front end clamps a block to the last region column,
  ``FRAME.WIDTH - 1``.
* The aligner clamps sample columns to ``16 * FRAME.WIDTH`` as section Fetch
  port states.
* The compressor ends a row of regions after ``FRAME.WIDTH`` regions, by a
  column count of its own for each plane that restarts with ``comp_sof``.
* ``CNT_REGIONS`` counts installed headers, wherever they lie.

Set the stride, like ``FRAME``, while ``COMP_EN`` and ``FETCH_EN`` are 0 and
``STATUS.COMP_IDLE`` and ``STATUS.FETCH_IDLE`` are 1. The value then holds
for every frame that you compress or fetch after ``COMP_EN`` or ``FETCH_EN``
is set again. If the stride changes while a port is enabled, nothing hangs
and no error bit is set, but headers in flight may be placed or looked up
with either value. The compressor takes ``S`` at the last region of each row,
so a row placed after the change starts ``S`` headers, with the new ``S``,
after the row before it, and the frame can end up in neither layout. A fetch
takes ``S`` once for all its regions, so it reads one of the two layouts.
Compress the frame again after such a change.

``HDR_STRIDE`` is a ``CLK`` register and is written through the
configuration crossing like every other register. The fetch front end on
``DIV2`` and the compressor on ``DIV4`` keep copies that load from it on
every edge of their own clock, as they do for ``FRAME``. ``CLK``, ``DIV2``
and ``DIV4`` come from one root, so these are synchronous paths timed in one
``CLK`` period, with no synchronizer and no timing exception. Like the other
configuration registers, it loads in any phase and not only in the phases
that the units page prescribes for ``CLK`` registers feeding a divided clock
(section Crossings between CLK and the divided clocks), because its value
changes only while the units that read it are idle. The copies follow a write within two cycles of their own clock, which
is shorter than the time between two register accesses, so the access that
sets ``COMP_EN`` or ``FETCH_EN`` again finds them up to date.

The stride's registers follow the rules of the specification, section Scan
and clock gating, with no exception. The 12-bit register in ``u_regs`` loads
under its own clock gate on a write or a reset. The copies on ``DIV2`` and
``DIV4`` load in every cycle, so they stay on the free clock, and the
compressor's column counts load with the header index under its gate. Every
flop of the stride is a scan flop on a chain of its own clock domain. The
units page lists them. The register's gate is one of the ``CLK`` register
gates that the specification's gate table counts.

``HDR_STRIDE`` first appeared in release 1.3. A block of release 1.2 or
earlier forms every header address with ``FRAME.WIDTH``, which is the layout
that the reset value gives, so software written for it runs unchanged.

Coded units
~~~~~~~~~~~

A unit is coded row by row and the bits are packed from bit 0 of its first
beat upwards, beat *b* holding bits [128b+127:128b]. Bits past the end of the
unit in its last beat are 0.

For row *r* of a unit, ``up[i]`` is sample *i* of row *r* - 1 of the same
unit, and 512 for row 0. Sample ``s[i]`` is predicted as::

    pred[0] = up[0]
    pred[i] = up[i] + s[i-1] - up[i-1]        for i = 1 .. 15

and its residual is ``(s[i] - pred[i]) mod 1024``, read as a two's-complement
number in [-512, 511]. Row 0 therefore uses horizontal prediction from 512.
The decoder rebuilds a row with one prefix sum::

    s[i] = (up[i] + res[0] + ... + res[i]) mod 1024

The 16 residuals form four groups of four, group *g* holding residuals 4g to
4g+3. The width of a group is the smallest *w* in 0 to 10 for which every
residual of the group lies in [-2^(w-1), 2^(w-1) - 1], with *w* = 0 only when
all four are 0. A row is coded as:

1. four 4-bit width codes, group 0 first,
2. the residuals of group 0, then 1, 2 and 3, each as a *w*-bit two's-complement
   field, residual 4g first.

A row takes ``16 + 4 * (w0 + w1 + w2 + w3)`` bits, between 16 and 176. When
the four rows of a unit take 640 bits or more, the unit is stored raw
instead: sample *i* of row *r* in bits [10(16r+i)+9 : 10(16r+i)], 640 bits in
all. A unit whose every group has width 9 takes exactly 640 bits coded and is
stored raw.
