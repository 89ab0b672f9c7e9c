handoff-09: views of release 1.3 with the corrected port sheet
==============================================================

The clone of run ``release-1.3`` was moved from commit f4636a3 to commit
666649d, whose hand-off scripts read the wires before the constraints
(design review, E8; run ``handoff-08``). Make found the layouts unchanged by
content and rebuilt neither: the patched copy was synthesized again, because
the bench patch had changed, and gave the same netlist. It then ran with
``HANDOFF_DIR=build/handoff_fix``: ``make handoff``, ``make
handoff-readback``, ``make handoff-checks`` and ``make
handoff-readback-checks``, all at 12 threads::

    port_sheet: 126 ports met their budgets at both corners, 26 listed without a timed path
    readback_gds: build/handoff_fix/rfc.gds matches build/handoff_fix/rfc.lef, outline and 1066 pin labels
    readback_compare: slow input  setup median   -0.1 ps, largest    -4.2 ps (fetch_req_tag[3]), 0 of 408 outside
    readback_compare: 3528 checks within 10 ps of the sheet
    handoff-readback: every view read back as integration uses it
    handoff-checks: every check failed on its bad input
    handoff-readback-checks: every read-back failed on its bad input

The GDS, the abstract, both netlists, both Liberty views, the SPEF and both
constraint files are byte-identical to the views of run ``release-1.3``.
Only the port sheet differs, and it is byte-identical to the sheet that the
corrected scripts wrote in run ``handoff-08``. The integration notes
transcribe it in their section Release 1.3. Its worst functional slacks are
81.7 ps of setup (``axi_arready``, SS) and 13.7 ps of hold (``axi_bid``,
FF), against 64.9 ps and 18.4 ps in the sheet of run ``release-1.3``.
Nothing failed.
