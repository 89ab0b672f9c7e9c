tree-03: the tree balanced by size, with the review's fixes
===========================================================

Commit b05e696 carries the fixes of the review of the first trial (design
review, T1 to T3, T6 and T7) and the trunk nets held to M6 and M7. A clean
clone built it to GDS with ``make build/final/rfc_final.def
build/final/rfc_final.gds THREADS=4`` (10.5 minutes), ran ``signoff run
signoff/rfc.toml -j 10`` (38 minutes) and ``make own-checks``. The DEF
(sha256 ``96657f79...``) is byte-identical to that of the record run
``signoff-11``.

Tree step
---------

The step hung the 22 macro gates first, then slowed 18 of 40 stems, 184 of
227 branches and 1,459 leaf drivers, padded 246 leaf drivers and slowed 96
more after padding. No late cell gained 2 ps. Its report, on the step's
estimate at the slow corner::

    cts: HCLK   13 leaf drivers and macro gates from -1.9 to +3.5 ps of the 212.0 ps target
    cts: DIV2  387 leaf drivers and macro gates from -11.1 to +17.0 ps of the 286.1 ps target
    cts: CLK  1049 leaf drivers and macro gates from -19.4 to +13.5 ps of the 306.5 ps target
    cts: DIV4  261 leaf drivers and macro gates from -11.5 to +1.3 ps of the 285.6 ps target
    cts: latest CLK  register 320.5 ps at u_hc.g_way[0].u_data.u_macro/clk

The upper ends of the ``CLK`` and ``DIV2`` ranges are macro gates, which
need ``ICGx5`` to drive their 25 fF.

Result
------

The verdict was ``SIGNOFF FAIL rfc (not signed off): 28 passed; failed:
record``. Both goals passed, and the record check failed only on figures of
the release 1.2 record, which the record run renews::

    fail excepted_endpoints: 1706, recorded as 1680 (within 0.02)
    fail power_mw: 60.927, recorded as 64.413 (within 1.29)
    fail setup_slack_ns: 0.051461, recorded as 0.084025 (within 0.0178)

=====================================  ==================  ==================  ==================
Figure                                 ``signoff-10``      Trial t1            This run
                                                           (``tree-02``)
=====================================  ==================  ==================  ==================
Clock network, total power             10.667, 64.959 mW   6.457, 60.722 mW    6.685, 60.927 mW
Pads, mW                               388, 2.88 mW        197, 0.64 mW        246, 0.81 mW
Setup, worst (func, slow)              +77.7 ps            +36.1 ps            +51.5 ps
Hold, worst (fast)                     +6.5 ps             +7.1 ps             +7.0 ps
``CLK`` latest, skew, slow             315.1, 43.3 ps      327.8, 48.7 ps      326.3, 28.7 ps
``CLK`` latest, skew, fast             212.8, 37.0 ps      221.5, 49.5 ps      220.2, 29.0 ps
``DIV2`` latest, skew, slow            305.2, 43.0 ps      312.5, 31.6 ps      318.1, 29.7 ps
Hold buffers of the post-route ECO     305                 1,283               675
=====================================  ==================  ==================  ==================

The latest ``CLK`` pin is the data macro of the first header cache way,
traced stage by stage with ``scripts/clock_trace.tcl`` at the slow corner:
pin buffer 25.7 ps, test mux 35.3 ps, clock gate 26.4 ps, trunk root and
branch 85.4 ps, tap 31.8 ps, stem and branch 75.8 ps, macro gate 45.9 ps,
326.3 ps in all. ``HCLK`` aiming at its mean again held the shift mode's
hold before the post-route ECO to -2.0 ps at the fast corner (-21.8 ps in
trial t1), and the ECO added 675 hold buffers against 1,283.

The worst setup path is still the AXI read port, ``axi_rvalid`` into the
enables of ``u_axi.r_data_q`` (+51.5 ps), for the reason given in run
``tree-02``. It keeps more than the 38.2 ps of release 1.3.

Post-route ECO on the data pins
-------------------------------

The post-route ECO took the data pins' shift-mode tester minimum 10 ps
early, because in release 1.2 its timer read those paths up to 6.5 ps better
than sign-off did. The ECO and the final report now read the wires before
the constraints (design review, E8). On this layout the flow's timer then
still picks another reference register for the port budgets than sign-off
does: with both corners loaded it takes
``u_hc.action_sel_data[51]``, with the fast corner alone
``u_issue.g_inbox[2].inbox_q[19]``, with the slow corner alone a fourth
register, and sign-off, on its own extraction, ``u_pbuf.out_count_q[0]``.
Thousands of registers lie within a fraction of a picosecond of the mean
arrival, so the pick follows the corner and the extraction, and the
registers picked differ in their early arrival by a few picoseconds. The
worst hold from a data pin at the fast corner read 12.1 ps in the flow's
session with the wires read first and 7.7 ps with the constraints read
first. The port sheet of the same layout (``make handoff`` on the record
run's clone, one corner a session, wires first) reads 10.0 ps there, 2.1 ps
below the flow's session, where release 1.2 showed up to 6.5 ps between the
flow and sign-off. The order accounts for part of the difference, the
register picked for the rest, and the 10 ps margin stays.
