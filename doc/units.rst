Kaduna-RFC units
================

The top module ``rfc`` instantiates the units below. Each unit is one module
in ``rtl/``, named ``rfc_`` and the unit's name. This page gives the signals
between units, so that each unit can be built and tested on its own. The
ports, registers and memory formats are in the interface page.

Conventions
-----------

* Every register uses the rising edge. Logic resets are synchronous and
  active high (``rst``), one reset for each domain from ``u_rst``. Only the
  reset synchronizers use asynchronous flops.
* Addresses are byte addresses, 40 bits. A header address keeps bits
  [39:3].
* Valid/ready pairs follow the AXI rule: once valid is 1 it and its payload
  hold until ready.
* ``LANES`` is 1, 2 or 3, and ``BANKS`` is ``max(2, LANES)``.

Crossings between CLK and the divided clocks
--------------------------------------------

``u_clk`` gives every unit ``phase[1:0]``, the phase of the current ``CLK``
cycle. ``DIV2`` edges start phases 0 and 2, ``DIV4`` edges start phase 0.

A ``CLK`` register that feeds ``DIV2`` logic, or that captures ``DIV2``
signals, is enabled only in the ``CLK`` cycles that end with a ``DIV2`` edge
(``phase[0] == 1``). For ``DIV4`` the enable is ``phase == 3``. Both sides
then see each other's values change only on common edges, so a valid/ready
handshake across the boundary behaves as if both sides ran on the divided
clock. Every such path is still timed in one ``CLK`` period, with no
multicycle exception, so the phase enable is a functional rule and not a
timing one. Pure combinational paths across the boundary are not allowed:
every crossing signal leaves a register.

The configuration registers of ``u_regs`` are the exception to the phase
enable. They load in any ``CLK`` cycle, and the ``DIV2`` and ``DIV4`` units
copy the ones that they use into registers of their own clock on every edge.
A copy therefore takes a new value at its next edge, which is not a common
edge, and for a cycle the two sides can disagree. This is harmless because
software changes these registers only while the units that read them are
idle.

Clock and reset units
---------------------

``rfc_clk_unit`` (``u_clk``): the test mux selects ``scan_clk`` when
``scan_mode`` is 1. Three ``rfc_icg`` gates follow it: ``CLK`` (enable from a
register that is 1 outside scan shift), ``DIV2`` (enable ``phase[0]``) and
``DIV4`` (enable ``phase == 3``). In shift mode every gate's test enable is
``scan_en`` and the counter holds. Outputs: ``clk_main``, ``clk_div2``,
``clk_div4``, ``phase[1:0]``, ``div_phase[1:0]`` (port register),
``sync_error`` (one-cycle pulse on ``CLK``).

``rfc_reset`` (``u_rst``): one ``rfc_sync`` based reset synchronizer for each
of ``CLK``, ``DIV2``, ``DIV4`` and ``HCLK``, asserted asynchronously and
released after two edges of its clock. In ``scan_mode`` every output is
inactive. Outputs: ``rst_clk``, ``rst_div2``, ``rst_div4``, ``rst_hclk``
(active high), and ``rst_start`` (one ``CLK`` cycle at the start of a
``rst_n`` pulse, for the phase counter).

Configuration
-------------

``rfc_regs`` (``u_regs``, ``CLK``) holds the registers of the interface page
and drives them as plain signals:

==========================  =====  ====================================
Signal                      Width  Meaning
==========================  =====  ====================================
``cfg_comp_en``             1      ``CTRL.COMP_EN``
``cfg_fetch_en``            1      ``CTRL.FETCH_EN``
``cfg_width``               10     ``FRAME.WIDTH``
``cfg_height``              10     ``FRAME.HEIGHT``
``cfg_chroma_hdr``          24     ``CHROMA_HDR``
``cfg_chroma_pay``          24     ``CHROMA_PAY``
``cfg_hdr_stride``          12     ``HDR_STRIDE.STRIDE``
``cfg_hdr_base``            8x28   ``HDR_BASE0`` to ``7``
``cfg_pay_base``            8x28   ``PAY_BASE0`` to ``7``
``cfg_fb_werr``             8      ``FB_WERR``
``flush_start``             1      pulse, to ``u_hc``
==========================  =====  ====================================

It takes these events (one-cycle pulses on ``CLK`` unless noted):
``flush_busy`` (level), ``flush_done``, ``init_busy`` (level), ``read_error``,
``payload_write_error`` with ``payload_write_error_fb[2:0]``,
``writeback_error``, ``sync_error``, ``region_installed``, ``fetch_done``,
``lookup_hit``, ``lookup_miss``, ``comp_idle`` and ``fetch_idle`` (levels).
``fetch_done`` and ``fetch_idle`` come from ``DIV2`` registers and ``comp_idle``
from ``DIV4``, so ``u_regs`` also takes ``phase``.

``HDR_STRIDE.STRIDE`` is held in ``stride_q`` (12 bits), which loads through
its own gate ``u_gate_hdr_stride``, enabled by a write to 0x02C or by
``rst``. ``cfg_hdr_stride`` goes to ``u_comp`` and ``u_fetch``, and
``cfg_width`` to both of them too.

``rfc_cfg_cross`` (``u_cfgx``) carries one register access at a time from
``rfc_ahb`` to ``rfc_regs`` with a four-phase handshake through ``rfc_sync``
cells. Its ``CLK`` side: ``reg_req`` (level, from the handshake), ``reg_write``,
``reg_addr[11:2]``, ``reg_wdata[31:0]``, and back ``reg_ack`` (level),
``reg_rdata[31:0]``, ``reg_error``. The ``HCLK`` side also gets
``clk_in_reset``, ``rst_clk`` carried through a synchronizer.

Compression side
----------------

``rfc_comp`` (``u_comp``, ``DIV4``) codes rows and hands payload beats and
region headers to ``rfc_pbuf`` (``u_pbuf``, ``CLK``). The interface between
them is internal to the compression side.

``u_comp`` counts the header index of each plane in ``g_plane[p].next_index_q``
(24 bits) and the region column in ``g_plane[p].col_q`` (10 bits). Both load
under the plane's gate ``u_gate_next_index`` when the first row of a region
of that plane is registered. A region with ``comp_sof`` starts at column 0
and at index 0 (luma) or ``CHROMA_HDR`` (chroma). After the region in column
``FRAME.WIDTH - 1`` the column returns to 0 and the index grows by
``1 + pad_q``. After any other region the column and the index grow by 1.
The stride comes in through three registers on the free ``DIV4`` clock, which
load in every cycle beside the copies of ``CHROMA_HDR`` and ``CHROMA_PAY``:

===============  =====  ===================================================
Register         Width  Value
===============  =====  ===================================================
``width_q``      10     ``cfg_width``
``stride_q``     12     ``cfg_hdr_stride``
``pad_q``        12     ``stride_q - width_q`` where the stride is larger,
                        else 0
===============  =====  ===================================================

``u_pbuf`` to ``u_hc`` (``CLK``):

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
``ins_valid``          1      a header is ready to install
``ins_ready``          1      from ``u_hc``
``ins_addr``           37     header address bits [39:3]
``ins_data``           64     the header
``ins_lost``           1      with ``ins_valid``: the region's payload write
                              failed, so the header is lost
``pend_valid``         8      regions taken in full whose header is not
                              installed yet
``pend_addr``          8x37   their header addresses
=====================  =====  ==============================================

A header is offered only after the B responses of all its payload bursts.
A region whose payload write failed stays pending and is offered with
``ins_lost`` (header cache chapter, ordering rule 9). The compressor port stalls while all
eight pending entries are in use.

``u_pbuf`` to ``u_axi`` (``CLK``): ``pw_aw_valid``, ``pw_aw_ready``,
``pw_aw_addr[39:0]``, ``pw_aw_len[3:0]``; ``pw_w_valid``, ``pw_w_ready``,
``pw_w_data[127:0]``, ``pw_w_last``; ``pw_b_valid``, ``pw_b_resp[1:0]``
(always accepted).

Header cache
------------

``rfc_hdr_cache`` (``u_hc``, ``CLK``). Lookups from ``u_issue``:

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
``lk_valid``           1      lookup request
``lk_ready``           1      from ``u_hc``
``lk_addr``            37     header address bits [39:3]
``lk_id``              4      requester's tag, returned with the answer
``lk_rsp_valid``       1      an answer, always accepted
``lk_rsp_id``          4      the request's tag
``lk_rsp_data``        64     the header
``lk_rsp_error``       1      the fill failed or the header was lost to a
                              write error, data is 0
=====================  =====  ==============================================

Answers may come out of order: a hit can pass a miss. A lookup whose address
matches a ``pend_addr`` entry waits until that entry clears. Flush uses
``flush_start``, ``flush_busy`` and ``flush_done``; reset invalidation drives
``init_busy``.

``u_hc`` to ``u_axi`` (``CLK``): ``hf_ar_valid``, ``hf_ar_ready``,
``hf_ar_addr[39:0]``, ``hf_ar_id[2:0]`` (miss entry); ``hf_r_valid``,
``hf_r_id[2:0]``, ``hf_r_data[63:0]`` (the half that ``addr[3]`` selects),
``hf_r_resp[1:0]``; ``hw_aw_valid``, ``hw_aw_ready``, ``hw_aw_addr[39:0]``;
``hw_w_valid``, ``hw_w_ready``, ``hw_w_data[63:0]`` (``u_axi`` places it by
``addr[3]`` and sets the strobes); ``hw_b_valid``, ``hw_b_resp[1:0]``.

Fetch side
----------

``rfc_fetch`` (``u_fetch``, ``DIV2``) takes requests, clamps them to the
frame, and walks the unit array that the block covers: up to 3 unit columns
and 7 unit rows. It numbers the units of the fetch row-major, and gives each
a line store bank, ``(unit column + unit row) mod BANKS`` in absolute unit
coordinates, and a slot, its rank among the fetch's units of the same bank in
that order. Rows of unit slot *s* occupy line store rows ``4s`` to
``4s + 3``. Fetches alternate between line store sets 0 and 1.

``u_fetch`` to ``u_align`` (``DIV2``), one descriptor per fetch:

=======================  =====  ============================================
Signal                   Width  Meaning
=======================  =====  ============================================
``fd_valid``             1      a descriptor
``fd_ready``             1      from ``u_align``
``fd_set``               1      line store set
``fd_x``, ``fd_y``       14+14  request position, two's complement
``fd_width``             5      1 to 23
``fd_height``            5      1 to 23
``fd_plane``             1      for the clamp rule
``fd_tag``               8      returned on the response
``fd_ux0``, ``fd_uy0``   10+12  absolute unit column and row of the walk's
                                first unit (after clamping)
``fd_ucols``             2      1 to 3
``fd_urows``             3      1 to 7
``fd_frame_w``           14     frame width in samples
``fd_frame_h``           14     plane height in samples
``fd_error``             1      ``FB_WERR`` bit of the frame buffer
=======================  =====  ============================================

``u_fetch`` forms the header address of a block's first region from the
region row times the effective stride, and walks the block's further regions
in row steps of one or two strides. It copies ``cfg_hdr_stride`` into
``stride_q`` (12 bits) and takes ``row_stride_q``, ``max(stride_q,
width_q)`` (12 bits), from it, both on the free ``DIV2`` clock in every
cycle. The walk keeps the stride of its block in ``walk_width_q``, which is
12 bits wide and loads with the other walk registers under ``u_gate_walk``.
Clamping, ``fd_ux0`` and ``fd_frame_w`` keep ``FRAME.WIDTH``.

``u_align`` to ``u_fetch`` and the lanes: ``set_free[1:0]``, 1 while a set
holds no fetch that the aligner still has to read. It rises in the cycle of the
aligner's last line store read of a fetch, so it is not a register output.
``u_fetch`` takes a request while fewer than two accepted fetches wait for a
set, so that header lookups and payload reads of the next fetch overlap the
current one. ``u_align`` also gives ``u_fetch`` ``align_idle``, a register that
is 1 while the aligner holds no descriptor and no beat, and ``u_fetch`` reports
``fetch_idle`` only when it is 1.

Fetch *q*, counting the requests that ``u_fetch`` has taken since reset, uses
set *q* mod 2 in turn *q* / 2 of that set, and ``rd_seq`` holds *q* mod 8. Its
rows may be written once the set has been released *q* / 2 times. Because
``u_fetch`` takes a request only while fewer than two fetches wait for a set, a
fetch is never more than one turn ahead, and two bits of the turn suffice.

``rfc_issue`` (``u_issue``, ``CLK``) looks up each region's header, computes
unit addresses, reserves return buffer entries, issues payload reads, writes
the R beats into the return buffer and hands each finished unit to its lane.
The return buffer is split into one ring for each lane of ``128 / LANES``
entries (rounded down to an even number). A unit of ``n`` beats takes
``ceil(n / 2)`` entries, beat ``b`` in entry ``b / 2``, half ``b mod 2``.
Each lane also holds at most 16 units between their reservation and their
``lane_done``. ``u_issue`` works out each lane's room a cycle ahead, for every
unit size and both with and without the unit of the current cycle, so that it
can reserve entries and issue a read in every ``CLK`` cycle.

``u_issue`` to ``u_rbuf`` (``CLK``): ``rb_wr_en``, ``rb_wr_entry[6:0]``,
``rb_wr_half``, ``rb_wr_data[127:0]``.

``u_issue`` to lane *k* (a job per unit, in the order of the fetch, through a
``CLK`` register enabled on ``phase[0]``):

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
``job_valid[k]``       1      the unit's data is in the return buffer
``job_ready[k]``       1      from the lane, ``DIV2``
``job_entry[k]``       7      first return buffer entry
``job_len[k]``         10     unit length in bits, 640 for raw
``job_error[k]``       1      no data: write four rows of zeros
``job_set[k]``         1      line store set
``job_slot[k]``        4      slot, rows ``4 * slot`` to ``4 * slot + 3``
``job_turn[k]``        2      turn of the fetch on its set, modulo 4
=====================  =====  ==============================================

``u_issue`` offers a job as soon as its data is in the return buffer, which
may be before its set is free. With ``LANES`` = 1 the single lane takes the
units of both banks, and its job carries ``job_bank``. Lane *k* pulses
``lane_done[k]`` (``DIV2``) after the fourth row of a job, and ``u_issue`` then
frees that job's entries, the oldest of the lane.

``u_issue`` to ``u_axi``: ``pr_ar_valid``, ``pr_ar_ready``,
``pr_ar_addr[39:0]``, ``pr_ar_len[2:0]``, ``pr_ar_id[4:0]``; ``pr_r_valid``,
``pr_r_id[4:0]``, ``pr_r_data[127:0]``, ``pr_r_resp[1:0]``, ``pr_r_last``
(always accepted).

``u_issue`` to ``u_fetch``: ``u_fetch`` hands it one descriptor per covered
region (``DIV2`` to ``CLK``): the header address, the frame buffer, the
region's first and last unit row (0 to 3), and for each unit column of the
region the bank and slot of each unit. The encoding is internal to the fetch
side.

Decompression side
------------------

``rfc_rbuf`` (``u_rbuf``, ``CLK``) holds four ``rfc_rf_128x64`` as 128
entries of 256 bits. Each ``DIV2`` cycle has two ``CLK`` read slots. Slot 0
(phase 0 or 2) serves lane 0, and its data is held in a ``CLK`` register
enabled in slot 1. Slot 1 serves lane 1, whose data is captured from the
macros by the lane's ``DIV2`` register. Each lane drives ``rd_en[k]`` and
``rd_entry[k]`` from ``DIV2`` registers. With one or two lanes, lane 1 gets
``rd_data[1]`` at its next ``DIV2`` edge, and lane 0 one ``DIV2`` edge later,
because its read is held for a ``CLK`` cycle. With three lanes, both slots go
to the lanes that request. When all three request, the highest-numbered
lane that was not refused in the cycle before is refused. A refused lane holds
``rd_en[k]`` until ``rd_grant[k]`` is 1 and drives ``rd_wait[k]`` in the cycle
after the refusal, so it wins the next cycle. The address of the slot 1 read
is then held in a ``CLK`` register loaded at the ``DIV2`` edge and read in the
next ``DIV2`` cycle, so every lane gets ``rd_data[k]`` two ``DIV2`` edges after
its request.

``rfc_lane`` (``u_lane[k]``, ``DIV2``) reads a job's entries, keeps a bit
window and a bit pointer, and reconstructs one 16-sample row per ``DIV2``
cycle. It writes row *r* of the unit to line store row ``4 * slot + r`` of its
bank in the job's set, as 16 samples of 10 bits, and the line store
zero-extends them to 16-bit containers. It pulses
``lane_done[k]`` with ``lane_done_set[k]`` and ``lane_done_error[k]`` after
the fourth row.

Each lane counts the rises of ``set_free`` for each set. It writes a row of a
job only in a cycle after the one in which that count, a rise in that cycle
included, equals ``job_turn``, modulo 4. Until then it keeps reading entries
and unpacking rows, and holds the job's first rows in its pipeline.

``rfc_lstore`` (``u_lstore``, ``DIV2``) holds two sets of ``BANKS`` banks of
``rfc_ram_64x256``. Each bank has one write port from its lane and one read
port for the aligner, arbitrated with writes first.

``rfc_align`` (``u_align``, ``DIV2``) takes descriptors in order, waits until
the lanes have reported every unit of the fetch, a ``lane_done`` in the same
cycle included, and then sends the response beats of the interface page, one a
cycle, reading each bank at most once a cycle. It frees the set in the cycle of
its last line store read of the fetch. After the last beat has been taken at
the port it pulses ``fetch_done`` for one ``DIV2`` cycle, which ``u_regs``
samples with the phase rule.

AXI switch
----------

``rfc_axi`` (``u_axi``, ``CLK``) registers every AXI output. AR: header fills
first, then payload reads, fills take IDs 32 + ``hf_ar_id``. AW: payload
bursts and write-backs alternate when both wait, and W follows the AW order
through a small FIFO. R and B are routed by ID (``id[5]`` for R, ``id[0]``
for B).
