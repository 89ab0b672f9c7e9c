clk-01: eight trunk taps
========================

Placed design of the 70,334-cell netlist. Each clock had a three-level
binary trunk with eight taps, a buffer at every branch point and the root at
mid height, and the tree builder worked below the taps.

The trunk alone took the clock to about 255 ps at the taps (slow corner,
midway between early and late arrival), and the subtrees below the taps
added 25 to 98 ps, depending on their load::

    clock_trunk_clk_3_1/Y  (CLK ^) r 233.2:276.5
    [INFO CTS-0901]  Latency 95.5 - 98.6 ps, skew 3.1 ps ... (tap clk 1, 1,710 sinks)
    [INFO CTS-0901]  Latency 25.1 - 25.6 ps, skew 0.5 ps ... (tap div2 2, 7 sinks)

Balancing every tap to the latest one would have put every register at
about 355 ps, over the limit of 350 ps on ``CLK``. Four trunk stages (the
gate driving a 40 um wire, then root, two branch levels and the tap) cost
about 150 ps.

Fix: four taps a clock, with the root buffer beside its gate, so that the
trunk has one stage less and the gate drives only a short wire (run
``clk-02``).

=====================  ============  ============
Figure (slow)          clk-01        clk-02
=====================  ============  ============
Gate output            106 ps        76 ps
Tap output             255 ps        199 ps
Largest subtree        98 ps         120 ps
=====================  ============  ============

Not measured in this run: slack, hold and the fast corner.
