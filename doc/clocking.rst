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
``flow/repair.tcl``. The figures in this chapter come from run ``signoff-04``
unless a table says otherwise (see ``runs/``).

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
Where a clock is over its insertion limit it sizes up the leaf buffers of the
latest registers, up to three rounds. It legalizes only new and resized
cells, routes the touched nets again and extracts once more, and it prints
every change or that there was none. In run ``signoff-04`` it found nothing
to repair and kept the routed database as it was.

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
trunk: two root buffers beside the gate, one for each half, a branch buffer
below the centre of each half, and a tap buffer below the centre of each
slice. Every trunk buffer stands in the south row, so every tap lies the same
wire length from ``clk``, and the rise to mid height is made once below each
tap, on M7. Branches with no sinks below them are not built, so ``DIV4`` has
taps only in the three west slices and ``DIV2`` in the three east ones. The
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

``clock_tree_synthesis`` gets every net that drives a register clock pin,
which is each tap net and the ``HCLK`` root, with ``-max_skew 20`` and
``-max_slew 60``. Clock wires are estimated on M5, because the platform's
clock value of about 51 ohm/um would make the builder buffer far too often.

The taps differ in load (from 6 to 4,400 sinks), so their subtrees differ
by up to 60 ps. ``flow/cts.tcl`` measures the mean latency below every tap at
the slow corner and puts buffers between the tap and its subtree until each
tap lies within a few ps of the latest tap of its own clock. Padding every
clock to the latest tap of all three lifted ``CLK`` toward the ``DIV2`` tree,
whose limit is 420 ps, and put it over its own limit (run ``clk-04``). The
crossing registers stay within 32 ps of skew without that.

Macros
~~~~~~

The macro clock pins are disconnected before the tree is built, because the
builder would otherwise give the macros a tree of their own and clock them
well ahead of their flops. Each macro then gets a buffer at its clock pin,
driven from the parent net of the nearest leaf buffer of the same clock or
from one level higher. A macro clock pin loads 25 fF, so the script tries
five buffer sizes at both levels and keeps the one whose latency comes
nearest to the target of its clock, leaving out any size whose slew at the macro
passes 50 ps at the slow corner.

HCLK and the scan clock
~~~~~~~~~~~~~~~~~~~~~~~

The ``HCLK`` test mux is moved to the ``hclk`` pin on the east edge. Its
scan input then lies about 280 um from the ``scan_clk`` pin, so a
``BUFx12f`` at that pin drives the long wire and keeps the shift-mode slew
within the limit.

Stage budget
------------

The table compares the budget of the specification with the path of the
latest ``CLK`` register of the closing layout (run ``signoff-04``) at the slow
corner, from extracted parasitics. ``scripts/clock_trace.tcl`` gives each stage
with its cell, wire length, layers and delay. Each figure is midway between
the early and the late arrival, so the 5% derates cancel.

=====================  =========  ==========  =========================================
Stage                  Budget     Measured    Notes
=====================  =========  ==========  =========================================
Test mux               30 ps      72 ps       pin driver, pin buffer and mux
Clock gate             45 ps      25 ps       mux output to gate output
Trunk                  120 ps     105 ps      gate output to tap output
Leaf levels            100 ps     131 ps      tap output to register, padding included
Margin                 55 ps      17 ps       350 ps less the latest register
Total (latest)         350 ps     333 ps      ``CLK``
=====================  =========  ==========  =========================================

The budget left out the pin's own driver and the pin buffer, which take
about 24 ps together. The mux drives three gates and a register and takes
47 ps. The latest register lies below the east tap, whose small subtree is
padded with three buffers (58 ps) up to the latest ``CLK`` tap, so the
insertion is set by the padding target, which is chosen on the placement
estimate. Only the report on the extracted layout counts.

Insertion delay and skew
------------------------

You get these tables with ``make clock-report``, which runs
``scripts/clock_report.tcl`` once for each corner on the final database and
its SPEF, and ``make crossing-report``. Insertion delay is the latency from
``clk`` to every register and macro clock pin. Skew is the latest less the
earliest pin of a clock. At the crossings, skew is the largest difference
between a register that launches into the other clock and one that captures
from it. The clock unit's own enable register is clocked ahead of the gates
and is left out, as the report states. The limits are 350 ps of insertion on
``CLK``, 420 ps on ``DIV2`` and ``DIV4``, and 80 ps of skew everywhere, at
both corners.

Run ``signoff-04``, slow corner (SS, 0.63 V, 100 C):

=========  ==========  ==========  ==========  ========
Clock      Earliest    Mean        Latest      Skew
=========  ==========  ==========  ==========  ========
CLK        303.1 ps    315.2 ps    332.9 ps    29.8 ps
DIV2       318.6 ps    333.2 ps    341.8 ps    23.2 ps
DIV4       288.2 ps    293.3 ps    304.3 ps    16.2 ps
HCLK       181.7 ps    182.3 ps    183.0 ps    1.3 ps
=========  ==========  ==========  ==========  ========

Run ``signoff-04``, fast corner (FF):

=========  ==========  ==========  ==========  ========
Clock      Earliest    Mean        Latest      Skew
=========  ==========  ==========  ==========  ========
CLK        199.6 ps    206.8 ps    219.7 ps    20.1 ps
DIV2       209.8 ps    218.1 ps    223.3 ps    13.5 ps
DIV4       187.3 ps    190.4 ps    200.0 ps    12.7 ps
HCLK       125.7 ps    126.4 ps    127.2 ps    1.4 ps
=========  ==========  ==========  ==========  ========

Skew at the crossing registers, run ``signoff-04``:

===========  ===============  ===============  ==========  ==========
Group        Launch regs      Capture regs     Slow        Fast
===========  ===============  ===============  ==========  ==========
CLK to DIV2  591              2,114            26.2 ps     15.7 ps
DIV2 to CLK  95               1,107            30.0 ps     21.5 ps
CLK to DIV4  275              78               31.6 ps     22.3 ps
DIV4 to CLK  371              1,061            30.8 ps     21.2 ps
===========  ===============  ===============  ==========  ==========

Worst slack of each crossing group, functional mode, run ``signoff-04``:

===========  ==========  ==========  ==========  ==========
Group        Setup slow  Hold slow   Setup fast  Hold fast
===========  ==========  ==========  ==========  ==========
CLK to DIV2  259.4 ps    81.1 ps     474.5 ps    24.8 ps
DIV2 to CLK  116.5 ps    85.4 ps     453.3 ps    27.3 ps
CLK to DIV4  431.4 ps    66.0 ps     618.9 ps    24.8 ps
DIV4 to CLK  67.7 ps     131.1 ps    451.1 ps    46.9 ps
===========  ==========  ==========  ==========  ==========

``scripts/crossing_report.tcl`` gives the worst setup and hold slack of each
crossing group at each corner (table above), the bounded paths between
``HCLK`` and ``CLK``, and every exception of the functional constraints, and
``scripts/slvt_share.py`` the SLVT share of the final DEF (limit 32%), which
is 3.6% in run ``signoff-04``. ``make backend-checks`` and
``make crossing-checks`` run them on bad inputs and fail unless each of them
fails. ``make own-checks`` deletes the reports and makes them again, so a
report kept from an earlier call cannot stand for the current layout.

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
12.9 mW where it took 8.5 mW. The goal is met with 19.6 mW to spare.

Known limits
------------

* The margin on the ``CLK`` insertion limit is 17 ps. The padding is chosen on
  the placement estimate, and earlier runs of the same scripts moved the
  latest register by up to 10 ps.
* The wide trunk rule still jogs to M7 at the M9 straps along each
  horizontal trunk (56 jogs on the root net). An M6 blockage over the south
  rail did not move the trunks into the core margin (run ``clk-04``).
* The macros have only a typical timing view, so every latency and slack
  that involves a macro is an estimate.
* The padding and the macro buffers are chosen on the placement estimate at
  the slow corner. The fast corner is only measured afterwards.
* Clock slew at the typical corner (sign-off limit 60 ps) is not measured
  by these scripts. The sign-off clocks check, which covers it, passed on
  runs ``route-05`` and ``route-07``.
