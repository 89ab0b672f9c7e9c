mutants-01: tests for the survivors of the mutant check
========================================================

Run ``signoff-06`` left three survivors in the sign-off mutant check. The
testbench was extended in commit 25cdb60 with two tests that come after every
existing test of their runs, and the runs below were made on that commit. The
runs marked "before" were made on commit 636d619 with the same commands.

Commands::

    signoff run signoff/rfc.toml --only lock,design,bench --out build/signoff/bench -j 4
    signoff run signoff/rfc.toml --only mutants --out build/signoff/mutants -j 4
    make bench-lanes
    make xcheck
    make coverage

Survivors and tests
-------------------

The first survivor was the select of the ``HCLK`` test mux stuck at 0 at its
inverter, which turns the mux into an OR of ``hclk`` and ``scan_clk`` in scan
mode. No run set ``scan_mode``. The ``sync`` run now ends with a capture in
scan mode. It stops ``clk`` in a cycle of phase 0, leaves ``hclk``
running, pulses ``div_sync`` and gives eight 1 ns wide ``scan_clk`` pulses at
the 10 ns period. ``ahb_irq`` must rise on those pulses alone and must not
change between them. A first version with 5 ns pulses let the mutant pass in
a trial build, because the OR held the clock high through each pulse and the
change fell in the last 1.5 ns of the gap, after the sample. With 1 ns pulses
``hclk`` rises at least three times in every gap.

The second survivor was bit 3 of ``room_taken`` in lane 1 of the fetch issue
stuck at 0. After a read in lane 1, a unit of three return buffer entries
(five beats, so raw) for the same lane then waits one ``CLK`` cycle. The ring
need not be full for this, so filling it would not show it, and no data
changes. Only the timing of ``axi_arvalid`` does. The interface chapter now
states when payload reads leave one a cycle, and the ``raw`` run ends with two
raw 23x16 fetches over two regions each, whose reads must follow each other
in consecutive cycles from the first read of the second region on.

The third survivor, bit 25 of ``CNT_MISSES`` stuck at 0, has no test. A write
clears the counter and nothing presets it, so bit 25 needs 2^25 missing
lookups. The ``flush`` run takes about 4.3 ns a miss (256 fills in about
1,100 ns a round), so 2^25 misses would take about 144 ms of simulated time,
about 70 minutes at the 35 us a second that Verilator reaches on this bench.
Sign-off allows 40 s for all twelve runs together.

Each new check was first seen to fail on a copy of the RTL with its mutant,
built in the build folder outside ``rtl/``::

    BENCH FAIL 7402.088 ns test=sync: ahb_irq went from 0 to 1 between scan_clk edges 3 and 4, while hclk ran
    BENCH FAIL 3309.303 ns test=raw: payload read 4 at 00008006a0 left 2 CLK cycles after read 3, expected 1
    BENCH FAIL 3456.877 ns test=raw: payload read 2 at 0000800a10 left 2 CLK cycles after read 1, expected 1

The sign-off mutant check then caught both, as mutants 15 and 21::

    PASS  mutants      2 of 2 items passed, 286 s
            note: survivor 109 (control): rtl/rfc_regs.sv:412: bit 25 of the value after 'cnt_misses_q <= {31'd0, lookup_miss};' stuck at 0 ...
    15,all,caught,test=sync,rtl/rfc_clkmux.sv:14: u_clk.u_test_mux.sel stuck at 0 at pin A of u_hclk_mux.u_select
    21,all,caught,test=raw,rtl/rfc_issue_lane.sv:109: u_issue.g_lane[1].u_lane.room_taken[3] stuck at 0

Results
-------

==================================  =======================  =======================
Figure                              Before (636d619)         After (25cdb60)
==================================  =======================  =======================
Mutants, all                        93.3%, 28 of 30          100%, 30 of 30
Mutants, control                    95.0%, 19 of 20          95.0%, 19 of 20
Mutant check time                   331 s                    286 s
Bench runs                          12 of 12 pass            12 of 12 pass
Decode, compress (``workload``)     30.86, 16.00             30.86, 16.00
Bubbles a fetch                     3.00                     3.00
Raw decode, raw bound               25.62, 25.25             25.62, 25.25
Header hits (``workload``)          1, at most 9 cycles      1, at most 9 cycles
Header hits (``raw``)               2, at most 9 cycles      4, at most 9 cycles
Simulation time of the 12 runs      3.19 s                   3.24 s
Lines covered                       99.37%, 1,743 of 1,754   99.49%, 1,745 of 1,754
Branches covered                    99.22%, 758 of 764       99.35%, 759 of 764
==================================  =======================  =======================

Apart from the new tests' own lines, the twelve run logs are the same as
before, line for line, but for the simulator's line number of ``$finish``.
The bench check now reports ``scan_clk`` at its stated 10.0 ns, which
``design.json`` gives. The two new fetches add two header hits to the ``raw``
run. The scan capture covers the counter's hold branch in scan mode.

The tests add 0.05 s to the twelve runs, and every pass over them in
``make ci`` (bench, coverage, each mutant) repeats that. The mutant check
took 45 s less than before, with two fewer survivors to leave undecided. The
checks ran on a shared machine, so their times vary by tens of seconds from
run to run.

``make bench-lanes`` passed 24 of 24 runs in 23 s, with decode figures of
16.00 and 36.45 at ``LANES`` = 1 and 3, the figures that the README gives.
It was not run before the change. The cadence check passed at both
lane counts. ``make xcheck`` and ``make coverage`` passed.

Not checked
-----------

The new tests were not run on the synthesized or the final netlist (the
sign-off ``gatesim`` check), which needs the layout that ``make signoff``
builds. The scan capture on the final netlist, with its scan flops in
capture, is therefore unchecked until the next such run. Only the ``sync``
run enters scan mode, and only in capture. Bit 25 of ``CNT_MISSES`` stays a
survivor.
