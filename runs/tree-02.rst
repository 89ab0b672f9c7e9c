tree-02: the estimate, the trunk routes and a tree balanced by size
===================================================================

These runs took the placement of run ``signoff-10`` (the stride RTL through
the release 1.2 flow) and changed only the layout scripts from the tree
stage on. The tree step, routing and the final report ran in the router at
4 threads, and the sign-off command at 10 jobs.

Estimate against extraction
---------------------------

The tree step database and the routed, extracted layout of run
``signoff-10`` share one placement and one tree. Every register and macro
clock pin was timed on the step database with three estimates, and on the
final database with the flow's own extraction (``rfc_final.spef``), all at
the slow corner, midway between early and late arrival. The table gives the
mean of estimate less extraction over each clock's pins, and the latest pin
of each.

=====================================  ========  ========  ========  ========  =============
Estimate                               ``CLK``   ``DIV2``  ``DIV4``  ``HCLK``  Latest ``CLK``
=====================================  ========  ========  ========  ========  =============
Extraction                             \-        \-        \-        \-        314.9 ps
Every clock wire as M5 (release 1.2)   +41.0 ps  +38.4 ps  +32.6 ps  +24.1 ps  365.7 ps
Upper nets on M6 and M7                +14.8 ps  +13.3 ps  +7.1 ps   +5.8 ps   330.9 ps
M6 and M7 with the kit's rules         +3.5 ps   +3.4 ps   -5.3 ps   +2.3 ps   322.9 ps
=====================================  ========  ========  ========  ========  =============

The error of the second estimate, by the input of each stage on ``CLK``:
clock gate +0.2 ps, trunk branches +9.2 ps, taps +13.8 ps, stems +14.0 ps,
branches +13.7 ps, leaf drivers +14.6 ps. All of it lies in the two trunk
levels, whose nets carry the 0.16 um trunk rule while the estimate priced
them at the least width. With the kit's rules the error at each stage is
+4.0, +4.2, +2.9, +2.6 and +3.3 ps. The review of this tree (design review,
T5) found that the error differs by tap, from -11 ps on the second ``DIV2``
and ``DIV4`` taps to +3 ps, within 1.2 ps inside any one tap. The tree step
now uses the third estimate (``estimate_clock_layers`` in
``flow/settings.tcl`` and ``tools/estimate.tcl``).

Trunk routes
------------

The layout of run ``signoff-10`` and the first layout below were routed from
the same trunk cells. The wire of each trunk root and trunk branch net, by
layer, read from the routed DEF, shows how the roots dropped to M4 where
their neighbours crowded M6:

================================  ===================  ===================  ===================
Net                               ``signoff-10``       Trial t1             t1, trunks held
                                  M4 / M6 um           M4 / M6 um           M4 / M6 um
================================  ===================  ===================  ===================
``clock_trunk_clk_0_0_net``       14.1 / 123.6         12.3 / 125.0         0.0 / 137.3
``clock_trunk_div2_0_0_net``      0.1 / 143.7          55.2 / 86.2          0.0 / 141.4
``clock_trunk_div4_0_0_net``      75.6 / 70.8          40.1 / 106.2         0.0 / 146.4
Largest M4 run of any trunk net   75.6                 55.2                 1.0
================================  ===================  ===================  ===================

The last column is a second global and detailed routing of t1's repaired
database with every trunk net held to M6 and M7 by the router's own net
setting (``tools/route_hook.tcl``, sourced by ``flow/global_route.tcl``).
The trunks then run the same way whatever the cells around them. The
routes were not timed separately.

Trial t1: balance by size
-------------------------

Commit 08fe775 replaced the padding with the balance by cell size (clocking
chapter, Balancing by cell size), before the macro gates were counted. A
clean clone built it to GDS and ran the whole sign-off command. The tree
step gave targets of 306.5 ps (``CLK``), 286.7 ps (``DIV2``), 285.6 ps
(``DIV4``) and 211.5 ps (``HCLK``), slowed 24 stems, 197 branches and 1,481
leaf drivers and padded 197. No late cell gained 2 ps. The leaf drivers
ended from -20.6 to +3.7 ps of the ``CLK`` target.

The verdict was ``SIGNOFF FAIL rfc (not signed off): 28 passed; failed:
record``. The goals passed (clock network 6.457 mW, total 60.722 mW), and
the record failed on three figures of the release 1.2 record::

    fail excepted_endpoints: 1706, recorded as 1680 (within 0.02)
    fail power_mw: 60.722, recorded as 64.413 (within 1.29)
    fail setup_slack_ns: 0.036083, recorded as 0.084025 (within 0.0178)

=====================================  ==================  ==================
Figure                                 ``signoff-10``      Trial t1
=====================================  ==================  ==================
Clock network, total power             10.667, 64.959 mW   6.457, 60.722 mW
Setup, worst (func, slow)              +77.7 ps            +36.1 ps
Hold, worst (fast)                     +6.5 ps             +7.1 ps
``CLK`` latest, skew, slow             315.1, 43.3 ps      327.8, 48.7 ps
``CLK`` latest, skew, fast             212.8, 37.0 ps      221.5, 49.5 ps
``DIV2`` latest, skew, slow            305.2, 43.0 ps      312.5, 31.6 ps
Crossing skew, worst slow / fast       40.5 / 33.0 ps      47.7 / 37.8 ps
``HCLK>CLK`` bounded paths, slack      162.8 ps            216.0 ps
Hold buffers of the post-route ECO     305                 1,283
=====================================  ==================  ==================

The clock power of t1 matched the plan's figure of 6.46 mW (clocking
chapter, Power budget by stage). The worst setup moved to the AXI read
port, ``axi_rvalid`` into the enables of ``u_axi.r_data_q``, because the
port budget counts from the mean ``CLK`` latency, which the balance raised
from 286.9 ps to 305.0 ps while these registers stayed early. The latest
``CLK`` pins were macros, pushed late by the branches and stems that the
balance had slowed beneath their gates. The review of this tree found that
and five more faults (design review, T1 to T7). Its fixes went into the
next build (run ``tree-03``).
