clk-04: CLK insertion delay after the grid change and on the 6:1 outline
========================================================================

Run ``signoff-03`` missed the CLK insertion limit at the slow corner, at
361.0 ps on ``u_issue.g_lane[0].u_lane.queue_q[93]`` against 350 ps, while
the layout before the grid change of ``pdn-06`` had 338.5 ps. Both layouts
were built again from their scripts (commits b3b6a58 and 1a50b46, the same
netlist) and gave the same clock reports to 0.1 ps. The path of that register
was then traced stage by stage with ``scripts/clock_trace.tcl`` on the final
database and its SPEF, one corner a session, in the router (the command line
of ``PNR_RUN`` in ``tools/pnr.mk``)::

    TRACE_DB=build/final/rfc_final.odb TRACE_SPEF=build/final/rfc_final.spef TRACE_CORNER=slow \
      TRACE_PIN='u_issue.g_lane[0].u_lane.queue_q[93]$_DFFE_PP_/CLK' TRACE_OUT=trace.rpt \
      <router> scripts/clock_trace.tcl

Trace
-----

Latencies in ps at the slow corner, each midway between the early and the
late arrival. Run E has the clock scripts of commit b3349bb on the new
outline, and no ECO stage.

=================================  ===========  ===========  ===========
Stage                              signoff-02   signoff-03   E
=================================  ===========  ===========  ===========
Pin, pin buffer, mux, gate         96.0         96.7         96.9
Root buffer and trunk wire         29.0 + 17.4  28.4 + 27.1  27.3 + 16.3
Branch buffer and wire             37.7 + 8.0   41.2 + 9.9   34.8 + 4.7
Tap buffer                         23.4 + 3.3   22.7 + 0.2   20.6 + 0.2
Tap padding                        none         17.0 + 1.6   17.0 + 2.8
Tree, four levels                  115.8        116.2        109.7
Register                           330.7        361.0        330.3
=================================  ===========  ===========  ===========

The root net ``clock_trunk_clk_0_1_net`` runs 194 um from the root buffer
beside the clock unit, up 44 um on M7 and along 138 um of M6, in both older
layouts. Its routed length did not change (194.0 and 193.8 um against a
Manhattan distance of 183.7 um), but its resistance rose from 950 to 1,459
ohm, and the DEF shows why: 80 V6 cuts against 38. The trunk carries the
non-default rule of 0.16 um width and 0.072 um spacing, which does not fit
between the M6 pads of the supply stacks that stand on every rail under
every M9 strap, so the router jogs it to M7 at each strap. Halving the strap
pitch doubled the jogs. The trunk wire took 9.7 ps more, and its slower slew
cost the branch buffer another 3.5 ps. The global route of the same net in
the signoff-02 layout is 213.2 um, so the detailed route did not detour.

The tree below the tap did not change, and its four levels were 116 ps in
both layouts. On the new outline (run A below) a second cause appeared. The
padding had lifted every tap of all three clocks to the latest tap at the
placement estimate, and that was now a DIV2 tap (369.2 ps, against the
latest CLK tap at 359.9 ps), so the CLK taps were padded toward the DIV2
tree, whose limit is 420 ps.

Fixes
-----

* The trunk buffers stand in the south row beside the clock unit instead
  of at mid height, so no trunk net carries the 44 um rise. Each tap net
  makes that rise once, on M7, where the stacks leave room between straps.
  The root net shrank to 151.7 um (176.1 um of global route) and 0.025 pF
  against 0.044 pF, and its wire delay fell from 27.1 to 16.3 ps.
* Each clock is padded to its own latest tap. The crossing registers stay
  within 32 ps of skew without lining CLK up with DIV2.
* An M6 blockage over the south rail (run C) was tried to push the trunks
  into the core margin, where no stacks stand. The router kept them in the
  rows above the blockage, and the result was within 1 ps of run E, so it
  was dropped. The trunks still jog at the straps (56 V6 cuts on the root
  net), which is the remaining cost of the wide rule over the grid.

Results
-------

Clock report at the slow corner on the extracted layout of each run. All
runs share the netlist and, from run A on, the 6:1 outline.

=====  ===================================================  =========  =========  ==========  ==========
Run    Scripts                                              CLK max    CLK skew   DIV2 max    DIV4 max
=====  ===================================================  =========  =========  ==========  ==========
base   signoff-03 (old outline)                             361.0      41.6       356.2       336.2
A      new outline only                                     363.5      38.3       363.3       358.6
B      A, trunks in the south row                           356.1      34.2       349.2       328.7
C      B, each clock padded to its own tap, M6 blockage     333.8      19.0       344.8       316.8
E      B, each clock padded to its own tap (b3349bb)        332.9      29.8       341.8       304.3
=====  ===================================================  =========  =========  ==========  ==========

In run E the crossing-register skew is at most 31.6 ps (CLK>DIV4), and the
flow's final report reads setup +40.7 ps on CLK and +46.4 ps on DIV2 at the
slow corner and hold +7.0 ps at the fast corner. The latest CLK register is
now ``u_rbuf.hold_data_q[141]`` below the east tap, whose small tree is
padded with three buffers up to the latest CLK tap, so the insertion is set
by the padding target, which is chosen on the placement estimate.

Not checked in these runs: the fast corner of the clock report, the sign-off
command and the other own checks. They ran on the closing layout.
