clk-03: balanced taps and macro buffers
=======================================

Same placed design as ``clk-01``, with tap padding (12 buffers) and macro
buffers, followed by timing repair at both corners. All clock limits were
met on placement estimates:

=====================  ============  ============
Figure                 Slow          Fast
=====================  ============  ============
CLK latest             337.7 ps      232.2 ps
CLK skew               24.8 ps       22.9 ps
DIV2 skew              21.4 ps       15.4 ps
DIV4 skew              5.7 ps        7.3 ps
Largest crossing skew  21.2 ps       18.9 ps
=====================  ============  ============

Timing repair met setup with 15.4 ps to spare and hold with 5.1 ps, inserted
3,820 hold buffers, and moved the latest ``CLK`` register by about 1 ps.

A two-corner session gave the same ``DIV2`` to ``CLK`` latency difference at
the fast corner as a session with the fast corner alone (2.7 ps at
``u_fetch.walk_width_q[6]`` against ``u_hc.hw_aw_addr[5]``), so repair in one
session with both corners sees the divided clocks correctly here.

Decided: this tree structure and one repair session with both corners loaded.
Not measured: clock slew at the typical corner.
