pdn-01: power grid without spacing faults
=========================================

The router's check of the placed design with the first grid, before any
signal routing, gave 13,957 markers between ``VDD`` and ``VSS`` shapes alone,
the same that ``route-07`` kept after routing. The check's output places them in
three regular patterns::

    Cut Spacing   net:VSS  (5.0940, 2.1800) - (5.1340, 2.2350) on Layer V8
    Metal Spacing net:VSS  (5.0870, 2.1800) - (5.4830, 2.2150) on Layer M8
    Metal Spacing net:VSS  (107.9020, 2.2280) - (107.9260, 2.2820) on Layer M6

The V8 and M8 markers repeat every 2.16 um up each M9 strap. The M8 strap
was meant to run midway between two rails, 0.135 um from each, but its
offset was computed for the strap's edge while the grid generator places the
centre line. The strap therefore stood 0.04 um too low. Its V8 cuts came
0.055 um from the stack's cuts on the rail below (0.057 um needed), and its
edge 0.035 um from the stack's M8 pad (0.04 um needed). The M6 markers lie
in the macro grid, where the M5 to M8 stacks split each cut onto its own M6
pad at a 0.078 um pitch, which left 0.024 um between pads (0.032 um needed).

The fix centres the M8 straps, widens them from 0.08 to 0.12 um and keeps
one M6 pad for all the cuts of a macro stack at the grid's cut pitch of
0.114 um. The width follows from the kit's layout rules, which ask 80 nm next
to a shape that has an edge from 80 to 120 nm long. A strap of 0.08 um would
need 0.08 um to the pads on each side, more than the rails leave, while a
0.12 um strap needs the 0.04 um of the technology rules and keeps 0.055 um.

=============================  =====================  ===========
Router check, no signal wires  First grid (placed)    pdn-01
=============================  =====================  ===========
V8 cut spacing                 5,660                  0
M6 metal spacing               5,544                  0
M8 metal spacing               2,753                  0
Supply markers in all          13,957                 0
=============================  =====================  ===========

This run changed only the grid, on the first layout's pins database, and was
checked on the floorplan with no cells placed, so it says nothing about the
macro edges or timing. The kit's layout rules, run on the supply shapes of a
40 x 96 um window of this grid, flagged one rule that the stock blocks do not
break (M4.W.3, at the M4 to M5 vias on the macro pins), which ``pdn-04``
mends. Their other findings in that window were the stock ones and cuts
clipped at the window's edge.
