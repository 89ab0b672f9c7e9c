clk-02: four taps, no balancing
===============================

Same placed design as ``clk-01``, with four taps a clock and the macro clock
pins hung after the tree on the nearest leaf net. The clock report at the
slow corner, on placement estimates::

    CLK    7815  265.7  303.0  450.0  350  184.4  80  miss
    DIV2   3790  271.0  296.8  388.7  420  117.7  80  miss
    CLK>DIV2   587  1850  265.7  450.0  271.0  320.2  179.0  80  miss
    CLK   latest    450.0 u_rbuf.g_quarter[2].u_rf.u_macro/rclk

Two causes. The subtrees below the taps differ by up to 56 ps, because the
taps carry from 260 to 3,250 sinks. The macros came out up to 150 ps late,
because a macro clock pin loads 25 fF (a return buffer quarter has two) and
they were hung on small leaf buffers up to 65 um away.

Fix: pad each early tap with buffers up to the latest tap of all three
clocks, and give every macro a buffer of its own at its clock pin, at the
level of the tree that brings it nearest to the taps (run ``clk-03``).

=====================  ============  ============
Slow corner            clk-02        clk-03
=====================  ============  ============
CLK latest             450.0 ps      338.8 ps
CLK skew               184.4 ps      24.4 ps
DIV2 skew              117.7 ps      21.5 ps
CLK>DIV2 skew          179.0 ps      21.3 ps
=====================  ============  ============

Not measured in this run: the fast corner.
