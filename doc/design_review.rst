Design review
=============

The plan was reviewed before design work by readers who had no part in it and
got only the requirements and the plan. Each finding below came with a failing
case worked through the plan. A second reading of the plan added the findings
S1 to S5. The table gives the fix that the specification carries and the test
or run that covers it. Runs named ``test=...`` are testbench runs, and the
status of each is in the project README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ports on ``DIV2`` and ``DIV4`` had neither their clock nor its phase at
       the boundary, so a codec divider one root edge off leaves 149 ps for
       fetch inputs and -911 ps for compressor inputs while timing passes.
     - serious
     - Registered ``div_phase[1:0]`` output with its own budget.
     - ``test=sync``
   * - R2
     - An out-of-phase ``div_sync`` during traffic shortens a ``DIV4`` cycle
       to 889 ps, and the counter had no defined start.
     - serious
     - The counter restarts at phase 0 in reset, as the interface states
       (section Resets), and runs through reset. A pulse out of phase outside reset sets ``ERROR.SYNC`` and the
       interrupt.
     - ``test=sync``, the four-state simulation
   * - R3
     - Valid and dirty bits in the tag macros survive ``rst_n``, so the first
       fetch after reset hits a stale header.
     - serious
     - 256-cycle invalidation after ``rst_n``, ports not ready until it ends,
       dirty headers discarded.
     - ``test=reset_clk``
   * - R4
     - Configuration copied from ``HCLK`` to ``CLK`` goes inconsistent when
       either reset is asserted alone, an AHB read waits forever on a ``CLK``
       side in reset, and the first AHB transfer after ``hrst_n`` is lost.
     - serious
     - One register copy on ``CLK`` behind the crossing, ERROR while
       ``rst_n`` is asserted, ``hrst_n`` used without a synchronizer, each
       side idles its handshake when the other resets.
     - ``test=reset_hclk``, ``test=reset_both``
   * - R5
     - At ``LANES`` = 1 a 23x23 fetch at offset (10, 2) needs 84 rows in one
       64-row macro.
     - serious
     - Banks by ``(column + row) mod max(2, LANES)``, two sets.
     - ``test=edges`` at ``LANES`` = 2 in the sign-off bench, and every bench
       run at ``LANES`` = 1 and 3 in ``make bench-lanes``
   * - R6
     - A unit coded in exactly 640 bits has the length of a raw unit.
     - serious
     - A code of 640 bits or more is stored raw, so 640 means raw.
     - ``test=raw``
   * - R7
     - On raw content the payload bandwidth limits decoding, so 32 samples a
       cycle holds only for well-compressed content.
     - serious
     - The specification derives the bound (Throughput, payload bandwidth).
     - ``test=raw``
   * - R8
     - The workload's ceiling is about 31.3 samples a cycle, so one bubble a
       fetch drops below 30.4.
     - serious
     - Count every rebuilt row, fetch ahead, change sets without a bubble.
     - ``test=workload``
   * - R9
     - Eight header cache macros with four 15 um channels do not fit the
       planned zone, and the return buffer cannot share an x range with a
       taller north macro.
     - serious
     - Zones derived from the LEF sizes, return buffer clear of the line
       stores.
     - floorplan check in CI
   * - R10
     - A trunk along the strip puts taps 143 ps apart, and the tree builder
       clocks macros about 150 ps before their flops.
     - serious
     - Balanced binary trunks built alike, macro clock pins hung on the
       register tree.
     - skew and insertion script after clock tree synthesis (not built yet)
   * - R11
     - An RVT tree with a mux and a gate reaches about 433 ps of ``CLK``
       insertion against 350.
     - serious
     - SLVT clock cells, M7 trunk with a double-width rule, stage budget in
       the specification.
     - insertion script at both corners (not built yet)
   * - R12
     - M8 runs parallel to the rails, so via stacks from M8 reach few of them.
     - serious
     - Via stacks from M9 down to the rails at every crossing.
     - supply check in the CI flow, sign-off grid and drop
   * - R13
     - A flush never ends while the compressor keeps inserting dirty headers.
     - serious
     - A flush covers headers dirty at its request, later ones are written
       through.
     - ``test=flush``
   * - R14
     - A failed header fill leaves its units without data and hangs the fetch,
       and a failed write-back leaves a stale header that decodes without an
       error.
     - serious
     - Failed fills are never installed and their units return flagged zeros,
       write errors set a sticky bit for each frame buffer.
     - ``test=errors``
   * - R15
     - Raw content holds the single-port payload buffer and stalls the
       compressor.
     - minor
     - Compressor writes take the port first.
     - ``test=raw``
   * - R16
     - With ``scan_en`` fixed in the flow, gates with the test enable at 1 pass
       no edge, so shift paths get no hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free.
     - sign-off timing in the ``shift`` mode
   * - R17
     - The reset synchronizers' asynchronous flops have no scan twin.
     - minor
     - They are the only flops off the chains, each listed with its reason.
     - scan shift simulation (not built yet)
   * - R18
     - Sixteen chains of at most 1,000 flops can fall short once chains are
       rounded to each domain.
     - minor
     - The chain count is set from each domain's flops after the first
       synthesis.
     - scan target check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Dropping ``axi_wvalid`` for a compressor write after the beat was
       offered breaks the AXI rule that a valid beat holds until ready.
     - serious
     - An output buffer between the macro and the W channel. The compressor
       delays only its refill.
     - ``test=hazards``, and the memory model's channel checks in every run
   * - S2
     - A fetch soon after compression returns the old header of a reused
       frame buffer, because the new one waits for its B responses.
     - serious
     - Regions taken in full but not installed are listed, and a lookup that
       matches one waits.
     - ``test=flush``
   * - S3
     - A flush completes before the headers of the last regions, still
       waiting for B responses, reach the cache.
     - serious
     - A flush first waits for the regions taken before its request.
     - ``test=flush``
   * - S4
     - The root edge on which the divided clocks restart after ``div_sync``
       was not defined, so a codec divider can differ by one root edge.
     - serious
     - The edge that samples the pulse loads phase 3, the next root edge is a
       ``DIV2`` and ``DIV4`` edge, and ``div_phase`` shows the phase of the
       current cycle.
     - ``test=sync``
   * - S5
     - Fetches across the frame edge read headers outside the frame.
     - serious
     - Frame width and height registers, signed positions, clamping in the
       walk and edge repetition in the aligner.
     - ``test=edges``

Clock-gating review
-------------------

The gating plan of the specification's section Scan and clock gating was read
by a reviewer who had no part in it, with the requirements, the plan, the
tree scripts and the release 1.0 layout. The cases were worked with the
kit's Liberty and read-only timing of that layout. The plan and the flow carry
the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate hung on a leaf like a register adds a gate and a subtree to its
       branch. With the RVT gate of the wrapper that is 80 to 120 ps, so
       ``CLK`` reaches 413 to 453 ps against 350, and ``DIV2`` 422 ps
       against 420.
     - serious
     - The flow swaps every gate to SLVT and copies it until each copy drives
       at most 32 registers within 50 um directly, in place of a leaf
       buffer. The tree builder then balances the copies against the free
       registers of each tap, and the flow pads early taps and copies.
     - the clock report of the gated layout at both corners
   * - G2
     - The enable budget took 30 ps of gate setup. Liberty gives 65 to 79 ps
       for the RVT gate at SS and 43 to 50 ps for ``ICGx2`` SLVT, the
       ``HCLK`` setup uncertainty is 75 ps, and the early branch to the gate
       costs about 10 ps of derate. The ``CLK`` budget is then about 740 ps,
       not 750.
     - serious
     - The budget table uses the SLVT gate's setup, a gate and one level of
       65 ps, a derate allowance and the ``HCLK`` uncertainty of 75 ps.
     - sign-off ``slack`` (clock gating setup) at SS, and the worst enable
       paths at placement and after routing
   * - G3
     - The macro step took each macro clock pin off its net and hung it on a
       new buffer, which bypasses the wrapper's gate. The RVT gate itself
       drives the 25 fF pin with a 357 ps slew at SS.
     - serious
     - The wrapper's gate stands in for the macro buffer. It is placed at
       the pin and takes the SLVT size and level whose latency comes
       nearest the target with a slew of at most 50 ps.
     - the tree step's log, the clock report's macro pins
   * - G4
     - Hold into the macros at FF had 8.7 to 27.3 ps of slack in release 1.0,
       and a gate that tracks the tree worse than a buffer eats it.
     - serious
     - SLVT gates, which track the SLVT tree, and hold repair at both
       corners as before.
     - sign-off ``slack`` (hold) at FF
   * - G5
     - Padding and gate levels are chosen at the slow corner on the
       placement estimate, which left about 9 ps of mismatch at FF with RVT
       gates.
     - moderate
     - SLVT gates. The clock and crossing reports measure both corners after
       routing.
     - the clock and crossing reports
   * - G6
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       change from shift to capture at every gate and scan flop is timed in
       neither.
     - moderate
     - The shift constraints leave ``scan_en`` free as a tester input on
       ``SCLK`` with the tester budget, so its change is timed at every scan
       flop, every gate test enable and the register that enables the
       ``CLK`` root gate. The capture edge reaches every flop on ``SCLK``,
       so no path of the mode is false. The flow already timed ``scan_en``
       on ``SCLK``.
     - sign-off ``slack`` in the ``shift`` mode at both corners, and
       ``make scan-enable-report`` (run ``shift-01``)
   * - G7
     - The kit's gate model passes an unknown edge for an unknown enable,
       which the register takes as a load, so the four-state run of the
       control outputs does not show an unknown enable.
     - moderate
     - The four-state bench checks the enable and test enable of every gate
       at every clock edge after reset.
     - ``make xcheck``
   * - G8
     - The reset term of a gate's enable is fixed at 0 in scan, and ``CLK``,
       ``DIV2`` and ``DIV4`` reset together apart from the staggered release.
       A gate whose enable took ``rst_hclk`` would take a port without a
       register.
     - minor
     - The reset loading of gated groups is covered by the reset tests, not
       by scan. ``HCLK`` gates take no reset term.
     - ``test=reset_clk``
   * - G9
     - Groups that load in nearly every workload cycle (lane unpack and
       rebuild, the AXI slice spares, the compressor row) gain a gate and
       save nearly nothing. The macro saving comes from the views' per-edge
       power.
     - minor
     - Kept, because the rule gates every group that loads under an enable.
       The power run of the gated layout gives the saving by group.
     - ``make power-split`` on the sign-off run
   * - G10
     - The padding sampled a gate's clock pin as a register, and every gated
       net got a root buffer of its own, one more level.
     - minor
     - Gates are not sampled as registers, and every gate is copied down to
       compact groups that it drives directly.
     - the tree step's log
   * - G11
     - The AHB write and read data registers are behind gates. An ``HCLK``
       gated branch about 80 ps from the mean fails the sign-off bar on
       port registers (5% or 30 ps of the mean).
     - minor
     - ``HCLK`` gates are hung by the same rule, towards the mean latency of
       the free ``HCLK`` registers.
     - sign-off ``clocks``
   * - G12
     - The macro gates open with ``scan_en``, so the macros take ``SCLK``
       during shift with whatever ``ce`` and ``we`` the chains set.
     - minor
     - Accepted. The macros took every shift edge before the gates too, and
       their contents after shift are undefined either way.
     - ``make scan-shift``

Review of the stem and branch tree
----------------------------------

A proposal for the tree below the trunk taps replaces the tree builder with
fixed levels. Each tap drives stem buffers (``BUFx16f``), each stem drives
branch buffers (``BUFx12f``) in groups of at most 12 within 80 um, and each
branch drives leaf drivers, which are gate copies of at most 16 registers
within 40 um or leaf buffers (``BUFx6f``) of free registers in the same
clusters. Macro gates hang on the output or input net of the nearest branch.
The findings below come from working cases through the tree step's database
of a trial of that proposal at the placement estimate, before routing, at the
slow and fast corners with the functional and shift constraints. Limits are
the specification's, with 335 ps as the ``CLK`` insertion target after its
15 ps margin. The release 1.1 figures are those of run ``signoff-06``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The latest ``CLK`` register, ``u_issue.g_table[10].header_q[34]``,
       reads 363.2 ps at the slow corner (265.2 ps fast) against 335 ps,
       already past the 355.4 ps that release 1.1 read after extraction.
       Its path is the tap (215.1 ps), stem ``clock_stem_clk_0_3``, branch
       ``clock_branch_clk_0_31`` 78 um away (323.9 ps, 71.8 ps for that
       stage), and an ``ICGx4`` copy of 16 registers (359.0 ps). Stems are
       grouped with no span limit and placed half way to their branches, so
       stem nets reach up to 143 um of half perimeter. The same long stage
       makes the latest ``DIV2`` register
       (``u_lane[1].u_lane.rebuild_turn_q[1]``, 88.6 um and 66.7 ps, 342.9 ps) and the latest ``DIV4`` register
       (``u_comp.row_plane_q``, 99.6 um and 57.8 ps, 331.3 ps).
     - serious
     - Stem groups are bounded to 100 um (``stem_span``). The stems stay
       half way to their branches, which gave the earliest tap targets of
       the placements tried (run ``tree-01``). Sizing the late leaf drivers
       and their branches up moved none of them, so late ones are still
       left as they are.
     - run ``signoff-07``, clock report: latest ``CLK`` register 319.9 ps
       and latest pin 328.6 ps slow, 221.6 ps fast
   * - C2
     - The macro gates are hung after the padding and the spread report.
       Both way 0 header cache gates (``ICGx5``) hang on
       ``clock_stem_clk_0_3`` 129 um from it, so the tag macro clock reads
       353.4 ps slow and 259.4 ps fast, and the data macro 352.7 ps, over
       both 335 and 350 ps. Their wire also delays every branch of that
       stem. With the two gates taken off the net, the register of C1 reads
       346.1 ps instead of 363.2 ps. The step's log gives the latest gated
       ``CLK`` branch as +26.4 ps of the 324.7 ps target, and the database
       holds +38.5 ps. The line store gates of the first set hang on
       ``clock_stem_div2_2_1`` 87 um away, and their macros read 351.5 ps,
       31 ps after the ``DIV2`` target and the latest ``DIV2`` pins.
     - serious
     - A macro gate hangs on the output net of one of the three branches of
       its clock nearest to its pin, or on the stem net above the nearest
       branch only when that stem stands within 50 um
       (``macro_stem_reach``). The gates are still hung and sized after the
       padding, and no macro got a branch of its own. The macros are now the
       latest pins of ``CLK`` and ``DIV2``.
     - run ``signoff-07``, clock report: ``CLK`` macros 290.1 to 328.6 ps, ``DIV2`` macros 294.4 to 314.1 ps, slow corner
   * - C3
     - Every register was to lie four cells below the tap input, but the
       padding puts one or two buffers between branch and leaf driver for
       4,047 of 10,278 ``CLK`` registers, 2,073 of 4,253 ``DIV2`` and 410 of
       2,662 ``DIV4``. The trial holds 510 gate pads and 3 tap pads,
       against 51 and 6 in release 1.1. Pads are sized at the slow corner,
       and at the fast corner the earliest ``CLK`` register sits behind a
       ``BUFx4`` pad (``u_issue.g_lane[1].u_lane.g_entry[9].queue_q[22]``,
       212.2 ps fast, 312.1 ps slow). ``CLK`` skew is 54.3 ps slow and
       53.0 ps fast, against 52.7 ps and 39.0 ps on the extracted layout of
       release 1.1, and
       54.3 ps of it lies inside the tap of the first slice (free
       ``u_axi.u_aw.out_q[34]`` at 308.9 ps, gated ``header_q[34]`` at
       363.2 ps).
     - moderate
     - Not fixed in release 1.2 (333 pads in run ``signoff-07``). Closed
       in release 1.4: the tree is balanced by cell size and pads only what
       sizing leaves more than 12 ps early, one pad at most. On the release
       1.4 layout 1,985 of 10,276 ``CLK`` registers, 16 ``DIV2`` and 10
       ``DIV4`` sit behind one pad and none behind two, against 3,451, 360
       and 33 (2 behind two) for the release 1.2 tree on the same
       placement, and the pads draw 0.81 mW against 2.88 mW (review of the
       tree balanced by size).
     - run ``signoff-07``, clock report: ``CLK`` skew 61.0 ps slow and 46.8 ps fast, every skew limit met; run ``tree-03``, pads and registers behind them
   * - C4
     - Copies of 16 registers within 40 um give 1,087 copies against 581,
       and an enable or test enable net reaches every copy. The compressor's
       image gate has 63 copies on a 65-load enable net, the row gate 37,
       and the test enable nets that feed copies reach up to 83 loads. Two
       enable and six test enable nets pass the sign-off fanout limit of 32. At the placement estimate with
       the built tree, the worst enable slack at the slow corner is
       -270.6 ps on ``CLK`` (``u_hc.u_gate_compare.u_cell_copy10`` from
       ``u_hc.compare_valid``, an ``OR3x1`` driving 15 enable pins over
       56.6 fF in 250.5 ps) and -29.6 ps on ``DIV2`` (copies of
       ``u_lane[1].u_lane.u_gate_rebuild``, a ``NOR2xp33`` driving 16 pins in
       622.6 ps). Release 1.1 ended at +104.5 ps on ``CLK`` after repair.
     - serious
     - No change to the structure. The repair stage buffers the enable and
       test enable nets, and the enables close on the final layout.
     - run ``signoff-07``: ``make enable-report`` worst final enable +166.3 ps on ``CLK`` and +381.6 ps on ``DIV2``, sign-off ``slack``
       and ``electrical`` passed
   * - C5
     - Clock pins of one tap differ by up to 39.5 ps at the fast corner
       across a timed hold path (``u_lane[1].u_lane.ls_wr_en`` into a line
       store macro). Between registers, ``u_align.address_last_q`` launches from copy 4 of
       the address gate and ``u_align.select_last_q`` captures from copy 4 of
       the select gate, both below tap ``clock_trunk_div2_2_2``, with 27.4 ps
       of skew and -1.4 ps of hold slack before repair. At the fast corner
       279 endpoints fail hold between clock pins of one tap (-1,243.5 ps
       in total) and 440 between taps.
     - moderate
     - Hold repair at the fast corner as before. In the build of commit
       02423ef the post-route ECO found hold 2.0 ps short and added 741 hold
       buffers (run ``tree-01``), and in run ``signoff-07`` the repair stage
       alone closed it.
     - run ``signoff-07``, sign-off ``slack`` (hold) at the fast corner
   * - C6
     - At a crossing, ``u_lane[0].u_lane.rd_en`` (``DIV2``, behind a
       ``BUFx4`` pad and a leaf buffer, 202.7 ps early arrival) launches
       into the read enable of the first return buffer quarter, whose read
       gate hangs on ``clock_branch_clk_2_33`` 42 um away (247.8 ps late
       arrival). Hold slack at the fast corner is -20.9 ps before repair,
       and ``DIV4`` to ``CLK`` has 213 failing endpoints (worst -17.3 ps,
       into the lower payload buffer RAM). The crossing skews pass at 17.3 to 46.8 ps.
     - minor
     - Hold repair at both corners, as before.
     - run ``signoff-07``, crossing report: worst crossing hold +27.0 ps (``CLK`` to ``DIV2``, fast), sign-off ``slack``
   * - C7
     - In shift mode ``SCLK`` reaches the ``HCLK`` registers at 442.0 to
       453.0 ps slow and 338.8 to 346.2 ps fast, but the other three trees
       at 285.4 to 350.5 ps and 196.3 to 255.5 ps. The 35 configuration
       read paths from ``u_regs.rdata_q`` to ``u_cfgx.rdata_q``, bounded
       without hold in the functional mode, are one clock in shift with
       130.4 ps of skew, and fail hold by up to 137.8 ps at the fast corner
       before repair. The proposal leaves ``HCLK`` as it is, so release 1.1
       is likely to share this case, which was not measured on its layout.
     - moderate
     - No change. The flow's constraints leave ``scan_mode`` free, so its
       hold repair sees these paths, and run ``shift-01`` found them timed
       and passing on the layout of release 1.1 too. The post-route ECO now
       also repairs hold from and to the data pins on ``SCLK``, with the
       tester's budget of the shift mode.
     - run ``signoff-07``, sign-off ``slack`` (hold) in the shift mode at
       the fast corner

Header row stride review
------------------------

Release 1.3 adds ``HDR_STRIDE`` to the frozen release 1.2 as a functional
ECO. The register, its copies on ``DIV2`` and ``DIV4`` and the new index and
address logic were read by a reviewer who had no part in them, with the
interface and units pages, the RTL patch, the netlist difference and the ECO
stage. Cases were worked through the patched RTL, the two synthesized
netlists (timed with ideal clocks), the release 1.2 layout and a second run of
the netlist difference with 65,536 patterns and another seed.

No fault was found in the compressor's indices, the fetch's first address,
walk and edge clamps for ``WIDTH`` 3 and ``STRIDE`` 5, in write-backs at
strided addresses, in the reset value and strides up to the width, in the
index widths below 2^24, in the crossing of the copies (timed in one ``CLK``
period with 680 to 715 ps of slack, and at the fast corner every ``CLK`` to
``DIV4`` launch latency is above every capture latency), in the multiplier
and adders (``walk_base_q`` 318.3 to 258.3 ps, ``rd_q`` 228.3 to 227.2 ps on
``DIV2``, ``next_index_q`` 2,305 to 1,662 ps on ``DIV4``), or in the chain
ends and lengths (at most 790 + 54 flops).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The netlist difference lists bits 0 to 15 of
       ``g_plane[p].next_index_q`` as changed but not bits 16 to 23, so the
       ECO keeps release 1.2 logic there and loses the carry of the pad. The
       row end is a 10-bit compare, true in about 16 of 16,384 patterns, and
       a carry into bit 16 also needs index bits 15 to 12 at 1. With
       ``WIDTH`` 480, ``STRIDE`` 512 and ``HEIGHT`` 270, row 127 ends at
       index 65,503 and the ECO netlist starts row 128 at index 0, over the
       headers of row 0. With ``WIDTH`` 3, ``STRIDE`` 5, ``HEIGHT`` 4 and
       ``CHROMA_HDR`` 65,532, chroma row 1 goes to indices 1 to 3, over luma
       regions (1, 0) and (2, 0). A run with 65,536 patterns finds all 16
       bits, but misses ``rd_q[70]`` and ``rd_q[71]``, which the stored run
       found.
     - serious
     - A register now counts as changed where its logic reads other
       registers or ports than before, or where random patterns tell it
       apart, and a quarter of the patterns each have ones rare and common,
       so that long carries and wide compares toggle. All 48 bits of both
       counters and 12 bits of ``rdata_q`` are now listed. An equivalence
       run of the two netlists was tried and stops at the first difference,
       so it cannot list them. The ECO stage compares its edited netlist
       with the patched one at every register before routing, and the
       sign-off equivalence proves the final netlist.
     - run ``eco-01``, sign-off equivalence of the ECO configuration,
       ``test=stride``
   * - E2
     - ``u_regs.rdata_q[5]`` is missing from the changed registers, because
       a read of 0x02C is 1 in 1,024 random addresses. After a write of
       0x020 to ``HDR_STRIDE``, the ECO netlist reads back 0.
     - serious
     - As E1.
     - run ``eco-01``, sign-off equivalence of the ECO configuration,
       ``test=stride``
   * - E3
     - The ECO stage on this machine stops at the edit with ``no cell
       _081573_ in the database``. The edit list reuses nets of the frozen
       synthesized netlist by their driver's name, and 17 of those drivers
       (inverters and ``OA22``, ``AO21``, ``AO32``, ``XOR2``, ``OAI22``
       cells) are not in the routed release 1.2 database.
     - serious
     - Fixed as proposed. The difference simulates the routed netlist and
       reuses only its nets.
     - run ``eco-01``
   * - E4
     - A new register's peers are the first 400 registers of its clock by
       name. For ``u_fetch.stride_q`` and ``row_stride_q`` they are all
       ``u_align`` registers, the nearest 67 um from the fetch's
       configuration copies (x = 237 um), and the gate of ``HDR_STRIDE``
       gets only ``u_axi`` registers, the nearest 34 um away. The choice
       also prefers a leaf driver below 16 loads to a nearer full one at any
       distance, so the 24 ``DIV2`` crossing registers can be clocked from
       anywhere in the aligner (up to x = 418 um), outside the 40 um
       clusters of the tree.
     - minor
     - Every kept register of the same clock source is a peer. A register
       takes the nearest leaf driver within 40 um below 16 loads, and where
       none has room a copy of the nearest driver is placed beside it.
     - run ``eco-01``, the ECO's clock report
   * - E5
     - The new gate ``u_regs.u_gate_hdr_stride`` is hung on a register clock
       net, which a leaf driver drives, not on a branch net like the other
       gates, although the script's comment says it hangs on a net that
       drives gates. Its 12 registers then lie five cells below the tap, a
       leaf driver (47 ps at the slow corner) later than the rest of
       ``CLK``. From the release 1.2 mean of 296.3 ps that gives about
       343 ps against the 350 ps insertion limit, and about 77 ps of
       ``CLK`` to ``DIV2`` crossing skew against the earliest capture
       register (266.7 ps, limit 80 ps). These figures are estimates.
     - minor
     - A new gate now takes only the clock nets of the kept gates of its
       clock, and hangs on the nearest of them, as the gate copies do.
     - run ``eco-01``, the ECO's clock report
   * - E6
     - Each plane's ``u_gate_next_index`` has two copies with 12 registers
       each in the release 1.2 layout. The 10 ``col_q`` registers make 34
       loads on two copies, so at least one copy drives 17 or more
       registers against the tree's limit of 16.
     - minor
     - Fixed as proposed. Each plane gets a copy of its gate for the column
       registers.
     - run ``eco-01``, the ECO's clock report
   * - E7
     - Found by the gate-level simulation of record run ``signoff-08``, not
       by the review: the edges run failed on both netlists from every
       start state, with padding slots next to headers holding
       ``c73aff4af698562f`` or ``b31fc53a1cb878f9``. The block's writes
       were correct: a monitor of the AXI write channel in a copy of the
       RTL bench showed only the 24 header addresses, each with an 8-byte
       strobe. The memory model merges a strobed write into the 128-bit beat
       that it holds, or into zero for a beat that it does not hold, and
       under random initialization (the netlist runs start so, the RTL runs
       start at zero) the simulator returned the array's random default for
       the beat it did not hold. A 16-line module shows the same. The two
       values are the halves of that default. The padding check read those
       halves as written.
     - minor (bench)
     - The bench patch writes a mark into every padding slot before the
       frame, and the check compares each slot with its mark, so any write
       there shows and no slot depends on the model's default. The frozen
       memory model is not changed.
     - ``test=edges`` and ``test=flush`` passed on the patched RTL from a
       zero and from a random start (direct simulator runs, not a sign-off
       run). The check failed on a bench copy that writes zero into one
       padding slot before it, a write that the former check (slot not
       zero) could not see. An RTL copy with the pad held at zero stopped
       on fetch errors before the check. Sign-off gate-level simulation
       with this bench: run ``gatesim-01``, 12 runs on both netlists from
       every start, all passed
   * - E8
     - Found while tracing the shift of 11 to 15 ps at every ``CLK`` AXI port
       between the port sheets of release 1.2 and of the ECO layout, not by
       the review. The port sheet script and the hand-off's Liberty step read
       the mode constraints before the wires. The constraints pick the
       register that port budgets count from (the one nearest the mean clock
       arrival) as they are read, so the sheet picked it on unextracted
       delays, while the sign-off command picks it on the extracted layout.
       On the ECO layout the sheet counted ``CLK`` ports from
       ``u_issue.g_column[1].column_q[102]``, whose late arrival is 16.8 ps
       after that of the register picked on the extracted layout, so
       ``axi_arready`` read 64.9 ps of setup slack for 81.7 ps. Ports of
       every clock moved, by up to 29.5 ps in the function mode and 52.1 ps
       in the shift mode. The release 1.2 sheet has the same fault: it gives
       the worst function-mode hold at the fast corner as 18.4 ps for
       14.1 ps, and the shift-mode hold of the AXI read and response inputs
       20.1 ps too high.
     - major (hand-off)
     - The port sheet script, the Liberty step and the ``scan_en`` report
       read the wires before the constraints and again after them, since
       the constraints' output loads are timed wrongly until the wires are
       read again. The Liberty views do not depend on that register and
       came out byte-identical.
     - run ``handoff-08``, old and new sheets of both layouts

Review of the tree balanced by size
-----------------------------------

Release 1.4 balances the tree below the taps by the size and threshold
voltage of its stems, branches and leaf drivers instead of by pads (clocking
chapter, Balancing by cell size). Before the tree was routed for release, a
reviewer who had no part in it worked cases through the tree step's database
of the first trial (run ``tree-02``, trial t1) and through the release 1.2
tree on the same placement, while that trial was routed and signed off as a
trial, at the slow, fast and typical corners with the
functional and shift constraints, on the tree step's estimate. Hold was read
before repair. The reviewer did not run the sign-off command and did not
check the enables, the SLVT share or the power at the workload. No limit
failed on the trial: ``CLK`` skew 36.5 ps at the slow corner and 39.0 ps at
the fast one, crossing skew at most 44.4 ps, clock slew at most 42.5 ps at
the typical corner, and the latest ``CLK`` register at 311.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A macro gate. The stems and branches were sized on the leaf drivers'
       registers alone, and the macro gates were hung afterwards on
       branches and stems that the balance had slowed. Every gate ended as
       an ``ICGx5``, with no size left to choose, and 21 of 22 macro pins
       read 10 to 16 ps after the ``CLK`` target or 19 to 22 ps after the
       ``DIV2`` one at the slow corner. The return buffer macros behind
       ``clock_branch_clk_2_33`` (``BUFx12f`` LVT) read 316.9 to 320.4 ps,
       against 299.7 to 301.8 ps on the release 1.2 tree, and hold from
       ``DIV2`` into their read address at the fast corner read -39.9 ps
       before repair (-27.5 ps on the release 1.2 tree).
     - minor
     - The macro gates are hung and sized before the balance, and each
       macro pin counts among the samples of its branch and stem, so that
       neither is slowed past the macro.
     - run ``tree-03``, clock report at both corners and sign-off
       ``slack`` (hold) at the fast corner
   * - T2
     - A macro gate moved after the balance. The second sizing pass moved
       the return buffer gates of the third quarter from
       ``clock_branch_clk_3_0`` to ``clock_branch_clk_2_33``. The first kept
       8 loads, and its 112 registers became the earliest of ``CLK`` at both
       corners (286.3 to 294.7 ps at the slow corner, 12 to 20 ps ahead of
       the target). The step's spread report was printed before the move,
       so it did not show this.
     - minor
     - As T1. The spread report now comes after every change and counts
       the macro gates.
     - run ``tree-03``, the tree step's spread report and the clock report
   * - T3
     - The lightest ``CLK`` tap (1 stem, 2 branches, 258 registers). Its
       stem was already on its slowest cell, and 256 of the registers sat
       behind a pad. The heaviest tap (8 stems, 64 branches, 4,264 pins)
       held the latest ``CLK`` register at the fast corner on an all-SLVT
       path. The ``CLK`` leaf drivers ended from -20.6 to +3.7 ps of the
       target, not within the -3 to +1 ps aimed at, partly because sizing a
       leaf driver changes its branch's load and moves the leaf drivers
       already sized beside it.
     - minor
     - ``BUFx4f`` joins the stem cells, and the leaf drivers are tried once
       more after padding. The remaining spread is left, since every skew
       limit holds with margin.
     - run ``tree-03``, the tree step's spread report and the clock report
   * - T4
     - A gated group beside free registers, and the ``CLK>DIV2`` crossing
       registers at the fast corner. The balance sizes at the slow corner
       only, and LVT and SLVT paths scale apart: against each clock's mean,
       all-SLVT paths moved +6.3 ps and all-LVT paths -4.8 ps from the slow
       to the fast corner. On ``clock_branch_clk_0_7`` a free ``BUFx2`` LVT
       leaf and an ``ICGx4`` SLVT copy swap order between the corners.
       Crossing skew at the fast corner grew by 6 to 9 ps on ``CLK`` to and
       from ``DIV2``, to at most 33.0 ps. ``CLK`` hold before repair was no
       worse than on the release 1.2 tree (161 failing endpoints against
       201).
     - minor
     - Not changed. The post-route ECO repairs hold at both corners, and
       the clock and crossing reports judge both corners.
     - run ``tree-03``, clock and crossing reports at the fast corner,
       sign-off ``slack`` (hold) at the fast corner
   * - T5
     - The estimate's error differs by tap. On the release 1.2 tree, the
       estimate less extraction is -10.9 ps on the second ``DIV2`` tap and
       -11.0 ps on the second ``DIV4`` tap, against +0.3 to +3.3 ps on the
       ``CLK`` taps, and within 1.2 ps inside any tap, so the error lies at
       or above the taps.
     - minor
     - The clocking chapter says that a tree is balanced to the estimate
       and judged on the extracted layout.
     - run ``tree-02``, estimate against extraction; the clock report on
       every routed layout
   * - T6
     - The shift mode on ``SCLK``. ``HCLK`` aimed at its latest leaf driver
       less 4 ps, which lifted its mean from 202.3 to 212.0 ps, and its
       registers came last on ``SCLK``. ``SCLK`` pins then spread over
       78.2 ps at the fast corner (66.9 ps on the release 1.2 tree), and
       shift-mode hold before repair from ``scan_in`` into ``HCLK``
       registers read -103.9 ps on 36 endpoints (-82.7 ps on 10).
     - minor
     - ``HCLK`` aims at the mean of its free registers again.
     - run ``tree-03``, sign-off ``slack`` (hold) in the shift mode at the
       fast corner and the post-route ECO's log
   * - T7
     - The post-route ECO sizes up the leaf drivers of a clock that passes
       its insertion limit, but its steps held only SLVT ``BUFx4`` to
       ``BUFx16f`` and ``ICGx2`` to ``ICGx5``, so it could not size up the
       new LVT and small cells. It was not triggered, because the latest
       pin was a macro gate already at ``ICGx5``.
     - none
     - The ECO's steps hold every cell of the tree's lists, LVT before
       SLVT.
     - ``flow/eco.tcl``; not exercised, since no clock passed its limit
   * - T8
     - Power. Of 1,361 gates and copies, 159 drive four registers or fewer
       and 64 a single register, 31 of those behind a pad, while the copy
       size of 16 was chosen for speed and 1,481 of 1,688 leaf drivers were
       then slowed. 115 of 227 branches ended at ``BUFx4f``, so a branch
       fan-out above 12 looks affordable.
     - minor
     - Not changed in release 1.4, which meets its power goal with the
       structure as it is (clocking chapter, Power budget by stage).
     - run ``signoff-11``, sign-off ``goals``

Review of the pin map
---------------------

Release 1.5 gives every pin a fixed place in a committed pin map (floorplan
chapter, Pins). Before the release layout was built, a reviewer who had no
part in the map worked seven cases through the first version of the map,
against the routed layout of release 1.4 and a first placement on the map,
timed with the slow libraries, the functional and shift constraints, the
placement estimate and ideal clocks. That placement had no clock tree, timing
repair or hold buffers, so the reviewer's figures compare the two layouts and
are not sign-off figures. Hold, the fast corner and routing were not read.
No budget was at risk in any case. The first version centred four regions
and spaced groups by two empty slots without spares, with 0.3 um at the ends
of each region.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A port added later. One more bit of ``axi_rid`` moved 77 pins, a new
       fetch response output all 270 of its region and a new AHB input all
       89 of its region, ``hclk`` among them. One more bit of
       ``fetch_req_tag`` stopped the generator, because the 8 um band had
       0.056 um left.
     - serious
     - Each group has a field of fixed size with spares after its bits, and
       the fields stand from a fixed anchor. The fetch request band is
       16 um wide. The generator stops when a pin of the committed map would
       move.
     - ``make check-pin-map`` in CI: five buses grown into their spares move
       no pin, and a copy of the map with one pin moved stops the generator
   * - P2
     - The longest scan chain. The scan ports stand together in their
       region, so the wires from the chain ends to the ports add up to
       9,222 um (1,858 um in release 1.4), up to 372 um long, because the
       chains are slices along the whole strip.
     - minor
     - Not changed. The ports keep fixed places in the region that the
       floorplan gives them, and the chain numbering follows the strip from
       west to east, so the ports cannot follow a chain's content. The
       wires are timed in the shift mode, with more than 6.5 ns of setup.
     - sign-off ``slack`` in the shift mode and the scan shift own check
   * - P3
     - The AXI write data. The group order put ``axi_wdata`` farthest from
       the payload buffer, and its mean wire doubled (19.2 um against
       9.8 um).
     - minor
     - ``axi_wdata`` stands next to the payload buffer, with the address
       and response groups west of it.
     - run ``pins-01``, the port sheet
   * - P4
     - The AXI read data beat. ``axi_rvalid``, the worst port of release
       1.4, drives 137 enables and stands at the end of the data group,
       15.6 um from their centroid.
     - minor
     - Not changed. A build with ``axi_rvalid`` and ``axi_rlast`` between
       the two halves of ``axi_rdata`` read 28.7 ps of setup for
       ``axi_rvalid`` in its port sheet, against 34.0 ps without, because
       the port loses its margin to the hold padding of its data pins and
       not to its wire. The post-route ECO now repairs setup below 60 ps,
       which takes the margin back.
     - run ``pins-01``, the port sheet
   * - P5
     - ``axi_rready`` and ``axi_bready`` leave the same register and now
       stand 152 um apart, and ``axi_rready`` loses 69 ps against release
       1.4.
     - minor
     - Not changed, since it needs an RTL change. About 158 ps remain.
     - the port sheet
   * - P6
     - Tied outputs. Each of the 114 tied outputs gets a ``BUFx2`` behind
       its tie cell, as in release 1.4, and on switching outputs the port
       buffer adds 63 to 83 ps that the port sheet counts.
     - minor
     - Not changed. The buffers keep the rule simple and are counted in the
       budgets.
     - the port sheet and the sign-off ``electrical`` check
   * - P7
     - ``hclk`` and ``hrst_n`` stood inside the AHB group list, so any
       change of the AHB port moved the clock pin.
     - minor
     - Both stand at the AHB anchor.
     - ``make check-pin-map``
   * - P8
     - Margins. 0.3 um at the ends of a region put ``fetch_req_height`` and
       ``axi_awvalid`` inside the 1 um halo of the next macro.
     - note
     - Every field stays 1 um inside its region.
     - the generator's check of each region
   * - P9
     - The integration notes still gave the release 1.4 pin layers and
       ranges.
     - note
     - The notes take the map's rules and a table generated from it.
     - ``make doc-pin-table``
   * - P10
     - The Scan table of the floorplan chapter did not match the new
       placement, and the chapter said that both halves of a centred region
       move by half, where the generator rounds to a track.
     - note
     - The table is renewed from run ``pins-01``, and no region is centred.
     - run ``pins-01``
   * - P11
     - The AHB slave's registers stand 130 to 316 um from the east edge, so
       the order of the AHB pins gains nothing.
     - note
     - None needed (at least 585 ps of slack).
     - the port sheet
   * - P12
     - The compressor's control ports go to registers near x 205 um, and
       the map adds about 50 um and 80 to 145 ps to them.
     - note
     - None needed (at least 884 ps of the 1,800 ps budget remain). The
       control ports now follow the data, closer to those registers.
     - the port sheet

Review of the 1.25 GHz grade
----------------------------

Release 1.6 adds a 1.25 GHz speed grade that is judged on the same layout as
the 1.125 GHz grade (specification, section Speed grades). Before any layout
work for the grade, a reviewer who had no part in the plan worked ten cases
through the release 1.5 layout at 800 ps. The reviewer read the plan
(section Release 1.6: the 1.25 GHz speed grade), the specification (Clocks
and dividers, Port budgets, Enable timing), the clocking chapter (Insertion
delay and skew, Enable paths), the constraints, and the RTL of the header
cache, the fetch issue, the lanes and the AXI switch. The figures come from
three sources: the reports of run ``signoff-12`` (its sign-off timing at SS,
TT and FF in both modes, its final timing report, its crossing report and
its enable report), a timing run of the release 1.5 layout against the
1.25 GHz constraints, in which 59 of 37,626 endpoints missed setup at SS,
and the reviewer's own timing of a copy of the ``signoff-12`` database with
the sign-off parasitics, at 800 ps at SS and at the fast corner in both
modes, for the paths that the reports leave out. No layout was built and
nothing was changed. The TT corner, the power at the grade, IR drop and the
clock report at the grade were not checked.

Figures are at SS and at 800 ps (1,600 ps on ``DIV2``). They come from the
timing run at the grade, or from the reviewer's timing where that run's
reports leave the path out, and the two agree with the sign-off timing of run
``signoff-12`` to 0.1 ps. A figure marked "flow" comes from the final timing,
crossing or enable report of run ``signoff-12``, whose own extraction reads
most ``CLK`` and ``DIV2`` paths 10 to 17 ps worse, taken to 800 ps. Every
figure on a path through a macro rests on the typical-only view and is an
estimate. Hold does not change with the grade, because no hold check of
either mode depends on the period (worst hold +6.7 ps at FF in run
``signoff-12`` and in the timing run at the grade). The IDs S1 to S10 below
belong to this review, not to the clock-gating review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``axi_rvalid`` into ``u_axi.r_data_q[15]`` reads -15.6 ps, and 47
       endpoints behind ``axi_rvalid`` and 4 behind ``axi_awready``
       (``u_axi.u_aw.out_q``) miss. Each port steers the load of a wide
       register in the same cycle (137 and 57 multiplexers). Of the
       318.9 ps that the ``axi_rvalid`` path takes after its input budget,
       123.0 ps are three hold buffers behind the multiplexer, which the
       ``axi_rdata`` leg needs and ``axi_rvalid`` shares. With them in place
       that D pin keeps +35.0 ps of hold at FF in the functional mode and
       +39.6 ps in the shift mode, so about 35 ps of their 49.4 ps at FF are
       surplus. ``axi_awready`` carries two surplus hold buffers (66.1 ps at
       SS, +33.0 ps of hold at FF).
     - serious
     - The RTL was not changed. Every layout stage now closes at 800 ps,
       and the post-route ECO extracts as sign-off does, so its hold repair
       no longer pads against clocks read 8 to 11 ps early (run
       ``hold-01``). ``axi_rvalid`` into ``u_axi.r_data_q[57]`` is still
       the worst ``CLK`` path, at +42.4 ps. The proposed RTL (an R channel
       loaded every cycle, an output buffer with a registered read pointer)
       stays open.
     - run ``signoff-13``: setup at SS at the grade +42.4 ps, hold +7.6 ps
       in both modes
   * - S2
     - Tag compare and way select in the cycle after the SRAM read. The
       pseudo-LRU read (``compare_set`` through the 256-set multiplexer to
       the victim) lies in series with the way select and reads -5.5 ps
       into ``u_hc.action_sel_valid`` and ``action_sel_tag[5]`` (flow
       -22.5 ps). The tag macro path into ``action_sel_tag[5]`` keeps
       +5.9 ps and the tag address path from ``compare_entry`` +4.6 ps,
       both estimates.
     - serious
     - The RTL was not changed. On the layout closed at 800 ps no
       ``CLK`` register endpoint keeps less than the AXI input of S1, so the
       header cache paths keep at least +44.4 ps (run ``signoff-13``). The
       proposed LRU read and one-hot select stay open.
     - run ``signoff-13``, setup at SS at the grade
   * - S3
     - The lane stage after the bit-pointer loop. ``unpack_window_q`` into
       ``rebuild_values_q`` (width clamp, group offsets, 160-bit shift,
       size select) reads -1.2 ps in ``u_lane[1]`` (flow -19.2 ps), and the
       rebuild into ``row_samples_q`` keeps +2.2 ps. The fire stage in front
       of it (``pointer_q`` into ``unpack_window_q``) keeps +565.5 ps.
     - serious
     - The RTL was not changed. The worst ``DIV2`` path at the grade is
       the rebuild into ``row_samples_q`` at +110.4 ps, so the unpack stage
       keeps more (run ``signoff-13``). The proposed offsets in the fire
       cycle stay open.
     - run ``signoff-13``, setup at SS at the grade
   * - S4
     - The fetch issue's column load. ``u_issue.load_q[1]`` through the
       16-entry header multiplexer, the unit beats and the offset adders
       into ``g_column[0].column_q[96]`` reads -13.0 ps (flow -22.2 ps).
       4 endpoints miss and 14 keep under 10 ps. The plan does not name
       this path among its risks.
     - serious
     - The RTL was not changed. The column load keeps at least
       +44.4 ps, as every ``CLK`` register endpoint but the AXI inputs of S1
       does (run ``signoff-13``). The proposed fields stored with the header
       stay open.
     - run ``signoff-13``, setup at SS at the grade
   * - S5
     - Other ``CLK`` paths of the same depth. 30 ``CLK`` register endpoints
       keep under 10 ps and 241 under 30 ps, those of S2 and S4 included.
       Among them are the miss table match (``compare_addr`` into
       ``u_hc.u_miss.live_index``, +5.1 ps), the 32-bit hit counter
       (``u_regs.cnt_hits_q``, +5.5 ps) and the walk into
       ``u_issue.g_lane[0].u_lane.reads_q`` (+9.1 ps). The post-route ECO
       repairs setup only below its own margin, so these set the grade once
       S1 to S4 are fixed.
     - serious
     - Read at placement and after routing of the grade (run
       ``grade-01``). No ``CLK`` register endpoint keeps under +44.4 ps at
       sign-off, so nothing was restructured.
     - run ``signoff-13``, setup at SS at the grade
   * - S6
     - ``DIV2>CLK`` in one ``CLK`` period. ``u_lane[0].u_lane.lane_done``
       into ``u_issue.g_lane[0].u_lane.room_q[2]`` keeps +28.2 ps (flow
       +25.7 ps). ``DIV4>CLK`` keeps +69.6 ps (flow +65.9 ps) and is no
       longer the tightest group.
     - moderate
     - The RTL was not changed. In the crossing report of the release
       layout at 800 ps ``DIV2>CLK`` keeps +51.4 ps at SS, and the skew at
       its registers is 30.1 ps (run ``signoff-13``).
     - the crossing report at the grade at both corners, run
       ``signoff-13``
   * - S7
     - A ``CLK`` gate enable. The specification's enable budget is 645 ps at
       800 ps. The worst ``CLK`` enable (``u_hc.queue_head_addr[24]`` to
       copy 2 of ``u_hc.u_gate_compare``) takes 653.9 ps (flow 667.0 ps),
       more than the budget. It keeps +30.5 ps of slack (flow +15.9 ps) only
       because its gate stands 38.4 ps ahead of the registers, against the
       75 ps that the budget allows.
     - moderate
     - The RTL was not changed. On the layout closed at 800 ps the worst
       ``CLK`` enable (``u_hc.queue_head_addr[14]`` to copy 8 of
       ``u_hc.u_gate_compare``) takes 589.6 ps, inside the 645 ps budget,
       with +72.3 ps of slack in the enable report (run ``signoff-13``). The
       proposed enable from the candidates stays open.
     - the enable report at 800 ps on the layout of run ``signoff-13``
   * - S8
     - A lane's bit-pointer loop. ``pointer_q[7]`` through the shifter, the
       nibble sum and the adder back to itself keeps +66.0 ps at 1,600 ps.
       The loop has no register that can move.
     - minor
     - Nothing was changed. On the layout closed at 800 ps the loop
       (``pointer_q[6]`` into ``pointer_q[7]``) keeps +125.5 ps at 1,600 ps
       (run ``signoff-13``).
     - run ``signoff-13``, setup at SS at the grade
   * - S9
     - The ``HCLK>CLK`` bound of one period, now 800 ps. The worst path
       (``u_ahb.addr_q[11]`` through the register read decode into
       ``u_regs.rdata_q[7]``) keeps +43.7 ps (flow +33.2 ps). The 121.2 ps
       that run ``signoff-12`` reports against 888 ps is the slack, not the
       delay used.
     - minor
     - None needed. The bounded paths keep +82.0 ps of the 800 ps bound in
       the crossing report of the release layout (run ``signoff-13``).
     - the crossing report at the grade, run ``signoff-13``
   * - S10
     - ``axi_rready`` and ``axi_bready`` leave ``u_axi.ready_q`` and stand
       152 um apart (P5). They keep +74.6 ps and +79.1 ps of the 440 ps
       output budget.
     - minor
     - Not changed, because both keep their budget at the grade: in the
       port sheet of run ``release-1.6`` at 1.25 GHz ``axi_rready`` keeps
       +148.6 ps and ``axi_bready`` +88.9 ps of setup at SS. One register
       for each output, placed at its pin, stays open (P5).
     - the port sheet at the grade, run ``release-1.6``

Review of the reset, lost-header, wrap and read-slot changes
------------------------------------------------------------

The specification changed in five places after release 1.6: the phase
counter's restart at an ``rst_n`` fall, the codec port handshakes gated with
the ``rst_n`` pin, the answer to lookups of headers lost to write errors,
payload addresses that wrap modulo 2^24 beats, and the read slots at three
lanes (run ``function-01``). A reviewer who had no part in these changes read
the requirements, the specification, the interface, the header cache and
units chapters, the constraints and the RTL of the changed units, and worked
the cases by hand through the RTL. No simulation, synthesis or timing run
was made for the review. The reviewer recomputed the bound of the
lost-header window (at most 25 lookups after a loss, against 32) and found it
sound, as well as the restart edge, the pin constraints at both grades, the
compare stage's new match, the 4 KB splits at the end of the payload window
and the refuse rule at three lanes. The IDs R1 to R3 belong to this review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three lost-header registers hold H1 to H3. In one cycle a lost insert
       of H1 reaches the action stage and the write-back of a new header H4
       fails. The insert, although H1 is already held, claimed the free
       register in the exclusion of the write-back's load, so H4 took no
       register and the fallback started with four headers lost. Every
       lookup of every frame buffer then got an error for 32 lookups.
     - moderate
     - A lost insert of a header that a register already holds takes no
       register and counts for no fallback (commit 40eb028).
     - ``hc_tb``, directed test of the collision
   * - R2
     - The specification said that a lost header is answered with an error
       until 32 lookups have followed its loss and that more than four
       losses start the fallback. The window restarts at every loss, and a
       header lost again does not count twice.
     - moderate
     - The specification (section Errors) now says "after the most recent
       loss of any header" and "lost while four other lost headers are
       held".
     - documents
   * - R3
     - The interface said that no row, request or beat is taken in reset.
       The pins fall within 400 ps, so a codec edge up to 400 ps plus the
       port's output budget after the fall can still complete a transfer,
       which the block, already in reset, discards.
     - moderate
     - The interface (section Resets) states that window.
     - documents
