pdn-04: macro pin vias, final grid
==================================

Same layout as ``pdn-03``, with the M4 to M5 vias on the macro pins trimmed.
The grid generator fills the 0.096 um height of a kit macro's supply pin with
the via's M4, and the kit's layout rules forbid an M4 shape of that height
(M4.W.3, an even multiple of the 0.024 um minimum width). The via now keeps
one cut row with the least V4 enclosure of 0.011 um, so its M4 is 0.046 um
tall. This changes no cell, and the placement is that of ``pdn-03``.

A trial with three-cut stacks was made on the belief that the M8 pad of a
two-cut stack misses the M8 minimum area (0.00752 um2). It does not, because
the generator draws the pad out to exactly that area (0.188 x 0.04 um), so
the stacks stay two cuts wide and close fewer signal tracks.

The kit's layout rules were run on the supply shapes alone in five windows
of 10 to 13 um, on the first grid and on this one: the logic rows, the return
buffer, the payload buffer stack, a header cache pair and the rows that end
beside the first header cache macro.

===================================  ==========  ======
Rules beyond the stock blocks'       First grid  pdn-04
===================================  ==========  ======
M8.S.1 (M8 strap to stack pad)       82          0
V8.S.1-2 (V8 cuts)                   84          0
M6.S.2 (split macro stack pads)      276         0
M4.W.3 (macro pin vias)              10          0
===================================  ==========  ======

Every other finding of the rules lay in the stock list or on a cut or pad
that the window's edge had clipped.

=================================  ==================  ==========
Figure                             First layout        pdn-04
=================================  ==================  ==========
Router check, placed               13,972              0
Router markers after routing       14,191 (route-07)   0
Sign-off structure, placed DEF     2 items fail        pass
Placed WNS on ``CLK``              +37.5 ps            +30.5 ps
Drop, VDD macros and cells         10.5, 7.6 mV        8.5, 6.6 mV
Drop, VSS macros and cells         10.2, 8.2 mV        8.3, 8.0 mV
Setup slack, extracted (slow)      20.1 ps (route-07)  33.3 ps
Hold slack, extracted (fast)       4.2 ps (route-07)   6.4 ps
Design area after routing          26,239 um2          26,336 um2
=================================  ==================  ==========

The structure check was run from the sign-off command on this run's placed
DEF alone. Not run on this layout: the other sign-off checks, the GDS, the
kit's layout rules on the whole die and on the signal wires, and the clock
and crossing reports.
