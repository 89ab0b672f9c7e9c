Clock tree
==========

Every functional clock of Kaduna-RFC starts at the ``clk`` pin in the middle
of the south edge. The clock unit ``u_clk`` stands at that pin: a pin buffer,
the test mux, then the three identical clock gates for ``CLK``, ``DIV2`` and
``DIV4``. Each gate drives a trunk of its own, and the three trunks are built
alike, so that the three clocks reach every part of the strip through the
same cells and the same wire lengths. The tree builder works only below the
trunk taps. Below the taps, the register groups that load under an enable
take their clock through gates of their own, which stand in the tree where a
leaf buffer would. Each macro gets its clock through the gate of its own
wrapper, which stands at the macro clock pin and is balanced against the
flops. ``HCLK`` has its own test mux at the east end and a small tree.

The layout scripts are ``flow/clock_trunk.tcl``, ``flow/cts.tcl`` and
``flow/repair.tcl``. The figures in this chapter come from run ``signoff-06``,
the layout of release 1.1, unless the text or a table names another run (see
``runs/``).

Stages
------

Each stage reads the database of the one before and writes its own, so you
can restart from the stage whose script changed. ``make final`` runs them
all from the placed design, ``make gds`` adds the GDS, and
``make own-checks`` the clock, crossing and SLVT reports with the other own
checks.

=====================  ==========================  ==================================
Stage                  Script                      Result
=====================  ==========================  ==================================
Trunks                 ``flow/clock_trunk.tcl``    ``build/cts/1_clock_trunk.odb``
Clock tree             ``flow/cts.tcl``            ``build/cts/2_cts.odb``
Timing repair          ``flow/repair.tcl``         ``build/cts/3_repair.odb``
Global route           ``flow/global_route.tcl``   ``build/route/1_global_route.odb``
Detailed route         ``flow/route.tcl``          ``build/route/2_route.odb``
Post-route ECO         ``flow/eco.tcl``            ``build/route/3_eco.odb``
Fill and final views   ``flow/finish.tcl``         ``build/final/rfc_final.*``
GDS                    ``flow/gds.py``             ``build/final/rfc_final.gds``
=====================  ==========================  ==================================

Timing repair, routing and the final report load the slow and the fast
corner together (``flow/corners.tcl``). Global routing stops on any overflow,
and detailed routing refuses to start more than 20 ps short of setup or
10 ps short of hold on the global routes. In run ``signoff-04`` the whole back
end took about 9 minutes on 4 threads, 54 s of it in the ECO stage.

The ECO stage extracts the routed design, reads the parasitics at both
corners and repairs any setup, hold, slew, capacitance or fanout violation.
Where a clock is over its insertion limit it sizes up the leaf buffers and
gates that drive the latest registers, one step at a time, for up to three
rounds. It legalizes only new and resized cells, routes the touched nets
again and extracts once more, and it prints every change or that there was
none. In run ``signoff-06`` it found no violation to repair. The latest
``CLK`` leaf read 355.1 ps against 350 ps. The ECO sized six gates of the
issue unit from ``ICGx4`` to ``ICGx5`` and then stopped, because every other
gate that drives the latest registers is already an ``ICGx5`` SLVT, the
largest size.

Structure
---------

=====================  ==========================  ==============================
Stage                  Cells                       Placement
=====================  ==========================  ==============================
Pin buffer             ``BUFx4`` SLVT              at the ``clk`` pin
Test mux               ``AO22x2`` SLVT, with an    beside the pin buffer
                       ``INVx1`` on the select
Clock gates            3 x ``ICGx2`` SLVT          beside the mux, one a clock
Trunk roots            2 x ``BUFx24`` SLVT         beside the gate, one for each
                                                   half of the strip
Trunk branches         2 x ``BUFx24`` SLVT         a quarter of the width in from
                                                   each end, at mid height
Taps                   up to 4 x ``BUFx16f`` SLVT  at the centre of each quarter
Tap padding            ``BUFx4`` to ``BUFx16f``    beside the tap
                       SLVT
Tree below the taps    ``BUFx4`` to ``BUFx12f``    tree builder
                       SLVT
Register gates and     ``ICGx1`` to ``ICGx5``      at the centre of the registers
their copies           SLVT                        that each copy drives
Gate padding           ``BUFx4`` to ``BUFx16f``    beside the gate
                       SLVT
Macro gates            ``ICGx2`` to ``ICGx5``      at the macro clock pin
                       SLVT
=====================  ==========================  ==============================

The trunk flow script swaps the mux from the RVT cell of the RTL to the same
cell in SLVT, and the three gates from ``ICGx1`` RVT to ``ICGx2`` SLVT. All
three gates take the same cell, so that their delays track at every corner.
The RTL builds the mux from one ``AO22x2`` and an inverter on the select,
so each clock passes one AND-OR stage. Synthesis had mapped it to a
three-level ``OA222``, which took 47 ps at the slow corner in run
``signoff-04`` against 34.8 ps for the ``AO22x2`` now. The inverter only
switches with ``scan_mode`` and stays RVT. Sign-off wants a buffer at every
switching pin, clocks included, so a small buffer stands between the ``clk``
pin and the mux, and another at the ``hclk`` pin.

The layout of run ``signoff-06`` holds 248 register gates with 581 copies,
22 macro gates, 6 tap pads and 51 gate pads.

Trunks
~~~~~~

The strip is cut into four slices of equal width. Each clock gets a binary
trunk: two root buffers beside the gate, one for each half, a branch buffer
below the centre of each half, and a tap buffer below the centre of each
slice. Every trunk buffer stands in the south row, so every tap lies the same
wire length from ``clk``, and the rise to mid height is made once below each
tap, on M7. Branches with no sinks below them are not built, so ``DIV4`` has
taps only in the two west slices and ``DIV2`` in the three east ones. The
root is split because a single root on both wide branches was the slowest
stage of the tree (run ``route-06``).

The trunks stood at mid height until run ``clk-04``. A wide M6 wire over the
rows must jog to M7 at every M9 strap, because the supply stacks of the strap
stand on every rail and leave no room for the trunk rule between their pads.
With the straps 6.25 um apart the root net had 80 such jogs and 44 um of
vertical run, and it took 27 ps. From the south row it has no vertical run,
0.025 pF against 0.044 pF, and takes 16 ps.

Trunk nets above the taps carry the non-default rule ``clock_trunk``. The kit
allows no double width on M6 and M7 (their width table steps from 0.032 um
to 0.16 um), so the rule sets 0.16 um with 0.072 um spacing. A double-width
rule is written back to the least width by the router, which left the trunk
about 23 ps slower (run ``route-03``). Nets above the register tree, the
trunks included, are routed on M6 and M7 (``set_routing_layers -clock``).
M7 runs vertically in this kit, so the long horizontal runs lie on M6.

Tree below the taps
~~~~~~~~~~~~~~~~~~~

Before the tree is built, ``flow/cts.tcl`` swaps every register gate to
``ICGx4`` SLVT and copies it until each copy drives at most 32 registers
within a half perimeter of 50 um (``gate_direct_sinks`` and
``gate_direct_span`` in ``flow/settings.tcl``). The gate's registers are
halved along the longer side of their box until each group is small enough,
and each copy is placed at the centre of its group. Every copy takes the
gate's enable and test enable, so all of them pass the same edges. A copy
drives its registers directly, so a gated register sits one gate below a
leaf net, as a free register sits below its leaf buffer.

``clock_tree_synthesis`` then gets every net that drives a register clock
pin, which is each tap net and the ``HCLK`` root, with ``-max_skew 40`` and
``-max_slew 60``. The gate copies are sinks of the tap's tree, and the
builder counts the delay behind each copy when it balances the tap, so the
gated and free registers of a tap come out within the skew limit together.
The large-input ``ICG*DC`` gates are kept out of the tree, because they load
their driver three times as much as the others. Clock wires are estimated on
M5, because the platform's clock value of about 51 ohm/um would make the
builder buffer far too often.

In trial builds at placement, a gate that kept all its registers got a
subtree of its own below it, which the builder balanced only at the gate's
clock pin. Its registers then had the gate and two or three levels of their
own on top of the free registers' path, and came 60 to 120 ps later than the
free registers of the same tap. The whole tap had to be delayed to match
them. A separate feed tree for the gates came later still.

The taps differ in load (from 5 to 1,101 sinks on ``CLK``, where each
register gate counts as one), so their subtrees differ by up to 63 ps. ``flow/cts.tcl``
measures the mean latency of the free registers below every tap at the slow
corner and puts buffers between the tap and its subtree until each tap lies
within 12 ps of the latest tap of its own clock. It then does the same in
front of every gate copy whose registers are more than 12 ps early. The
smallest pad adds about 16 ps, so a branch closer than 12 ps would be padded
past the target and could become the latest of its clock. ``HCLK`` has no
trunk, and its target is the mean of its free registers. Padding every clock
to the latest tap of all three lifted ``CLK`` toward the ``DIV2`` tree, whose
limit is 420 ps, and put it over its own limit (run ``clk-04``). The crossing
registers stay within 54 ps of skew without that.

The tree step of run ``signoff-06`` gave these targets at the placement
estimate, with the gated branches after padding:

=========  =========  ================  ================================
Clock      Target     Gated branches    Spread against the target
=========  =========  ================  ================================
``CLK``    355.5 ps   522               -12.0 to +11.2 ps
``DIV2``   344.1 ps   171               -9.4 to +8.2 ps
``DIV4``   342.4 ps   126               -10.6 to +7.1 ps
``HCLK``   253.7 ps   10                -3.3 to +4.3 ps
=========  =========  ================  ================================

Macros
~~~~~~

Every macro clock pin sits behind the clock gate of its wrapper: ``ce`` on
the single-port RAMs, and ``we`` and ``re`` on the write and read clocks of
the return buffer's register files. That gives 22 macro gates, 18 on
``CLK`` and 4 on ``DIV2``. The gates' clock inputs are taken off their nets
before the tree is built, because the builder would otherwise give the
macros a tree of their own and clock them well ahead of their flops. Each
macro gate then stands at its macro clock pin, in place of the macro buffer
of release 1.0, and is hung on the net of the nearest leaf buffer of the same
clock or on any net above it, short of the tap net. A macro clock pin loads
25 fF, so the script tries ``ICGx2`` to ``ICGx5`` SLVT at each level and keeps
the size and level whose latency comes nearest to the target of its clock,
leaving out any size whose slew at the macro passes 50 ps at the slow corner.
A gate is slower than a buffer, so it often takes a higher net. A second pass
corrects for the macros that share a parent net. Gates on the tap net itself
slowed the whole tap by up to 50 ps, so the tap net is never used.

In run ``signoff-06`` every macro gate is an ``ICGx5``. On the final layout at
the slow corner the ``CLK`` macro pins lie between 304.2 ps (a return buffer
write clock) and 323.5 ps (the upper payload buffer RAM), and the ``DIV2``
pins between 272.9 ps and 314.7 ps (the line store). The macro of the second
line store bank of the first set is the earliest ``DIV2`` pin, and it sets
the ``DIV2`` skew.

HCLK and the scan clock
~~~~~~~~~~~~~~~~~~~~~~~

The ``HCLK`` test mux is moved to the ``hclk`` pin on the east edge. Its
scan input then lies about 280 um from the ``scan_clk`` pin, so a
``BUFx12f`` at that pin drives the long wire and keeps the shift-mode slew
within the limit.

Stage budget
------------

The table compares the budget of the specification with the path of the
latest ``CLK`` register of the final layout of run ``signoff-06``
(``u_hc.u_miss.g_entry[6].data_q[8]``) at the slow corner,
from extracted parasitics. ``scripts/clock_trace.tcl`` gives each stage with
its cell, wire length, layers and delay. Each figure is midway between the
early and the late arrival, so the 5% derates cancel.

=====================  =========  ==========  ==============  =========================================
Stage                  Budget     Measured    ``signoff-04``  Notes
=====================  =========  ==========  ==============  =========================================
Test mux               30 ps      60.1 ps     72 ps           pin driver, pin buffer and mux
Clock gate             45 ps      26.2 ps     25 ps           mux output to gate output
Trunk                  120 ps     115.5 ps    105 ps          gate output to tap output
Leaf levels            100 ps     153.6 ps    131 ps          tap output to register, padding and
                                                              register gate included
Margin                 55 ps      -5.4 ps     17 ps           350 ps less the latest register
Total (latest)         350 ps     355.4 ps    333 ps          ``CLK``
=====================  =========  ==========  ==============  =========================================

The budget left out the pin's own driver and the pin buffer, which take
24.4 ps together. The ``AO22x2`` takes 34.8 ps and its wire 0.9 ps. The
latest register lies below the tap of the third slice, whose tree was
3.6 ps early at placement and was not padded. The tap therefore drives the
44.5 um rise to mid height itself, and those 26.8 ps count in the trunk
row. Below the tap, four levels of the tree builder take 118.8 ps and
the gate copy, an ``ICGx5`` that drives 16 registers, takes 34.8 ps. The
padding and gate sizes are chosen on the placement estimate, and only the
report on the extracted layout counts.

Insertion delay and skew
------------------------

You get these tables with ``make clock-report``, which runs
``scripts/clock_report.tcl`` once for each corner on the final database and
its SPEF, and ``make crossing-report``. Insertion delay is the latency from
``clk`` to every register and macro clock pin, gated ones included. Skew is
the latest less the earliest pin of a clock. At the crossings, skew is the
largest difference between a register that launches into the other clock and
one that captures from it. The clock unit's own enable register is clocked
ahead of the gates and is left out, as the report states. The limits are
350 ps of insertion on ``CLK``, 420 ps on ``DIV2`` and ``DIV4``, and 80 ps of
skew everywhere, at both corners.

Run ``signoff-06``, slow corner (SS, 0.63 V, 100 C):

=========  ======  ==========  ==========  ==========  ========
Clock      Pins    Earliest    Mean        Latest      Skew
=========  ======  ==========  ==========  ==========  ========
CLK        10,278  302.6 ps    325.2 ps    355.4 ps    52.7 ps
DIV2       4,253   272.9 ps    305.7 ps    330.3 ps    57.4 ps
DIV4       2,662   303.5 ps    313.0 ps    325.3 ps    21.9 ps
HCLK       118     216.9 ps    221.9 ps    227.2 ps    10.3 ps
=========  ======  ==========  ==========  ==========  ========

Run ``signoff-06``, fast corner (FF):

=========  ======  ==========  ==========  ==========  ========
Clock      Pins    Earliest    Mean        Latest      Skew
=========  ======  ==========  ==========  ==========  ========
CLK        10,278  196.4 ps    211.4 ps    235.4 ps    39.0 ps
DIV2       4,253   174.7 ps    196.7 ps    218.6 ps    43.8 ps
DIV4       2,662   197.1 ps    205.1 ps    212.4 ps    15.2 ps
HCLK       118     145.5 ps    147.8 ps    150.8 ps    5.3 ps
=========  ======  ==========  ==========  ==========  ========

``CLK`` misses its insertion limit at the slow corner by 5.4 ps (see Known
limits). Every other insertion and skew limit is met at both corners.

Skew at the crossing registers, run ``signoff-06``:

===========  ===============  ===============  ==========  ==========
Group        Launch regs      Capture regs     Slow        Fast
===========  ===============  ===============  ==========  ==========
CLK to DIV2  591              1,773            53.3 ps     45.7 ps
DIV2 to CLK  95               1,022            48.4 ps     33.2 ps
CLK to DIV4  275              78               29.0 ps     18.2 ps
DIV4 to CLK  371              1,061            27.6 ps     16.2 ps
===========  ===============  ===============  ==========  ==========

Paths that end at a clock gate's enable are timed against the gate's own
clock pin, which is no register, so the crossing report counts them apart
and leaves them out of the skew (48 ``CLK`` to ``DIV2``, 154 ``DIV2`` to
``CLK`` and 148 ``DIV4`` to ``CLK``).

Worst slack of each crossing group, functional mode, run ``signoff-06``:

===========  ==========  ==========  ==========  ==========
Group        Setup slow  Hold slow   Setup fast  Hold fast
===========  ==========  ==========  ==========  ==========
CLK to DIV2  259.0 ps    75.8 ps     480.3 ps    40.0 ps
DIV2 to CLK  136.2 ps    73.7 ps     498.6 ps    30.5 ps
CLK to DIV4  378.1 ps    129.8 ps    598.3 ps    52.5 ps
DIV4 to CLK  111.7 ps    72.8 ps     453.6 ps    18.7 ps
===========  ==========  ==========  ==========  ==========

``scripts/crossing_report.tcl`` gives the worst setup and hold slack of each
crossing group at each corner (table above), the bounded paths between
``HCLK`` and ``CLK``, and every exception of the functional constraints, and
``scripts/slvt_share.py`` the SLVT share of the final DEF (limit 32%), which
is 4.1% in run ``signoff-06``. ``make backend-checks`` and
``make crossing-checks`` run them on bad inputs and fail unless each of them
fails. ``make own-checks`` deletes the reports and makes them again, so a
report kept from an earlier call cannot stand for the current layout.

Enable paths
------------

``make enable-report`` times the enable pin of every register and macro gate
at the slow corner, once on the placed design with ideal clocks and once on
the final layout with its extracted parasitics and the built tree, and prints
the five worst of each clock into ``build/reports/enable_placed.rpt`` and
``enable_final.rpt``. On the layout of run ``signoff-06``:

=========  ==================  ==============  ==================  ==============
Clock      Gates (placed)      Worst, placed   Gates (final)       Worst, final
=========  ==================  ==============  ==================  ==============
``CLK``    213                 +164.4 ps       540                 +104.5 ps
``DIV2``   34                  +465.8 ps       175                 +310.1 ps
``DIV4``   20                  +2,444.9 ps     126                 +2,353.3 ps
``HCLK``   3                   +2,036.4 ps     10                  +1,944.0 ps
=========  ==================  ==============  ==================  ==============

The final layout counts every copy of a gate. The worst enable of ``CLK`` on
the placed design is a lane queue entry of the fetch issue, fed from the
issue's column register, and on the final layout the tag macro gate of the
fourth header cache way, fed from the cache's compare entry register. The
worst ``CLK`` enable slack falls by 60 ps from placement to the final
layout, mostly because a gate's clock arrives ahead of its registers or its
macro by the gate's own delay and wire, which is what the specification's
enable budget allows for.

Power and clock gating
----------------------

Release 1.0 gated no register, and its sign-off power at the workload was
128.7 mW (run ``power-01``). You get the split below with
``make power-split`` after a sign-off run. It sums the command's power of
each instance into its group, and the sums equal the command's own figures.

=================  ==========  ==================================================
Group              Power       What gating can take from it
=================  ==========  ==================================================
Macros             99.1 mW     52.5 mW of internal power on idle clock edges
Registers          18.0 mW     part of the 17.0 mW of registers that load under
                               an enable, in groups of 8 bits or more
Clock network      8.6 mW      the leaf buffers behind the gates, less the
                               gates' own power
Combinational      2.9 mW      nothing
=================  ==========  ==================================================

Of the macros' 99.1 mW, 36.0 mW is the 2 mW that the sign-off configuration
adds to each macro, which no design change moves. The other 63.1 mW comes
from the macro views, which charge the same internal power on every clock
edge whether or not the macro is accessed. In the workload the macros are
enabled in 5% to 12% of their cycles (the line store banks in 42%), so
52.5 mW is drawn on edges without an access.

The macro clocks are gated in their wrappers whenever the macro is idle. A
real memory also draws power at its clock input on an idle edge, and a gate
in front of it removes that too, for one gate of about 4 uW a macro (the
root gates' figure in run ``power-01``). The whole
macro saving of up to 52.5 mW rests on the views' per-edge power, however.
A memory whose own deselected edge costs a tenth of an access would save
about a tenth of that figure, so the macro share of the saving is a property
of these views, not a measured one.

The gated registers stop drawing clock-pin power in cycles without a load.
How many cycles those are was not measured before the revision, so the
derivation takes half of their 17.0 mW. The goal is then:

=========================================  ==========
Term                                       Power
=========================================  ==========
Release 1.0, run ``power-01``              128.7 mW
Macro edges without an access              -52.5 mW
Half of the enabled registers              -8.5 mW
Expected                                   67.7 mW
Allowance for the gates' own power and     +12.3 mW
lower enable duty than assumed
Goal on ``power_mw``                       80.0 mW
=========================================  ==========

The goal stands in the sign-off configuration as a ``[[goal]]`` on
``power_mw``, so every whole sign-off run judges it.

The gated layout of release 1.1 draws 60.41 mW (run ``power-02``): 6.13 mW
in the clock network, 5.20 mW in the registers, 2.49 mW of combinational
logic and 46.59 mW in the macros, 10.59 mW of that from their views. The
macros saved the 52.5 mW that the derivation expected, and the registers
12.9 mW where it took 8.5 mW. The goal is met with 19.6 mW to spare. The
layout of run ``signoff-06``, whose gate copies drive at most 32 registers,
draws 60.81 mW, 0.43 mW more in the clock network for its additional copies,
and meets the goal with 19.2 mW to spare.

Test enables
~~~~~~~~~~~~

The test enable of every gate, the three root gates included, is
``scan_en``, which the shift constraints time as a tester input on ``SCLK``
(2000 ps late, 0 ps early, from the mean ``SCLK`` arrival at the registers).
The flow's constraints give it the same budget, so timing repair and the ECO
already see these paths. ``make scan-enable-report`` times ``scan_en`` at
both corners to every scan flop, every gate and the ``CLK`` gate's enable
register (``u_clk.clk_enable_q``). It writes
``build/reports/scan_enable_slow.rpt`` and ``scan_enable_fast.rpt``, and
fails on a negative slack or an untimed pin. ``make scan-enable-checks`` shows it failing on shift constraints
that hold ``scan_en`` at 1 and on a tester budget of 9000 ps. On the layout
of run ``shift-01``:

======================  ======  ===========  =========  ===========  =========
Endpoints               Pins    Setup slow   Hold slow  Setup fast   Hold fast
======================  ======  ===========  =========  ===========  =========
Scan flops              17,288  6,144.5 ps   166.7 ps   7,038.4 ps   60.2 ps
Gate test enables       854     6,414.8 ps   254.8 ps   7,168.4 ps   125.3 ps
``CLK`` gate's enable   1       7,081.1 ps   605.3 ps   7,480.9 ps   329.9 ps
======================  ======  ===========  =========  ===========  =========

The worst hold at both corners is at a miss entry of the header cache
(``u_hc.u_miss.g_entry[2].data_q[55]``), whose clock comes 55 ps after the
mean at FF. The worst setup at the slow corner ends at a lane's unpack
window (``u_lane[1].u_lane.unpack_window_q[67]``). From the pin, ``scan_en``
passes the pin buffer, nine hold buffers and 18 inverters and buffers of
the repair before that flop, 1,632 ps at the slow corner. That is well
inside the 7,925 ps that the tester budget and the setup uncertainty leave,
so the net was left as the repair built it.

Known limits
------------

* The ``CLK`` insertion is over its limit. The latest register is at
  355.4 ps at the slow corner against 350 ps. A margin of 15 ps, enough for
  the 10 ps by which runs of the same scripts have moved the latest
  register, is therefore missed by 20.4 ps. The gate copy adds a level below
  each tap, about 25 ps, and the ``AO22x2`` mux won that back only in part.
  Against run ``signoff-04`` the leaf levels take 22.6 ps more, the trunk
  10.5 ps more and the path from the pin to the mux output 11.9 ps less.
  The latest tap is not padded, so its own tree sets the target of every
  other tap. These attempts were made:

  ========================================  ==========================================
  Attempt                                   Result
  ========================================  ==========================================
  Each gate with a subtree of its own       gated registers 60 to 120 ps later than
                                            the free ones, trial builds at placement
  A separate feed tree for the gates        later still
  Gate copies balanced by the tree builder  ``CLK`` about 378 ps at placement
  ``AO22x2`` mux in place of the ``OA222``  about 25 ps expected, 11.9 ps less from
                                            the pin to the mux output on the routed
                                            layout
  12 ps pad tolerance, no large-input       ``CLK`` 352.1 ps on the routed layout
  gates, ECO trim of the gates              (run ``signoff-05``), against 357.2 ps
                                            before
  Copies of at most 32 registers, for the   ``CLK`` 355.4 ps on the routed layout,
  sign-off fanout limit in place of 40      3.3 ps more
  ========================================  ==========================================

* The padding can overshoot. In run ``signoff-05`` one pad lifted the tap
  of the then latest register 6.2 ps past the target. In run ``signoff-06``
  that tap was 3.6 ps early and was left unpadded.
* The wide trunk rule still jogs to M7 at the M9 straps along each
  horizontal trunk (56 jogs on the root net in run ``signoff-04``). An M6
  blockage over the south rail did not move the trunks into the core margin
  (run ``clk-04``).
* The macros have only a typical timing view, so every latency and slack
  that involves a macro is an estimate.
* The padding, the gate copies and the macro gates are chosen on the
  placement estimate at the slow corner. The fast corner is only measured
  afterwards.
* Clock slew at the typical corner (sign-off limit 60 ps) is not measured
  by these scripts. The sign-off clocks check, which covers it, passed on
  runs ``route-05`` and ``route-07``, before the clocks were gated.
