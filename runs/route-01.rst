route-01: first route, power grid markers
=========================================

The design of ``clk-03`` routed to a final database and GDS. Global routing
ended with no edge short of tracks (704 edges over the adjusted capacity, all
with free tracks). Detailed routing stopped with 14,174 markers::

    Violations left: 5540 Metal Spacing on M6, 5188 Cut Spacing on V8,
    2506 Metal Spacing on M8, 516 Metal Spacing on M4, ...
    [WARNING DRT-9910] 14174 violations are left after 7 rounds

13,234 of the markers lie between ``VDD`` and ``VSS`` shapes alone, on M6, V8
and M8, where no signal is routed. The router's check of the placed design,
before any routing, already shows them (5,660 V8, 5,544 M6 and 2,753 M8 on
the later placement), so they come from the power grid. Most of the others
sit at macro pin edges: where the two payload buffer macros abut, and at the
east edge of the return buffer quarter 1, where signal wires meet supply
shapes on M4.

Extraction refused the layout for its 102 connection faults (RCX-0577), so the final
stage now extracts with ``-allow_connection_faults`` and the faults stay
counted by the router's check.

Not fixed in the layout after placement: the grid and the macro channels
belong to the floorplan. The hold slack of -6.5 ps is on a scan shift path
at the fast corner in the flow constraints.

=====================  ============
Figure                 route-01
=====================  ============
Setup slack (slow)     13.2 ps
Hold slack (fast)      -6.5 ps
Router markers         14,174
Of them, supply only   13,234
=====================  ============
