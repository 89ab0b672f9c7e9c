pdn-02: macro pin edges on M5 tracks (failed)
=============================================

The routed runs up to ``route-07`` kept about 230 markers at two macro edges.
At the east edge of return buffer quarter 1 the router had dropped its M4 to
M5 vias from an M5 track that crosses the pins, 18 nm inside the macro. The
via's M4 then reached 0.041 um into the macro, into the 0.1 um strip that
this macro leaves outside its M4 obstruction, and met the ends of its own
supply pins::

    Metal Spacing   net:_018452_ inst:u_rbuf.g_quarter\[1\].u_rf.u_macro
                    (402.0740, 2.4960) - (402.1330, 2.5200) on Layer M4
    Corner Spacing  net:_018452_ net:VDD (402.1260, 2.5200) - (402.1330, 2.5440)

The other quarters had a track on their edge or just outside it, and no
marker. Where the two payload buffer macros abut, the wire on the lowest pin
of the upper macro, 0.048 um above its edge, stood 0.048 um from the
obstruction of the lower one, which counts as wide metal and needs 0.072 um.

This run put every pin edge on an M5 track by moving each macro east by up
to one M5 pitch, and stacked the payload buffer one M4 pitch (0.048 um)
apart. The placed design's check then showed 5 new markers, all between the
obstructions of two macros::

    Metal Spacing  inst:u_pbuf.u_ram_high.u_macro inst:u_pbuf.u_ram_low.u_macro
                   (106.5720, 23.7600) - (123.2920, 23.8080) on Layer M4
    Metal Spacing  inst:u_hc.g_way\[0\].u_tag.u_macro inst:u_hc.g_way\[1\].u_data.u_macro
                   (173.3960, 51.6480) - (173.4200, 93.6480) on Layer M4

Abutting macros raise no marker, but a gap below 0.072 um between two
obstructions does. The header cache pairs that stood back to back had moved
0.024 um apart. Run ``pdn-03`` keeps every two macros at least 0.096 um apart.

========================  =============  ======
Figure                    First layout   pdn-02
========================  =============  ======
Router check, placed      13,972         5
Placed WNS on ``CLK``     +37.5 ps       +10.2 ps
========================  =============  ======

The first layout's 15 markers beyond the grid's are two scan ports that
shared a track with an AXI port (see ``pdn-03``). This run was not routed.
