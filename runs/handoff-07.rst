handoff-07: views of the ECO layout of release 1.3
==================================================

The ECO layout of run ``eco-01`` was built in a clean clone at commit
2f7451c (``make functional-eco functional-eco-gds``, its DEF sha256
``ef9f632a...``), and at commit bb6fbb7, whose changes after 2f7451c touch
only the sign-off configuration and the bench patch, ``make eco-own-checks``,
``make handoff``, ``make handoff-readback``, ``make handoff-checks`` and
``make handoff-readback-checks`` ran on it in that order. ``make handoff``
now takes ``build/eco/final`` by default. Every target passed. The two check
targets, which were not run on the release 1.2 views, each saw every check
fail on its bad input.

For the comparison, ``make handoff`` also ran on the release 1.2 layout
rebuilt from commit 0893c63 in a clean clone, whose DEF is byte-identical to
the one that the ECO starts from.

What was written and read back
------------------------------

::

    eco-own-checks: all 8 pass
    handoff: 932868 instances in build/handoff/rfc_physical.v
    handoff: build/handoff/rfc.lef matches the DEF, 567.000 x 94.500 um, 1066 pins, M1 to M9 blocked
    handoff: build/handoff/rfc_slow.lib matches the netlist's 1064 ports with 433 setup, 408 hold and 996 clock-to-output arcs
    readback_gds: build/handoff/rfc.gds matches build/handoff/rfc.lef, outline and 1066 pin labels
    readback_top: 52 nets routed, 0 without wires, 0 router violations
    readback_compare: slow input  setup median   -0.1 ps, largest    -4.2 ps (fetch_req_tag[3]), 0 of 408 outside
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-checks: every check failed on its bad input

The layout holds 3,051 fewer instances than release 1.2's 935,919, because
the new cells take sites that fill held.

=================================  ========================  ========================
Figure                             Release 1.2               Release 1.3 ECO
=================================  ========================  ========================
Tightest port (setup SS)           ``axi_arready`` 79.5 ps   ``axi_arready`` 64.9 ps
Read-back checks within 10 ps      3,528 of 3,528            3,528 of 3,528
Latest ``CLK`` pin (SS)            328.6 ps                  331.9 ps
``HCLK>CLK`` bound slack (SS)      178.1 ps                  12.6 ps
=================================  ========================  ========================

``scripts/port_sheet_diff.py`` gives the port changes that the integration
notes list under Release 1.3. The uniform shift of 11 to 15 ps at the AXI
ports follows the choice of the reference register for the ``CLK`` port
budgets, made again on the new layout, and was not traced further.
