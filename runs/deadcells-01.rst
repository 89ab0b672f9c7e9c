deadcells-01: cells that drive nothing
======================================

The size table of release 1.1 counted 634 cells (53.2 um2) that drive no
register, macro or port, against 341 in release 1.0. None of them is real.
``scripts/unit_size.py`` read a macro's bus connection, such as
``.wd_in({ _021768_, ... })``, as a single net, so every cell whose only load
is a macro data or address bit looked unloaded. The 634 break down by the
macro pins that they drive:

=============================================  =====  ===========================================
Macro pins                                     Cells  Mostly
=============================================  =====  ===========================================
Line store ``wd_in``                           173    inverters after ``u_lane[*].row_samples_q``
Return buffer ``wdata_in``                     128    inverters after ``u_issue.rb_wr_data_q``
Line store ``addr_in``                         126    aligner address logic
Payload buffer ``wd_in``                       136    ``second_pending_q`` write data muxes
Header cache tag ``wd_in``, ``addr_in``        41
Header cache data ``addr_in``                  9
Return buffer ``raddr_in``, ``waddr_in``       14
Payload buffer ``addr_in``                     7
=============================================  =====  ===========================================

The rise from release 1.0 is in the inverters in front of the line store and
the return buffer. In release 1.0 the same inverters also fed the hold
multiplexers of ``row_samples_q`` and ``rb_wr_data_q``, so they had a
register load. Release 1.1 gates those registers, and the inverters feed the
macros alone. Commit 3ec799b reads each bit of a bus as a pin of its own and
stops on a bus whose width differs from the macro's LEF. Release 1.0's
synthesized netlist, made again from commit 249e0bf, gives 0 in place of 341
with the new script.

The layout was then counted stage by stage with the new ``make dead-cells``
(commit 7601626), which walks back from registers, clock gates, macros and
output ports in each database. On the layout of commit 636d619, whose ECO
figures match those of run ``signoff-06``, one cell drove nothing from scan
stitching until repair::

    dead_cells: rebuffer1128 (INVxp33_ASAP7_75t_R) drives net1128
    dead_cells: build/place/2_scan_stitch.odb: 1 of 69146 cells drive no register, macro or port (0.0 um2)

Timing-driven global placement had put the inverter on the placeholder net of
the scan input of ``u_comp.in_samples_q[1]``, and stitching took the scan
input off that net. Commit 0a88287 makes the stitch remove every buffer or
inverter left without a load on a placeholder net. It removed 13 from this
global placement, where the old flow kept one after the incremental placement
that follows. The
layout of 0a88287 was built with ``make gds`` at 4 threads and counted with
``make dead-cells``.

===========================  =================  =======
Cells that drive nothing     636d619            0a88287
===========================  =================  =======
Synthesized netlist          634 (old script)   0
Floorplan to pins, grid      0                  0
Global placement             0                  0
Scan stitch                  1                  0
Detailed placement           1                  0
Clock trunk                  1                  0
Clock tree                   1                  0
Repair                       0                  0
Global route, route, ECO     0                  0
Final                        0                  0
===========================  =================  =======

``make equiv`` passed on the new placed netlist, 38,271 of 38,271 points
from synthesized to placed and 3,671 of 3,671 from the RTL. ``make
check-floorplan`` and ``make scan-shift`` (24 of 24 chains) passed.
``make unit-size-checks`` and ``make dead-cells-checks`` failed on each of
their bad inputs, as they must. The sign-off timing and electrical checks
passed on the final layout of 0a88287
(``signoff run signoff/rfc.toml --only slack,electrical --out build/signoff/dead -j 4``,
9 minutes)::

    PASS  electrical   19 of 19 items passed, 548 s
    PASS  slack        42 of 42 items passed, 550 s
    figures: period_ns=0.88889 setup_slack_ns=0.058426 hold_slack_ns=0.005479

The worst hold is ``u_axi.u_w.out_q[16]`` to the scan input of
``u_axi.u_w.out_q[9]`` at FF, 5.5 ps against 5.9 ps in run ``signoff-06``.
The clock report of the new layout meets every limit at both corners, with
the latest ``CLK`` register at 344.0 ps at the slow corner.

Removing 13 cells before the incremental placement gives a different layout.
Repair adds more hold buffers, and the latest ``CLK`` leaf comes earlier.
These differences come with any small change to the placement and were not
chosen. The figures are those of the ECO stage's log and the final report:

=====================================  ===============  ===============
Figure                                 636d619          0a88287
=====================================  ===============  ===============
Setup, slow corner                     +13.8 ps         +50.0 ps
Hold, fast corner                      +6.0 ps          +5.8 ps
Hold buffers inserted by repair        3,773            5,213
Cells with an output, final            78,061           80,377
Design area                            24,816 um2       25,018 um2
Latest ``CLK`` leaf, slow corner       355.1 ps         343.8 ps
Router violations, antennas            0, 0             0, 0
=====================================  ===============  ===============

Not run on this layout: the other sign-off checks (among them equivalence
of the routed netlist, power, drop, DRC and LVS), the crossing report, the
four-state simulation and the hand-off views. The README's targets stay
those of run ``signoff-06`` until a whole sign-off run is made on a layout
with this stitch.
