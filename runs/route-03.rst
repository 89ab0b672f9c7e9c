route-03: trunk rule written back to the least width
=====================================================

Copy of the 04:50 placement with the two scan pins moved (``route-02``),
routed to a final database. ``CLK`` missed its insertion limit on extracted
parasitics at the slow corner::

    CLK    10289  316.6  336.8  356.0  350  39.4  80  miss
    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width
    and are written as taper ...
    [INFO DRT-9922] 1585 um of the wire of nets with a non-default rule are written as TAPER.

The kit's width table for M6 and M7 steps from 0.032 um to 0.16 um, so the
double-width trunk rule had no legal width and the router wrote every trunk
at the least width. The path to the latest register showed 82 ps from the
root buffer output to the branch buffer output, most of it the RC of the
180 um run at minimum width.

Fix: the trunk rule takes the next legal width, 0.16 um, with the 0.072 um
spacing that the table gives it (run ``route-04``).

=====================  ============  ============
Slow corner            route-03      route-04
=====================  ============  ============
CLK latest             356.0 ps      332.9 ps
CLK mean               336.8 ps      318.8 ps
CLK skew               39.4 ps       30.7 ps
Trunk wire as taper    1,585 um      0 um
=====================  ============  ============

The hold slack of -10.3 ps is on a scan shift path at the fast corner in the
flow constraints.
