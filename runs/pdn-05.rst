pdn-05: final scripts on the current netlist
============================================

The scripts of ``pdn-04`` on a netlist synthesized from the current RTL
(83,803 cells, 17,294 registers), through detailed routing and extraction,
beside the layout scripts that the tree held before these runs, on the same
netlist. The outline grew to 552.474 x 92.070 um.

=================================  ===============  ==========
Figure                             First scripts    pdn-05
=================================  ===============  ==========
Router check, placed               14,004           0
Router markers after routing       not run          0
Sign-off structure, placed DEF     not run          pass
Placed WNS on ``CLK``              +25.6 ps         -21.6 ps
Drop, VDD macros and cells         10.6, 8.7 mV     8.6, 9.1 mV
Drop, VSS macros and cells         9.6, 7.9 mV      7.8, 6.6 mV
Setup slack, extracted (slow)      not run          30.8 ps
Hold slack, extracted (fast)       not run          6.6 ps
Design area after routing          not run          26,444 um2
=================================  ===============  ==========

The placed ``CLK`` slack, before any repair and with ideal clocks, fell on
one ``u_issue`` path that synthesis met with 1 ps to spare::

    Startpoint: u_issue.load_q[0]$_DFF_P_
    Endpoint: u_issue.column_q[229]$_DFFE_PP_
                              -21.6   slack (VIOLATED)

The path runs from x = 171 um up to the logic at x = 114 to 120 um near the
north edge and back to x = 205 um, about 90 um each way, where the first
scripts placed its middle at x = 124 to 128 um. The same netlist was placed
with each change alone, to see which moves it:

=================================  ================
Change from the first scripts      Placed ``CLK``
=================================  ================
none                               +25.6 ps
grid alone                         +9.4 ps
macro placement alone              +29.5 ps
scan stitch alone                  +29.7 ps
all, stacks of two cuts            -21.6 ps
all, stacks of three cuts          -3.2 ps
all, stacks of four cuts           -5.2 ps
=================================  ================

No single change causes it, and the figure moves by some 20 ps between
layouts that differ only slightly, so the stacks stay two cuts wide. Timing
repair after the clock tree closed the path, and the routed design met setup
and hold at both corners on extracted parasitics. The placed slack misses
the target of a non-negative placed WNS on ``CLK``. The remedy is more margin
on this ``u_issue`` path in the RTL.

The early sign-off run on the placed DEF passed its lock, placement (taps),
exceptions, constrained and SDC checks, and the structure check passed on the
same DEF. Not run: the GDS, the kit's layout rules (``pdn-04`` ran them in
five windows of its grid), sign-off's drop, grid and routing checks, and the
clock and crossing reports.
