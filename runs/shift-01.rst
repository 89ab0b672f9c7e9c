shift-01: scan_en timed in the shift mode
=========================================

Design review G6 found that both sign-off modes held ``scan_en`` by case
analysis, at 0 in the functional mode and at 1 in the shift mode, so its
change between shift and capture was never timed. Commit 30e9aae drops the
case analysis from the shift constraints, so ``scan_en`` becomes a tester
input on ``SCLK`` with the budget of every other tester pin (2000 ps late,
0 ps early, from the mean ``SCLK`` arrival at the registers). The functional
constraints still hold it at 0, and the locked limits are unchanged.

The layout was built with ``make gds`` at 4 threads from commit 636d619
(12 minutes), whose RTL and layout scripts are those of run ``signoff-06``.
The commits after it change no input of the flow, because the flow reads its
own constraints, in which ``scan_en`` was already free on ``SCLK``. The
layout was then judged on commit 54a7fa4, and on 9d9ee8d where noted::

    signoff run signoff/rfc.toml --only slack --out build/signoff/base -j 4     (on 636d619, scan_en held)
    signoff run signoff/rfc.toml --only timing --out build/signoff/shift -j 4
    signoff run signoff/rfc.toml --only lock --out build/signoff/lock -j 4
    make scan-enable-report scan-enable-checks                                  (on 9d9ee8d)
    signoff run signoff/rfc.toml --only timing,record --out build/signoff/record -j 4   (on 9d9ee8d)
    signoff run signoff/rfc.toml --early build/place/rfc_placed.def --out build/signoff/early -j 4

What opened
-----------

The project's own report, ``scripts/scan_enable_paths.tcl``, counted the
pins timed from ``scan_en`` in each set of shift constraints. With
``scan_en`` held, none of its 18,143 endpoints was timed: 17,288 scan flop
SE pins, 854 gate SE pins and the D pin of ``u_clk.clk_enable_q``, whose
input is ``!scan_en`` in scan mode. With ``scan_en`` free, all of them are.

The functional D inputs of the scan flops and the gate enables were timed on
``SCLK`` before the change too. The timer keeps a scan flop's D check while
SE is held at 1. A session of the router's timer on the same layout, with
the held constraints at FF, found 17,193 D pins and all 854 gate enables
timed, against 17,194 D pins with ``scan_en`` free (the added one is
``u_clk.clk_enable_q``). The capture paths between the functional domains,
``HCLK`` and ``CLK`` among them, were therefore already judged on ``SCLK``
in run ``signoff-06``. The capture edge reaches every flop on ``SCLK``, so
these are single-cycle paths, and no false path was added. The sign-off
figures show the same: 18,143 more timed endpoints and one exception fewer.

======================  =====================  =====================
Figure                  ``signoff-06``         ``shift-01``
======================  =====================  =====================
``timed_endpoints``     74,877                 93,020
``exceptions``          18                     17
Shift setup, SS         7,122.0 ps (fetch      6,173.1 ps (``scan_en``
                        input to a D pin)      to a scan flop SE)
Shift setup, FF         7,499.7 ps             7,047.1 ps
Shift hold, SS / FF     17.5 / 5.9 ps          17.5 / 5.9 ps
Functional setup, hold  24.1 / 5.9 ps          24.1 / 5.9 ps
======================  =====================  =====================

The ``signoff-06`` column of the shift setup and hold comes from run
``base``, the same layout with ``scan_en`` held, which gave the sign-off
figures of ``signoff-06`` (24.1 ps of setup, 771.9 ps of setup in the shift
mode counted with recovery, and 5.9 ps of hold).

Results
-------

Every timing check passed, and the lock check passed::

    PASS  electrical   19 of 19 items passed, 629 s
    PASS  parasitics   3 of 3 items passed, 632 s
    PASS  slack        42 of 42 items passed, 636 s
    PASS  corners      11 of 11 items passed, 636 s
    PASS  exceptions   3 of 3 items passed, 1411 s
    PASS  constrained  19 of 19 items passed, 1411 s
    PASS  clocks       19 of 19 items passed, 1412 s
    PASS  sdc          22 of 22 items passed, 1412 s
    figures: period_ns=0.88889 setup_slack_ns=0.024072 hold_slack_ns=0.005927 timed_endpoints=93020 exceptions=17 excepted_endpoints=1634 max_delays_ns=2.888
    PASS  lock         2 of 2 items passed, 0 s

The early run that CI makes on the placed design passed as well (lock,
placement, exceptions, constrained and sdc, with 91,277 timed endpoints and
17 exceptions).

The sign-off's worst setup of the shift mode is now a ``scan_en`` path at
both corners (``setup/shift/SS`` 6.1731 ns to
``u_lane[1].u_lane.unpack_window_q[67]``, ``setup/shift/FF`` 7.0471 ns to
``u_lane[1].u_lane.buffer2_q[31]``). Its worst hold stays a chain path into
an SI pin, so the worst ``scan_en`` hold comes from the own report, which
reads the flow's extracted parasitics:

=====  ======  ================  ==========  ==========  ===================================================
Check  Corner  Endpoint kind     Pins timed  Worst       Endpoint
=====  ======  ================  ==========  ==========  ===================================================
setup  SS      scan flop         17,288      6,144.5 ps  ``u_lane[1].u_lane.unpack_window_q[67]``
setup  SS      gate test enable  854         6,414.8 ps  ``u_comp.u_pack.g_raw[2].u_gate_raw.u_cell_copy4``
setup  FF      scan flop         17,288      7,038.4 ps  ``u_lane[1].u_lane.buffer0_q[31]``
setup  FF      gate test enable  854         7,168.4 ps  ``u_comp.u_pack.g_raw[2].u_gate_raw.u_cell_copy4``
hold   SS      scan flop         17,288      166.7 ps    ``u_hc.u_miss.g_entry[2].data_q[55]``
hold   SS      gate test enable  854         254.8 ps    ``u_fetch.u_gate_wait1.u_cell_copy1``
hold   FF      scan flop         17,288      60.2 ps     ``u_hc.u_miss.g_entry[2].data_q[55]``
hold   FF      gate test enable  854         125.3 ps    ``u_fetch.u_gate_wait1.u_cell_copy3``
=====  ======  ================  ==========  ==========  ===================================================

``u_clk.clk_enable_q`` kept 7,081.1 ps of setup and 605.3 ps of hold at SS,
and 7,480.9 ps and 329.9 ps at FF. The worst hold path at FF::

    180.7  180.7   clock network delay (propagated)
      0.0  180.7 v input external delay
     ...
      1.4  308.8 v u_hc.u_miss.g_entry[2].data_q[55]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
    235.6  235.6   clock network delay (propagated)
           248.7   data required time
            60.2   slack (MET)

No path missed, so the flow was not changed. Its constraints already time
``scan_en`` on ``SCLK``, and its hold repair had buffered the net. From the
pin to the worst setup flop the net passes 28 cells (the pin buffer, nine
hold buffers and 18 inverters and buffers of the repair), 1,632 ps at the
slow corner, against the 7,925 ps that the budget and the setup uncertainty
leave.

``make scan-enable-checks`` saw the report fail on the constraints that hold
``scan_en`` (six misses, no pin timed in any group) and on a tester budget
of 9000 ps (setup -855.5 ps at the unpack window flop).

Not checked
-----------

* The rest of the sign-off command was not run, and no record run was made.
  The timing checks were run once more with the record check
  (``--only timing,record --out build/signoff/record``), which failed on
  the two figures that the change moves::

      FAIL  record       6 of 8 items passed, 0 s
              fail exceptions: 17, recorded as 18 (within 0.02)
              fail timed_endpoints: 93020, recorded as 74877 (within 1.5e+03)

  Both stand in ``signoff/pending`` until a record run
  (``make signoff SIGNOFF_ARGS=--record``) writes them to
  ``runs/signoff.csv``. The same command with the rows in place
  (``--out build/signoff/record2``) gave ``OPEN  record       6 of 8 items
  passed`` and every timing check passed again.
* The port sheet and the hand-off views of run ``handoff-05`` were made with
  ``scan_en`` held and were not made again.
* The timer's reading of the Liberty checks of the scan flop and the gate was
  taken as it is. Which capture patterns a tester applies is outside this
  block.
