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
     - The counter restarts at phase 0 when ``rst_n`` falls and runs through
       reset. A pulse out of phase outside reset sets ``ERROR.SYNC`` and the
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
