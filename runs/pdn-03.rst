pdn-03: macro gaps, scan port nets, routed without markers
==========================================================

Same grid and pin edges as ``pdn-02``, with every two macros at least
0.096 um (two M4 pitches) apart, so that a gap between two obstructions
always exceeds the 0.072 um that wide M4 needs. The header cache and return
buffer pairs that stood back to back are now 0.096 to 0.144 um apart, and the
payload buffer stack 0.096 um. The stacks from M9 to the rails are two cuts
wide instead of four.

The scan stitch now hangs each chain head on the net of its ``scan_in`` port
and gives the chain tail's net the name of its ``scan_out`` port. Before,
each head sat on a net ``scan_chain_N`` that the written netlist joined to
the port by an ``assign``, which the sign-off structure check does not
follow. The scan ports also take a free M5 track now: with the first
scripts two of them shared a track with an AXI port, which global routing
refuses::

    [WARNING GRT-0031] At least 2 pins in position (64.42um, 0.00um), layer M5, port scan_in[3].
    [ERROR GRT-0080] Invalid pin placement.

The placed design passed the router's check with no marker, the floorplan
check met every target, and the written netlist holds no ``assign``. This
layout then went through the clock tree, timing repair and routing with the
current scripts of those stages. Detailed routing ended with no marker, and a fresh
router check of the routed database found none.

=================================  ==================  ==========
Figure                             First layout        pdn-03
=================================  ==================  ==========
Router check, placed               13,972              0
Router markers after routing       14,191 (route-07)   0
Sign-off structure, placed DEF     2 items fail        pass
Unread ``scan_in``, undriven SI    24 and 24           0 and 0
Placed WNS on ``CLK``              +37.5 ps            +30.5 ps
Drop, VDD macros and cells         10.5, 7.6 mV        8.5, 6.6 mV
Drop, VSS macros and cells         10.2, 8.2 mV        8.2, 8.0 mV
M5 tracks for global routing       1,207,856           1,246,915
M7 tracks for global routing       888,540             919,898
=================================  ==================  ==========

The track counts are the global router's resources and come from
``route-07``'s placement and this run's. On the global routes the worst
setup slack was 16.9 ps (``CLK``, slow) and the worst hold slack 6.4 ps
(``DIV2``, fast). The final stage, extraction and the sign-off checks other
than structure were not run on this layout.
