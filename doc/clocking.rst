Clock tree
==========

Every functional clock of Kaduna-RFC starts at the ``clk`` pin in the middle
of the south edge. The clock unit ``u_clk`` stands at that pin: a pin buffer,
the test mux, then the three identical clock gates for ``CLK``, ``DIV2`` and
``DIV4``. Each gate drives a trunk of its own, and the three trunks are built
alike, so that the three clocks reach every part of the strip through the
same cells and the same wire lengths. The tree builder works only below the trunk taps. The
macros get their clocks from buffers of their own that are balanced against
the flops. ``HCLK`` has its own test mux at the east end and a small tree.

The layout scripts are ``flow/clock_trunk.tcl``, ``flow/cts.tcl`` and
``flow/repair.tcl``. The figures in this chapter come from run ``route-07``
unless a table says otherwise (see ``runs/``).

Stages
------

Each stage reads the database of the one before and writes its own, so you
can restart from the stage whose script changed. ``make final`` runs them
all from the placed design, ``make gds`` adds the GDS, and
``make backend-reports`` the clock, crossing and SLVT reports.

=====================  ==========================  ==================================
Stage                  Script                      Result
=====================  ==========================  ==================================
Trunks                 ``flow/clock_trunk.tcl``    ``build/cts/1_clock_trunk.odb``
Clock tree             ``flow/cts.tcl``            ``build/cts/2_cts.odb``
Timing repair          ``flow/repair.tcl``         ``build/cts/3_repair.odb``
Global route           ``flow/global_route.tcl``   ``build/route/1_global_route.odb``
Detailed route         ``flow/route.tcl``          ``build/route/2_route.odb``
Fill and final views   ``flow/finish.tcl``         ``build/final/rfc_final.*``
GDS                    ``flow/gds.py``             ``build/final/rfc_final.gds``
=====================  ==========================  ==================================

Timing repair, routing and the final report load the slow and the fast
corner together (``flow/corners.tcl``). Global routing stops on any overflow,
and detailed routing refuses to start more than 20 ps short of setup or
10 ps short of hold on the global routes. In run ``route-07`` the whole back
end took about 5 minutes on 4 threads.

Structure
---------

=====================  ==========================  ==============================
Stage                  Cells                       Placement
=====================  ==========================  ==============================
Pin buffer             ``BUFx4`` SLVT              at the ``clk`` pin
Test mux               ``OA222x2`` SLVT            beside the pin buffer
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
Macro clock buffers    ``BUFx6f`` to ``BUFx24``    at the macro clock pin
                       SLVT
=====================  ==========================  ==============================

The trunk flow script swaps the mux from the synthesized RVT cell to the
same cell in SLVT, and the three gates from ``ICGx1`` RVT to ``ICGx2`` SLVT.
All three gates take the same cell, so that their delays track at every
corner. Sign-off wants a buffer at every switching pin, clocks included, so
a small buffer stands between the ``clk`` pin and the mux, and another at
the ``hclk`` pin.

Trunks
~~~~~~

The strip is cut into four slices of equal width. Each clock gets a binary
trunk: two root buffers beside the gate, one for each half, a vertical run
to mid height, a branch buffer at the centre of each half, and a tap buffer
at the centre of each slice. Every tap therefore lies the same wire length
from ``clk``. Branches with no sinks below them are not built, so ``DIV4``
has taps only in the two west slices and ``DIV2`` in the three east ones.
The root is split because a single root on both wide branches was the
slowest stage of the tree (run ``route-06``).

Trunk nets above the taps carry the non-default rule ``clock_trunk``. The kit
allows no double width on M6 and M7 (their width table steps from 0.032 um
to 0.16 um), so the rule sets 0.16 um with 0.072 um spacing. A double-width
rule is written back to the least width by the router, which left the trunk
about 23 ps slower (run ``route-03``). Nets above the register tree, the
trunks included, are routed on M6 and M7 (``set_routing_layers -clock``).
M7 runs vertically in this kit, so the long horizontal runs lie on M6.

Tree below the taps
~~~~~~~~~~~~~~~~~~~

``clock_tree_synthesis`` gets every net that drives a register clock pin,
which is each tap net and the ``HCLK`` root, with ``-max_skew 20`` and
``-max_slew 60``. Clock wires are estimated on M5, because the platform's
clock value of about 51 ohm/um would make the builder buffer far too often.

The taps differ in load (from 260 to 4,240 sinks), so their subtrees differ
by up to 50 ps. ``flow/cts.tcl`` measures the mean latency below every tap at
the slow corner and puts buffers between the tap and its subtree until each
tap lies within a few ps of the latest one, across all three clocks. This is
what lines up ``CLK`` with ``DIV2`` and ``DIV4`` at the crossing registers.

Macros
~~~~~~

The macro clock pins are disconnected before the tree is built, because the
builder would otherwise give the macros a tree of their own and clock them
well ahead of their flops. Each macro then gets a buffer at its clock pin,
driven from the parent net of the nearest leaf buffer of the same clock or
from one level higher. A macro clock pin loads 25 fF, so the script tries
five buffer sizes at both levels and keeps the one whose latency comes
nearest to the tap target, leaving out any size whose slew at the macro
passes 50 ps at the slow corner.

HCLK and the scan clock
~~~~~~~~~~~~~~~~~~~~~~~

The ``HCLK`` test mux is moved to the ``hclk`` pin on the east edge. Its
scan input then lies about 280 um from the ``scan_clk`` pin, so a
``BUFx12f`` at that pin drives the long wire and keeps the shift-mode slew
within the limit.

Stage budget
------------

The table compares the budget of the specification with the latencies of
run ``route-07`` at the slow corner, from extracted parasitics. Each figure
is midway between the early and the late arrival, so the 5% derates cancel.

=====================  =========  ==========  =========================================
Stage                  Budget     Measured    Notes
=====================  =========  ==========  =========================================
Test mux               30 ps      73 ps       pin driver, pin buffer and mux
Clock gate             45 ps      27 ps       mux output to gate output
Trunk                  120 ps     103-119 ps  gate output to tap output
Leaf levels            100 ps     90-130 ps   tap output to register, padding included
Margin                 55 ps      10 ps       350 ps less the latest register
Total (latest)         350 ps     340 ps      ``CLK``
=====================  =========  ==========  =========================================

The budget left out the pin's own driver and the pin buffer, which take
about 26 ps together. The mux drives three gates and a register and takes
about 47 ps. The trunk is close to its budget, and most of it is
the RC of the wide run of about 180 um from each root to its branch buffer.
The padding brings the light taps up to the heaviest one, whose subtree has
four levels. Note that the placement estimate prices the trunks at the
least width, so the report behind the tree (``build/cts/clock_report.rpt``)
reads about 40 ps later than the routed design. Only the report on the
extracted layout counts.

Insertion delay and skew
------------------------

You get these tables with ``make backend-reports``, which runs
``scripts/clock_report.tcl`` once for each corner on the final database and
its SPEF. Insertion delay is the latency from ``clk`` to every register and
macro clock pin. Skew is the latest less the earliest pin of a clock. At the
crossings, skew is the largest difference between a register that launches
into the other clock and one that captures from it. The clock unit's own
enable register is clocked ahead of the gates and is left out, as the report
states. The limits are 350 ps of insertion on ``CLK``, 420 ps on ``DIV2``
and ``DIV4``, and 80 ps of skew everywhere, at both corners.

Run ``route-07``, slow corner (SS, 0.63 V, 100 C):

=========  ==========  ==========  ==========  ========
Clock      Earliest    Mean        Latest      Skew
=========  ==========  ==========  ==========  ========
CLK        307.6 ps    325.0 ps    339.9 ps    32.3 ps
DIV2       323.3 ps    330.7 ps    340.7 ps    17.3 ps
DIV4       318.9 ps    323.9 ps    326.4 ps    7.5 ps
HCLK       193.0 ps    194.8 ps    196.6 ps    3.6 ps
=========  ==========  ==========  ==========  ========

Run ``route-07``, fast corner (FF):

=========  ==========  ==========  ==========  ========
Clock      Earliest    Mean        Latest      Skew
=========  ==========  ==========  ==========  ========
CLK        200.8 ps    211.6 ps    222.9 ps    22.1 ps
DIV2       210.7 ps    216.3 ps    223.0 ps    12.3 ps
DIV4       208.9 ps    212.1 ps    214.7 ps    5.8 ps
HCLK       134.2 ps    135.7 ps    137.0 ps    2.8 ps
=========  ==========  ==========  ==========  ========

Skew at the crossing registers, run ``route-07``:

===========  ===============  ===============  ==========  ==========
Group        Launch regs      Capture regs     Slow        Fast
===========  ===============  ===============  ==========  ==========
CLK to DIV2  587              1,850            17.7 ps     12.6 ps
DIV2 to CLK  97               1,109            19.3 ps     13.6 ps
CLK to DIV4  275              78               6.8 ps      5.5 ps
DIV4 to CLK  371              1,061            15.3 ps     11.4 ps
===========  ===============  ===============  ==========  ==========

Worst slack of each crossing group, functional mode, run ``route-07``:

===========  ==========  ==========  ==========  ==========
Group        Setup slow  Hold slow   Setup fast  Hold fast
===========  ==========  ==========  ==========  ==========
CLK to DIV2  246.2 ps    68.4 ps     457.2 ps    21.2 ps
DIV2 to CLK  70.6 ps     90.2 ps     443.9 ps    30.6 ps
CLK to DIV4  432.2 ps    69.8 ps     626.7 ps    24.7 ps
DIV4 to CLK  101.9 ps    98.8 ps     444.5 ps    27.2 ps
===========  ==========  ==========  ==========  ==========

``scripts/crossing_report.tcl`` gives the worst setup and hold slack of each
crossing group at each corner, in the functional mode (table above), and
``scripts/slvt_share.py`` the SLVT share of the final DEF (limit 32%), which
is 3.1% in run ``route-07``.
``make backend-checks`` runs each of the three on a bad input (the placed
design, which has no tree, and an all-SLVT copy of the DEF) and fails unless
each of them fails.

Known limits
------------

* Runs ``route-03`` to ``route-07`` were made on a copy of the placed
  design in which two scan input pins were moved by 0.192 um, because the
  placed design had them on top of two AXI pins and global routing stopped
  there (run ``route-02``). Their figures stand until the placement is
  mended and the flow is run again from ``build/place``.
* The margin on the ``CLK`` insertion limit is 10 ps, and repeated runs of
  the same scripts moved the latest register by up to 10 ps, because the
  padding is chosen on the placement estimate.
* The macros have only a typical timing view, so every latency and slack
  that involves a macro is an estimate.
* The padding and the macro buffers are chosen on the placement estimate at
  the slow corner. The fast corner is only measured afterwards.
* Clock slew at the typical corner (sign-off limit 60 ps) is not measured
  by these scripts. The sign-off clocks check, which covers it, passed on
  runs ``route-05`` and ``route-07``.
