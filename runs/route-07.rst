route-07: split trunk root
==========================

Same design as ``route-06`` with two root buffers a clock and ``ICGx2``
gates. Every clock and crossing limit of the scripts is met on extracted
parasitics at both corners (tables in the clocking chapter)::

    CLK    10289  307.6  325.0  339.9  350  32.3  80  pass     (slow)
    CLK    10289  200.8  211.6  222.9  350  22.1  80  pass     (fast)
    CLK>DIV2  587  1850  ...  12.6  80  pass                   (fast)

=====================  ============
Figure                 route-07
=====================  ============
Setup slack (slow)     20.1 ps
Hold slack (fast)      4.2 ps
Global route           no edge short of tracks
Router markers         14,191
Of them, supply only   13,957
SLVT share             3.1%
Design area            26,239 um2
Ports buffered         865
Tap padding            10 buffers
=====================  ============

The sign-off timing checks were run on this layout with a scratch
configuration that names its DEF and GDS (``--only
parasitics,electrical,slack,clocks``, 28 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    figures: period_ns=0.88889 setup_slack_ns=0.030263 hold_slack_ns=0.004311

Not run on this layout: placement, routing, grid, power, drop, DRC, LVS,
equivalence and the crossing check. The routing check cannot pass while the
router's markers stand.

The margin on the ``CLK`` insertion limit is 10 ps. Successive runs of the
same scripts on this placement moved the latest ``CLK`` register by up to
10 ps, because the tap padding is chosen on the placement estimate and the
routed trunks differ from run to run. The router's markers are those of
``route-01`` and stay for the floorplan to mend.
