decode-01: decode figure of the simulator against the sign-off bench
====================================================================

At ``LANES`` = 2 the ``test=workload`` run gave a decode figure of 31.28
samples a ``DIV2`` cycle in the simulator, as ``make bench-lanes`` calls it,
and 30.86 in the sign-off bench (``make bench``, which builds the locked
testbench in Verilator 5.046). Both runs pass. The runs below were made on
commit 59d5a06 to find which difference moves the figure.

The design behaves the same in both. The two runs give it different fetch
positions, because the testbench draws each block's x and y offsets as two
arguments of one call, and the two simulators evaluate those arguments in
opposite order.

Runs
----

Every run is ``+test=workload +period_ns=0.8889``. "Direct" is the
simulator's command line of ``make bench-lanes`` (``-D RFC_TB_DIRECT -G
LANES=2``, the kit's cell models, seed 1). "Sign-off" is the command line in
``build/signoff/rfc/bench/build.log.cmd`` and its run file, with its own
clock gate model and probes and without the define.

====  ===========  ==========================================  ======  ====  =========
Run   Simulator    Files and options                           Decode  Hits  Ends at
====  ===========  ==========================================  ======  ====  =========
1     simulator    direct                                      31.28   242   4498.2 ns
2     Verilator    sign-off                                    30.86   240   4473.2 ns
3     simulator    sign-off files, probes, no define           31.28   242   4498.2 ns
4     simulator    direct, seed 2                              31.28   242   4498.2 ns
5     simulator    sign-off files, registers from 0, from 1,   31.28   242   4498.2 ns
                   from random values, and with X start
6     Verilator    sign-off with ``RFC_TB_DIRECT``, LANES = 2  30.86   240   4473.2 ns
7     Verilator    sign-off, random reset 0, 1 and 2,          30.86   240   4473.2 ns
                   seeds 1, 5 and 7
8     both         copy of the bench, x drawn before y         31.28   242   4498.2 ns
9     both         copy of the bench, y drawn before x         30.86   240   4473.2 ns
====  ===========  ==========================================  ======  ====  =========

The define, the cell model of the clock gate, the sign-off probes, the seeds
and the start values of the registers change nothing in either simulator
(runs 3 to 7). The define only passes ``LANES`` down and adds the crossing
probes of ``test=reset_clk``.

Trace
-----

A monitor printed the ports, the bench's phase model, the block's phase
counter and ``div2_count`` 0.2 ns after every ``CLK`` rise in runs 1 and 2.
Past the first nine rises, where the simulator still shows X before the first
``div_sync``, the two traces are equal for 2,437 rises. That covers the clock
periods (0.889 ns and 2.5 ns in both), the ``div_sync`` pulse and phase, both
reset releases, the AHB set-up and the whole compressed frame. A dump of the
block in both runs was compared signal by signal at every ``CLK`` rise. Ten
intermediate variables of ``always_comb`` blocks are dumped differently from
time 0, while all that they feed agrees. Apart from them, the first
difference is on the fetch port, on the first request of the fetch phase
(2160 ns)::

    rfc_tb.dut.fetch_req_x   simulator 93   Verilator 2
    rfc_tb.dut.fetch_req_y   simulator 37   Verilator 16

No register of the block differs before it. The 64 accepted
requests of each run were then matched against the bench's xorshift
generator. Both runs take the same 128 values, starting at value 10,368 of
the sequence. The simulator pairs them as (x, y) and Verilator as (y, x), so
the two workloads share their draws but place different blocks. A module with
``show(draw(), draw())`` prints ``x=1 y=2`` in the simulator and ``x=2 y=1``
in Verilator. The testbench line is::

    for (int k = 0; k < 64; k++) fetch_block(random_range(0, 112), random_range(0, 48), 16, 16, 0, 0);

Runs 8 and 9 confirm it. With the two draws moved into variables in a fixed
order, in a copy of the bench outside ``tb/``, both simulators give the same
figure, hit count and end time for each order.

The two draws differ in their fetch mix. Over the 56 fetches after the
warm-up, the simulator's draw covers 520 units (4 blocks on a column
boundary, 10 on a row boundary), and the sign-off draw 513 (6 and 9). Both
runs have 3.00 bubbles a fetch, so the lanes lose no more time in one than in
the other. The specification's workload ceiling of 31.3 is the average over
all positions, and both figures lie below it.

Cause and figure of record
--------------------------

The cause is in the testbench, which is locked. It passes two random draws
as arguments of one call, and their order of evaluation differs between the
two simulators. The design, the clocks, the resets, the start values and the
project's own run are not involved. Neither the testbench nor the design was
changed.

The throughput claim rests on the sign-off figure, 30.86 samples a ``DIV2``
cycle, with 0.46 to spare over the goal of 30.4. It is the figure that the
sign-off goal check judges and that ``runs/signoff.csv`` records, and it comes
from the locked bench as sign-off builds it. The simulator's 31.28 is an
equally valid draw of the same workload, but no check judges it.

Open
----

* Every bench call with two or more random draws in its arguments
  (``random_fetch`` among them) also pairs them differently in the two
  simulators. Every run of ``make bench-lanes``, including the figures at
  ``LANES`` = 1 and 3 (16.00 and 36.45), therefore runs a different workload
  from the one that sign-off would run. Verilator was not run at
  ``LANES`` = 1 or 3.
* The simulator's Verilator-compatible build mode was tried on the two-line
  module and also evaluates left to right. No option of the simulator was
  found that takes the arguments right to left, so ``make bench-lanes`` was
  left as it is.
* Only ``test=workload`` was traced. The other eleven runs pass in both
  simulators, and their draws were not compared.
