route-04: wide trunks
=====================

Same design as ``route-03`` with the 0.16 um trunk rule. Every clock limit
is met on extracted parasitics at both corners (tables in the clocking
chapter), and every crossing group meets setup and hold::

    group          setup endpoints  failing      hold endpoints  failing  verdict
    CLK>DIV2       241.9     1850        0      88.4     1850        0  pass     (slow)
    DIV4>CLK        31.9     1205        0     148.7     1205        0  pass     (slow)
    CLK>DIV4       597.6       78        0      23.0       78        0  pass     (fast)

=====================  ============
Figure                 route-04
=====================  ============
Setup slack (slow)     25.6 ps
Hold slack (fast)      6.3 ps
Global route           no edge short of tracks
Router markers         14,218
Of them, supply only   13,957
SLVT share             4.2%
Design area            26,272 um2
=====================  ============

The router's markers are still those of ``route-01``: 13,957 between supply
shapes alone, present before routing, and 261 at macro pins, 258 of them at
the east pin edge of return buffer quarter 1 (x = 402 um). The layout
therefore does not pass the routing and DRC checks. The GDS was merged, with
the kit's five SRAM macros left as empty cells because the kit has no layout
for them.

Not run: the sign-off DRC and LVS, power and drop on this layout.
