signoff-10: the stride RTL through the release 1.2 flow
=======================================================

Release 1.4 starts from the RTL of release 1.3, with ``HDR_STRIDE`` in the
RTL instead of a patch, built through the layout scripts of release 1.2 as
they stand at commit f1dae30. A clone of that commit ran
``make build/final/rfc_final.def build/final/rfc_final.gds THREADS=12``
(6.5 minutes), ``signoff run signoff/rfc.toml -j 12`` (28 minutes) and
``make own-checks`` (all seven passed). The clone had no lock folder beside
it, so the sign-off lock check read not applicable.

The verdict was ``SIGNOFF FAIL rfc (not signed off): 26 passed; failed:
goals, record``. The goals check failed on the two new goals, and the record
check on one figure of the release 1.2 record::

    FAIL  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 10.667 (at most 7.5)
            fail power_mw: 64.959 (at most 62.5)
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 1706, recorded as 1680 (within 0.02)

The record miss follows from the new registers, which add endpoints under
the existing exceptions. Every other check passed, the bench 17 of 17 and
gate-level simulation 24 of 24 among them.

Against release 1.3
-------------------

=====================================  ======================  ======================
Figure                                 Release 1.3             This run
                                       (``signoff-09``)
=====================================  ======================  ======================
Power at the workload, clock network   64.47 mW, 10.13 mW      64.96 mW, 10.67 mW
Setup, worst (func, slow)              +38.2 ps                +77.7 ps
Hold, worst                            +5.8 ps (shift, fast)   +6.5 ps (fast)
Latest ``CLK`` pin, slow               331.9 ps                315.1 ps
``CLK`` skew, slow / fast              64.3 / 46.9 ps          43.3 / 37.0 ps
``HCLK>CLK`` bounded paths, slack      12.6 ps of 888 ps       162.8 ps of 888 ps
``comp_ready`` setup, slow             903.6 ps                1,012.0 ps
Static drop, VSS                       1.09%                   1.09%
=====================================  ======================  ======================

The release 1.3 figures come from the ECO layout, whose new cells were
placed around a frozen placement. Here synthesis and placement take the
stride registers with the rest, so the latest ``CLK`` pin and the
``HCLK>CLK`` paths lose the long wires of the ECO. The clock figures come
from the clock and crossing reports of ``make own-checks``, the
``comp_ready`` figure from ``make build/handoff/port_sheet.txt
HANDOFF_LAYOUT=build/final`` on the same layout.

Clock power by tree stage
-------------------------

``make power-split POWER_RUN=... POWER_DEF=...`` on this run gave:

==========================  =====  ========  =========  =======  ========
Stage                       Cells  Internal  Switching  Leakage  Total
==========================  =====  ========  =========  =======  ========
Root gates and test mux     6      0.011     0.010      0.000    0.021 mW
Trunk roots and branches    10     0.128     0.073      0.001    0.201 mW
Taps                        9      0.071     0.072      0.001    0.143 mW
Tap pads                    3      0.013     0.005      0.000    0.017 mW
Stems                       40     0.332     0.394      0.002    0.728 mW
Branches                    227    1.579     1.720      0.011    3.310 mW
Leaf buffers                314    0.985     0.861      0.007    1.853 mW
Leaf pads                   385    2.422     0.429      0.011    2.862 mW
Register gate copies        1,374  0.939     0.390      0.060    1.389 mW
Macro gates                 22     0.027     0.037      0.001    0.065 mW
``HCLK`` tree               22     0.044     0.032      0.001    0.077 mW
Scan clock buffer           1      0.000     0.000      0.000    0.000 mW
All stages                  2,413  6.549     4.023      0.095    10.667 mW
==========================  =====  ========  =========  =======  ========

Every tree cell but the root inverter is SLVT. The branches are
``BUFx12f``, the stems and taps ``BUFx16f``, the leaf buffers ``BUFx6f``,
and the leaf pads ``BUFx8`` (240), ``BUFx16f`` (82) and ``BUFx4`` (63).
The pads and the branches draw 6.2 mW of the 10.7 mW, and leakage is under
1% of it at the typical corner, so the threshold voltage counts through the
cells' internal power, not their leakage.
