Clock tree
==========

Every functional clock of Kaduna-RFC starts at the ``clk`` pin in the middle
of the south edge. The clock unit ``u_clk`` stands at that pin: a pin buffer,
the test mux, then the three identical clock gates for ``CLK``, ``DIV2`` and
``DIV4``. Each gate drives a trunk of its own, and the three trunks are built
alike, so that the three clocks reach every part of the strip through the
same cells and the same wire lengths. Below each tap, every register hangs
on exactly one leaf driver: a copy of its register gate, or a leaf buffer
that takes a cluster of free registers in the same way. The leaf drivers hang
on branch buffers, and the branches on stem buffers that the tap drives, so
every register lies four cells below its tap. The tree is balanced by the
size and threshold voltage of those cells, with a pad only where they do not
reach. Each macro gets its clock
through the gate of its own wrapper, which stands at the macro clock pin and
is balanced against the flops. ``HCLK`` has its own test mux at the east end
and a small tree from the tree builder.

The layout scripts are ``flow/clock_trunk.tcl``, ``flow/cts.tcl`` and
``flow/repair.tcl``. The figures in this chapter come from run ``signoff-13``,
the record of release 1.6, unless the text or a table names another run (see
``runs/``). Its layout is that of commit e67564d. Every stage of it closes
at 800 ps, so one layout serves the 1.125 GHz and the 1.25 GHz grade, and
the tables give both grades wherever the period matters. From release 1.6
the flow extracts the routed layout in OpenROAD with the kit's via
resistances, as sign-off does (runs ``hold-01`` and ``grade-01``). Release
1.5 and earlier used the router's own extraction, which gave the vias no
resistance and read every clock arrival 8 to 11 ps early, so take that into
account when you compare the clock figures of run ``signoff-13`` with those
of older runs.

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
10 ps short of hold on the global routes. In run ``signoff-13`` the stages
from the trunks to the GDS took 15 minutes, 10 of them in the tree step and
107 s in the ECO stage.

The ECO stage extracts the routed design in OpenROAD with the kit's via
resistances (``scripts/extract.tcl``), reads the parasitics at both corners
and repairs any setup, hold, slew, capacitance or fanout violation. It then
trims the clock. Where the latest pin of a clock lies past its insertion
limit less 20 ps (330 ps on ``CLK``), it sizes up the leaf buffers and gates
that drive the late pins, one step at a time, for up to five rounds. The
20 ps are the 15 ps margin of the stage budget below and 5 ps more, because
this stage reads the latest ``CLK`` pin up to 2.3 ps earlier than the clock
report. A pad in front of a leaf driver is not sized. The stage
legalizes only new and resized cells, routes the touched nets again and
extracts once more, and it prints every change or that there was none. The ECO
and the final report also give the data pins the tester's budget on ``SCLK``,
so that the ECO repairs hold from and to them in the shift mode. In run
``signoff-07`` the routed layout met every limit with the stage's margins
(hold +2.8 ps at the fast corner against its margin of 2 ps), so the ECO
changed nothing. The build of commit 02423ef, which had the same tree and no
tester budget on the data pins, missed hold at the fast corner by 2.0 ps, and
its ECO added 741 hold buffers and sized up 33 cells, after which hold read
+6.6 ps with setup unchanged at +59.6 ps (run ``tree-01``).

In run ``signoff-13`` the ECO found setup +13.5 ps at the slow corner and
hold -1.6 ps at the fast corner on the 800 ps constraints. It added 1,559
hold buffers and resized 307 cells, 29 of them clock trims, and left setup
at +36.7 ps and hold at +7.6 ps. The latest ``CLK`` leaf read 335.0 ps in
the first round of the trim and 332.3 ps in the fourth, where the only late
drivers left were two gate copies already on ``ICGx5`` SLVT, the largest
gate. The trim therefore stopped 2.3 ps short of 330 ps, and the clock
report read the latest ``CLK`` pin at 334.5 ps.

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
                                                   each end, in the south row
Taps                   up to 4 x ``BUFx16f`` SLVT  below the centre of each
                                                   quarter, in the south row
Stems                  ``BUFx4f`` to ``BUFx16f``,  half way from the tap to the
                       LVT or SLVT                 centre of their branches
Branches               ``BUFx4f`` to ``BUFx12f``,  at the centre of their leaf
                       LVT or SLVT                 drivers
Register gates and     ``ICGx1`` to ``ICGx5``,     at the centre of the registers
their copies           LVT or SLVT                 that each copy drives
Leaf buffers           ``BUFx2`` to ``BUFx6f``,    at the centre of the free
                       LVT or SLVT                 registers that each drives
Leaf padding           ``BUFx2`` LVT, ``BUFx3``    beside the leaf driver, one
                       or ``BUFx4f`` SLVT          at most
Macro gates            ``ICGx2`` to ``ICGx5``      at the macro clock pin
                       SLVT
=====================  ==========================  ==============================

The trunk flow script swaps the mux from the RVT cell of the RTL to the same
cell in SLVT, and the three gates from ``ICGx1`` RVT to ``ICGx2`` SLVT. All
three gates take the same cell, so that their delays track at every corner.
The RTL builds the mux from one ``AO22x2`` and an inverter on the select,
so each clock passes one AND-OR stage. Synthesis had mapped it to a
three-level ``OA222``, which took 47 ps at the slow corner in run
``signoff-04``, against 34.0 ps for the ``AO22x2`` in run ``signoff-13``
(see Stage budget). The inverter only
switches with ``scan_mode`` and stays RVT. Sign-off wants a buffer at every
switching pin, clocks included, so a small buffer stands between the ``clk``
pin and the mux, and another at the ``hclk`` pin.

The layout of release 1.6 holds 249 register gates with 1,109 copies, 291
leaf buffers, 223 branches, 46 stems, 22 macro gates and 853 leaf pads, and
no tap pad (the final DEF of run ``signoff-13``, split with ``make
power-split``). The balance left
18 of the stems on ``BUFx16f`` SLVT and 27 of the branches on ``BUFx12f``
SLVT. Of the leaf buffers 259 are ``BUFx2``, and of the gates and copies
only 154 kept ``ICGx4`` or ``ICGx5``. For comparison, the layout of release
1.4 (run ``signoff-11``) held 1,125 copies, 314 leaf buffers, 227 branches,
40 stems and 246 leaf pads, and that of release 1.2 (run ``signoff-07``)
1,092 copies, 296 leaf buffers, 224 branches, 41 stems, 3 tap pads and 330
leaf pads, every one SLVT and on its fastest cell. The number of pads is
discussed under Known limits.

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

``flow/cts.tcl`` builds the levels below the taps itself, and the tree
builder builds only ``HCLK``. It first swaps every register gate to
``ICGx4`` SLVT and copies it until each copy drives at most 16 registers
within a half perimeter of 40 um. The gate's registers are halved along the
longer side of their box until each group is small enough, and each copy is
placed at the centre of its group. Every copy takes the gate's enable and
test enable, so all of them pass the same edges. The free registers of each
tap are clustered in the same way, and each cluster gets a ``BUFx6f`` leaf
buffer at its centre. Every register then has exactly one leaf driver.

The leaf drivers of a tap are halved along the longer side of their box into
groups of at most 12 within 80 um, and each group gets a branch at its
centre. The branches are grouped in the same way, at most 8 within 100 um,
under stems, and the tap drives the stems. A stem stands half way from its
tap to the centre of its branches, so that the tap and the stem share the
long wire between them. These figures are ``gate_direct_sinks``,
``gate_direct_span`` and the ``branch_*`` and ``stem_*`` settings in
``flow/settings.tcl``. Every register of a tap lies four cells below the tap
input (tap, stem, branch and leaf driver), gated or free, unless it is
padded as below.

.. figure:: images/rfc_tree.png
   :alt: The clock tree's drivers by stage over the routed layout of release 1.5

   The clock tree's drivers by stage on the layout of release 1.5 (run
   ``signoff-12``), 1,357 gates and copies, 310 leaf buffers, 259 pads, 213
   branches and 36 stems: gates and copies (orange), leaf buffers (green), pads
   (red), branches (blue), stems (violet), trunk and taps (black), over the
   other cells (light grey) and the macros (dark grey). ``make tree-picture``
   draws it from the final DEF, and ``make doc-tree-picture`` copies it here.
   It was not drawn again for release 1.6.

In release 1.1 the tree builder built below each tap, with copies of at most
32 registers among its sinks. It gave the heaviest taps four levels of its
own and hung the copies below them, so a gated register lay five cells below
its tap, and it added levels to the free registers to match. Leaf buffers on
the free registers under the builder made the taps later still (run
``tree-01``). Copies of 16 registers cut the leaf driver from about 53 ps to
36 ps at the placement estimate, and stems half way from the tap gave a
``CLK`` target of 324.7 ps, against 336.3 ps with the stems at the tap and
333.8 ps with the stems at their branches.

Balancing by cell size
~~~~~~~~~~~~~~~~~~~~~~

The taps differ in load (from 2 to 64 branches on ``CLK``), and the leaf
drivers in load and in their distance from their branch, so the tree is
balanced after it is built. Each stage starts on its fastest cell
(``BUFx16f`` stems, ``BUFx12f`` branches, ``BUFx6f`` leaf buffers and
``ICGx4`` copies, all SLVT), and ``flow/cts.tcl`` then slows every part of
the tree that is early by giving it a smaller cell or an LVT one. A smaller
cell draws less internal power and loads its parent less, so the balance
saves power where the pads of release 1.2 spent it.

The step times one register of every leaf driver, and the clock pin of every
macro gate, at the slow corner on the estimate described below.

1. The latest leaf driver of each clock, then its branch, tries the faster
   cells of its list, and keeps one only if that gains at least 2 ps.
2. Each clock aims at its latest leaf driver less 4 ps. ``HCLK`` aims at the
   mean of its free registers, so that the shift mode's spread on ``SCLK``
   does not grow.
3. Stems first, then branches, then leaf drivers and macro gates: a cell
   whose latest sampled pin is more than 3 ps ahead of the target tries the
   cells of its list from the slowest, and keeps the first that leaves its
   latest pin within 1 ps past the target and the slew at its loads within
   55 ps. A branch that feeds a macro gate counts the macro pin, so it is
   never slowed past the macro.
4. A leaf driver that is still more than 12 ps early on its slowest cell
   gets one pad in front (``BUFx4f`` SLVT, ``BUFx3`` SLVT or ``BUFx2`` LVT,
   by the gap), and the leaf drivers are tried once more, because a pad
   changes the load of its branch.

=============  ============================================================
Stage          Cells, slowest first
=============  ============================================================
Stems          ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``
Branches       ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``; faster
               ``BUFx16f`` and ``BUFx24``
Leaf buffers   ``BUFx2``, ``BUFx3``, ``BUFx4f``, ``BUFx6f``; faster ``BUFx8``
               and ``BUFx12f``
Gate copies    ``ICGx1``, ``ICGx2``, ``ICGx3``, ``ICGx4``; faster ``ICGx5``
=============  ============================================================

Each size is tried in LVT ahead of SLVT, and the trunk, the taps and the
faster cells stay SLVT. The macro gates are hung and sized before the
balance (see Macros), so that the tree is balanced around them. The lists
and tolerances are the ``*_slower``, ``*_faster`` and ``*_tolerance``
settings in ``flow/settings.tcl``.

Release 1.2 padded instead. It put buffers between a tap and its stems until
each tap lay within 12 ps of the latest tap of its clock, and in front of
every leaf driver more than 12 ps early. That took 333 pads, put 4,047
``CLK`` registers one or two pads below their branch (design review, C3),
and drew 2.5 mW of the 10.1 mW of its clock network (run ``signoff-09``).

Placement estimate
~~~~~~~~~~~~~~~~~~

The tree step prices each clock net on the layers that it is routed on. The
nets above the leaf drivers go on M6 and M7 (``set_routing_layers -clock``),
and the router's estimate also reads the kit's extraction rules
(``tools/estimate.tcl``), so that the trunks' 0.16 um wires are priced at
their width. On the tree of run ``signoff-10``, whose step database and
extracted layout share one placement, the estimate read the registers of
each clock late by these means against the flow's extraction at the slow
corner (run ``tree-02``):

=====================================  ========  ========  ========  ========
Estimate                               ``CLK``   ``DIV2``  ``DIV4``  ``HCLK``
=====================================  ========  ========  ========  ========
Every clock wire as M5 (release 1.2)   +41.0 ps  +38.4 ps  +32.6 ps  +24.1 ps
Upper nets on M6 and M7                +14.8 ps  +13.3 ps  +7.1 ps   +5.8 ps
Upper nets on M6 and M7, kit's rules   +3.5 ps   +3.4 ps   -5.3 ps   +2.3 ps
=====================================  ========  ========  ========  ========

With the layers alone, the whole remaining error lay in the two trunk levels
above the taps (13.8 ps at the tap inputs, and within 1 ps more at every
stage below), which carry the wide trunk rule. With the kit's rules the
error sits at or above the taps and differs by tap, from -11 ps on the
second ``DIV2`` and ``DIV4`` taps to +3 ps, so a tree is balanced to the
estimate and judged on the extracted layout. The estimate's error was not
measured again on the release 1.6 layout, whose extraction adds the via
resistance.

Macros
~~~~~~

Every macro clock pin sits behind the clock gate of its wrapper: ``ce`` on
the single-port RAMs, and ``we`` and ``re`` on the write and read clocks of
the return buffer's register files. That gives 22 macro gates, 18 on
``CLK`` and 4 on ``DIV2``. The gates' clock inputs are taken off their nets
before the tree is built, because the builder would otherwise give the
macros a tree of their own and clock them well ahead of their flops. Each
macro gate then stands at its macro clock pin, in place of the macro buffer
of release 1.0, and is hung on the output net of one of the three branches
of its clock nearest to the pin, beside their leaf drivers. The stem net
above the nearest branch is tried too, but only when its stem stands within
50 um of the pin (``macro_stem_reach``). A gate far out on a stem net slowed
every register below that stem by 17 ps at the placement estimate (design
review, C2). A macro clock pin loads 25 fF, so the script tries ``ICGx2`` to
``ICGx5`` SLVT on each net and keeps the size and net whose latency comes
nearest to the target of its clock, leaving out any size whose slew at the
macro passes 50 ps at the slow corner. A second pass corrects for the macros
that share a parent net. Gates on the tap net itself slowed the whole tap by
up to 50 ps, so the tap net is never used. The nets and sizes are chosen
before the tree is balanced by size, and each macro pin then counts among
the samples of its branch and stem. Chosen after the balance, as in the
first trial of release 1.4, the gates landed on branches and stems that the
balance had slowed, 10 to 22 ps after their targets, and one move left a
branch with only 8 loads and the earliest registers of ``CLK`` (design
review, T1 and T2).

In release 1.6, 18 macro gates are ``ICGx4`` and 4 ``ICGx5``, all SLVT (run
``signoff-13``). A gate takes about 44 ps to drive its macro pin, about 8 ps
more than a copy takes to drive its 16 registers (run ``signoff-07``), so a
macro tends to be the latest pin of its clock. In run ``signoff-13`` the
latest ``DIV2`` pin is a macro, the first line store bank of the second set
(323.0 ps at the slow corner). The latest ``CLK`` pin is a register of the
miss queue, behind a leaf pad (see Stage budget), whereas in releases 1.2
and 1.4 it was the data macro of a header cache way (328.6 ps in run
``signoff-07``, 326.3 ps in run ``signoff-11``). The spread of the ``CLK``
macro pins was not measured on the release 1.6 layout. In run
``signoff-07`` they lay between 290.1 ps (a return buffer write clock) and
328.6 ps at the slow corner.

HCLK and the scan clock
~~~~~~~~~~~~~~~~~~~~~~~

The ``HCLK`` test mux is moved to the ``hclk`` pin on the east edge. Its
scan input then lies about 280 um from the ``scan_clk`` pin, so a
``BUFx12f`` at that pin drives the long wire and keeps the shift-mode slew
within the limit.

Stage budget
------------

The table compares the budget of the specification with the path of the
latest ``CLK`` clock pin at the slow corner, from extracted parasitics, in
release 1.1 (run ``signoff-06``, register ``u_hc.u_miss.g_entry[6].data_q[8]``),
release 1.2 (run ``signoff-07``, the data macro of the fourth header
cache way, ``u_hc.g_way[3].u_data.u_macro/clk``), release 1.4 (run
``signoff-11``, the data macro of the first way) and release 1.6 (run
``signoff-13``, register ``u_hc.u_miss.g_entry[5].data_q[37]``).
``scripts/clock_trace.tcl`` gives each stage with its cell, wire length,
layers and delay. Each figure is midway between the early and the late
arrival, so the 5% derates cancel. Each stage counts from the input of its
driver to the input of the next stage's driver, its wire included. The
release 1.6 column rests on the OpenROAD extraction with via resistance, the
older columns on the router's extraction.

==============================  =========  ==============  ==============  ==============  ==============
Stage                           Budget     Release 1.1     Release 1.2     Release 1.4     Release 1.6
==============================  =========  ==============  ==============  ==============  ==============
Pin driver and pin buffer       26 ps      24.4 ps         25.7 ps         25.7 ps         24.1 ps
Test mux                        36 ps      35.7 ps         34.3 ps         35.3 ps         34.0 ps
Clock gate                      25 ps      26.2 ps         24.6 ps         26.4 ps         25.0 ps
Trunk root and branch           90 ps      88.7 ps (1)     89.9 ps         85.4 ps         92.3 ps
Tap                             40 ps      26.8 ps (1)     37.9 ps         31.8 ps         36.1 ps
Stem and branch                 71 ps      118.8 ps (2)    70.3 ps         75.8 ps         64.6 ps
Leaf pad                        none       none            none            none            27.0 ps (3)
Leaf driver                     47 ps      34.8 ps         45.9 ps         45.9 ps         31.4 ps
Total (latest pin)              335 ps     355.4 ps        328.6 ps        326.3 ps        334.5 ps
==============================  =========  ==============  ==============  ==============  ==============

(1) In release 1.1 the trace counted the trunk from the gate output to the
tap output, 115.5 ps, of which the tap took 26.8 ps to drive its own 44.5 um
rise to mid height. (2) Four levels of the tree builder below the tap.
(3) A ``BUFx2`` LVT pad between the branch and the gate copy.

The budget sums to 335 ps, the insertion limit of 350 ps less the 15 ps by
which runs of the same scripts have moved the latest pin. The tap and the
stems now carry the long wires of each slice, so the tap stage is longer
than in release 1.1, and the levels below it are much shorter. The padding
and gate sizes are chosen on the placement estimate, and only the report on
the extracted layout counts.

In release 1.6 the latest pin is a register whose leaf driver, copy 6 of
``u_hc.u_miss.g_entry[5].u_gate_data``, was padded by the balance and
then sized up to ``ICGx5`` SLVT by the ECO's trim. The balance had slowed
its stem to a ``BUFx6f`` LVT and its branch to a ``BUFx4f`` SLVT, so the
stem and branch stage is 11.2 ps shorter than in release 1.4, and the pad
adds 27.0 ps. The trunk root and branch stage is 2.3 ps over its budget,
and the total is 0.5 ps inside it.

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

Run ``signoff-13``, slow corner (SS, 0.63 V, 100 C):

=========  ======  ==========  ==========  ==========  ========
Clock      Pins    Earliest    Mean        Latest      Skew
=========  ======  ==========  ==========  ==========  ========
CLK        10,294  290.9 ps    312.9 ps    334.5 ps    43.6 ps
DIV2       4,279   293.5 ps    302.2 ps    323.0 ps    29.5 ps
DIV4       2,716   284.6 ps    293.9 ps    306.8 ps    22.2 ps
HCLK       118     196.8 ps    200.5 ps    204.1 ps    7.3 ps
=========  ======  ==========  ==========  ==========  ========

Run ``signoff-13``, fast corner (FF):

=========  ======  ==========  ==========  ==========  ========
Clock      Pins    Earliest    Mean        Latest      Skew
=========  ======  ==========  ==========  ==========  ========
CLK        10,294  187.7 ps    204.3 ps    220.9 ps    33.2 ps
DIV2       4,279   196.8 ps    204.1 ps    219.6 ps    22.8 ps
DIV4       2,716   188.2 ps    195.2 ps    203.0 ps    14.8 ps
HCLK       118     137.0 ps    140.4 ps    143.7 ps    6.7 ps
=========  ======  ==========  ==========  ==========  ========

Every insertion and skew limit is met at both corners. The ``CLK``
insertion keeps 15.5 ps of margin, only 0.5 ps of it outside the 15 ps by
which runs have moved the latest pin. The ``CLK`` pins include the four
write clocks of the return buffer's register files, which the register list
of the timing views leaves out and the report adds. The latest ``DIV2`` pin
is a macro and the latest ``CLK`` pin a register (see Macros). The limits do
not depend on the period, so these tables hold at both grades.

Against release 1.5 (run ``signoff-12``: latest ``CLK`` pin 306.6 ps slow
and 205.0 ps fast, skew 34.8 and 34.3 ps) the latest ``CLK`` pin is
27.9 ps later at the slow corner and 15.9 ps later at the fast one, and the
skew is 8.8 ps wider at the slow corner. The new extraction accounts for 8 to
11 ps of that. The rest was already there at the tree step, whose ``CLK``
target, taken from its latest leaf driver at the placement estimate, was
321.7 ps against 298.6 ps in run ``signoff-12``. The balance then left the
``CLK`` leaf drivers from -38.9 to +3.9 ps of that target, and 853 leaf
drivers of the four clocks got a pad (see Known limits). Why the latest leaf driver came out later on
this placement was not traced.

Skew at the crossing registers, run ``signoff-13``:

===========  ===============  ===============  ==========  ==========
Group        Launch regs      Capture regs     Slow        Fast
===========  ===============  ===============  ==========  ==========
CLK to DIV2  603              1,785            29.5 ps     21.7 ps
DIV2 to CLK  95               1,022            30.1 ps     21.2 ps
CLK to DIV4  297              100              25.2 ps     11.0 ps
DIV4 to CLK  371              1,061            33.3 ps     19.7 ps
===========  ===============  ===============  ==========  ==========

The worst crossing skew is 33.3 ps at the slow corner and 21.7 ps at the
fast one, against 36.3 and 29.3 ps in release 1.5 (run ``signoff-12``).
Paths that end at a clock gate's enable are timed against the gate's own
clock pin, which is no register, so the crossing report counts them apart
and leaves them out of the skew (98 ``CLK`` to ``DIV2``, 232 ``DIV2`` to
``CLK`` and 196 ``DIV4`` to ``CLK``).

Worst slack of each crossing group in the functional mode, run
``signoff-13``, at the 1.125 GHz and the 1.25 GHz grade. Hold does not
depend on the period and reads the same at both grades. Hold between
``HCLK`` and ``CLK`` is a false path.

===========  ==========  ==========  ==========  ==========  ==========  ==========
Group        Setup slow  Setup slow  Hold slow   Setup fast  Setup fast  Hold fast
             1.125 GHz   1.25 GHz                1.125 GHz   1.25 GHz
===========  ==========  ==========  ==========  ==========  ==========  ==========
CLK to DIV2  324.5 ps    235.6 ps    67.4 ps     483.5 ps    394.6 ps    17.6 ps
DIV2 to CLK  140.3 ps    51.4 ps     100.7 ps    493.5 ps    404.7 ps    38.8 ps
CLK to DIV4  439.6 ps    350.7 ps    57.0 ps     633.1 ps    544.2 ps    17.9 ps
DIV4 to CLK  170.1 ps    81.3 ps     109.1 ps    494.4 ps    405.5 ps    30.7 ps
HCLK to CLK  170.9 ps    82.0 ps     none        505.8 ps    416.9 ps    none
CLK to HCLK  356.0 ps    267.1 ps    none        645.8 ps    556.9 ps    none
===========  ==========  ==========  ==========  ==========  ==========  ==========

The ``HCLK`` rows are bounded paths, timed against a bound of one ``CLK``
period (888.888 ps or 800 ps) with the clock latency ignored. The bounded
paths from ``HCLK`` into ``CLK`` keep 170.9 ps of their bound at
1.125 GHz, against 121.2 ps of 888 ps in release 1.5 (run ``signoff-12``).
No crossing path is a multicycle path.

``scripts/crossing_report.tcl`` gives the worst setup and hold slack of each
crossing group at each corner (table above), the bounded paths between
``HCLK`` and ``CLK``, and every exception of the functional constraints.
``make crossing-report`` runs it at the grade that ``GRADE`` names and
writes ``build/reports/GRADE/crossing_report.rpt``.
``scripts/slvt_share.py`` gives the SLVT share of the final DEF (limit 32%),
which is 4.4% in run ``signoff-13`` (5.1% in release 1.5, run
``signoff-12``). ``make backend-checks`` and
``make crossing-checks`` run them on bad inputs and fail unless each of them
fails. ``make own-checks`` deletes the reports and makes them again, so a
report kept from an earlier call cannot stand for the current layout.

Enable paths
------------

``make enable-report`` times the enable pin of every register and macro gate
at the slow corner, once on the placed design with ideal clocks and once on
the final layout with its extracted parasitics and the built tree, at the
grade that ``GRADE`` names. It prints the five worst of each clock into
``build/reports/GRADE/enable_placed.rpt`` and ``enable_final.rpt``. Set
``REPORT_PLACED`` and ``REPORT_LAYOUT`` to time the databases of another
build. On the placed and final databases of run ``signoff-13``:

=========  ======  ======  ============  ============  ============  ============
Clock      Gates   Gates   Worst,        Worst,        Worst,        Worst,
           placed  final   placed        final         placed        final
                           1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
=========  ======  ======  ============  ============  ============  ============
``CLK``    214     825     +224.5 ps     +161.2 ps     +135.7 ps     +72.3 ps
``DIV2``   34      301     +475.6 ps     +362.5 ps     +386.7 ps     +273.6 ps
``DIV4``   20      246     +2,395.5 ps   +2,230.0 ps   +2,039.9 ps   +1,874.5 ps
``HCLK``   3       8       +2,024.9 ps   +1,988.7 ps   +2,024.9 ps   +1,988.7 ps
=========  ======  ======  ============  ============  ============  ============

The final layout counts every copy of a gate. The worst ``CLK`` enable slack
falls by 63 ps from placement to the final layout at both grades, mostly
because a gate's clock arrives ahead of its registers or its macro by the
gate's own delay and wire, which is what the specification's enable budget
allows for. With copies of 16 registers one gate's enable drives up to 64
gates (the image gate of the packer and its 63 copies), which the repair
stage buffers (design review, C4). The worst final ``CLK`` enable at
1.125 GHz is 56.4 ps better than in release 1.5 (+104.8 ps on a build whose
DEF is byte-identical to that of run ``signoff-12``). Every stage of the
release 1.6 layout closes at 800 ps, which is the likely cause, but it was
not traced.

Budgets of one CLK period
-------------------------

The insertion and skew limits of the tree are in ps and hold unchanged at
both speed grades (specification, Speed grades). These checks are timed in
one ``CLK`` period instead, so each loses 88.9 ps at the 1.25 GHz grade:

=======================================  ======================  ============  ==========  ===============================
Check                                    Timed against           1.125 GHz     1.25 GHz    Judged by
=======================================  ======================  ============  ==========  ===============================
``DIV2>CLK`` and ``DIV4>CLK``            one ``CLK`` period      888.888 ps    800 ps      crossing report, sign-off setup
``CLK>DIV2`` and ``CLK>DIV4``            one ``CLK`` period      888.888 ps    800 ps      crossing report, sign-off setup
``HCLK>CLK`` and ``CLK>HCLK``            bound, latency ignored  888.888 ps    800 ps      crossing report, sign-off setup
``rst_n`` into the reset synchronizers   bound, latency ignored  888.888 ps    800 ps      sign-off setup, port sheet
``rst_n`` to the codec port handshakes   bound, latency ignored  400 ps        400 ps      sign-off setup, port sheet
``CLK`` gate enable                      period less 155 ps      734 ps        645 ps      enable report, sign-off setup
=======================================  ======================  ============  ==========  ===============================

The crossings are timed in one period because a ``CLK`` register on such a
path is enabled only in the ``CLK`` cycle that ends with an edge of the
divided clock. The bounds follow ``RFC_CLK_PERIOD`` in the constraints, as
the clock does, so the crossing report of run ``signoff-13`` times them
against 888.888 ps and 800 ps. The constraints of release 1.5 wrote them as
888 ps, and the figures of run ``signoff-12`` in this chapter refer to that
bound.

The enable budget is the period less the uncertainty, the gate's setup, the
gate and the level below it, and the derate allowance. At 800 ps that is
800 - 30 - 50 - 65 - 10 = 645 ps for ``CLK``. The specification gives the
divided clocks under Enable timing (1,435 ps on ``DIV2`` and 3,000 ps on
``DIV4`` at the 1.25 GHz grade).

The budget assumes that a gate's clock leads its registers by the whole
75 ps of gate, level and derate, so it is a design rule for the RTL and not a
check. The enable paths are judged by their slack, which ``make
enable-report`` gives on the placed and the final layout and the sign-off
timing checks at each grade. On the release 1.5 layout the worst ``CLK``
enable, from ``u_hc.queue_head_addr[24]`` to copy 2 of
``u_hc.u_gate_compare``, takes 653.9 ps from its launching clock pin, which
is 8.9 ps over the 645 ps budget (design review, Review of the 1.25 GHz
grade, S7, timed on a copy of the database of run ``signoff-12`` with the
sign-off parasitics). Its gate stands
only 38.4 ps ahead of the launching register, so the path still keeps
+30.5 ps of setup slack in the timing run of that layout against the
1.25 GHz constraints.

On the same layout at 800 ps, the tightest crossing timed in one period is
``DIV2>CLK`` with +28.2 ps, on the review's own timing of that database, and
the bounded ``HCLK>CLK`` paths keep +43.7 ps in the timing run against the
1.25 GHz constraints (design review, Review of the 1.25 GHz grade, S6 and
S9).

The release 1.6 layout closes at 800 ps and meets the enable budget. In run
``signoff-13`` the worst ``CLK`` enable at the 1.25 GHz grade runs from
``u_hc.queue_head_addr[14]`` to copy 8 of ``u_hc.u_gate_compare`` and takes
589.6 ps from its launching clock pin, 55.4 ps inside the 645 ps budget,
with +72.3 ps of slack (enable report, table above). The tightest crossing
timed in one period is ``DIV2>CLK`` with +51.4 ps at 800 ps, and the bounded
``HCLK>CLK`` paths keep +82.0 ps (crossing report, table under Insertion
delay and skew). Sign-off of the 1.25 GHz grade in the same run gives
+42.4 ps of setup and +7.6 ps of hold over the whole design.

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

This goal stood in the sign-off configuration as a ``[[goal]]`` on
``power_mw`` up to release 1.5. Release 1.6 dropped it, because the tighter
goals of each grade under Power budget by stage now stand there as
``[[goal]]`` entries, so every whole sign-off run judges them.

The gated layout of release 1.1 draws 60.41 mW (run ``power-02``): 6.13 mW
in the clock network, 5.20 mW in the registers, 2.49 mW of combinational
logic and 46.59 mW in the macros, 10.59 mW of that from their views. The
macros saved the 52.5 mW that the derivation expected, and the registers
12.9 mW where it took 8.5 mW. The goal is met with 19.6 mW to spare. The
layout of run ``signoff-06``, whose gate copies drive at most 32 registers,
draws 60.81 mW, 0.43 mW more in the clock network for its additional copies,
and meets the goal with 19.2 mW to spare. The layout of release 1.2 (run
``signoff-07``) draws 64.41 mW: 10.11 mW in the clock network, for its leaf
buffers, branches, stems, pads and copies of 16 registers, 5.23 mW in the
registers, 2.49 mW of combinational logic and 46.59 mW in the macros. It
meets the goal with 15.6 mW to spare.

Power budget by stage
~~~~~~~~~~~~~~~~~~~~~

The specification's goals, set for release 1.4, are 7.5 mW for the clock
network and 62.5 mW in all at the workload. The 1.25 GHz grade scales them to
8.3 mW and 69.4 mW. Built from the stride RTL with the
release 1.2 scripts, the tree drew 10.67 mW and the block 64.96 mW (run
``signoff-10``), so the tree had to give up 3.2 mW, and 2.5 mW of that had
to stay off the total.

The budget was set on the tree step database, before routing, with
``make tree-power`` (``scripts/tree_power.tcl``, then the split by stage of
``scripts/power_split.py``). It prices every cell at the typical corner on
the step's estimate, with clock nets switching at their clock's rate and the
timer's default activity elsewhere, so it does not see the workload's
enables. On the tree of run ``signoff-10`` it read 2.5 to 2.8 times less
than sign-off for every buffer stage and the same for the gate copies,
whose clock input switches on every edge while their outputs follow the
enables. Each stage of the new tree is therefore scaled by its own ratio on
the old one.

=============================  ==================  ===============  ===============  =========
Stage                          Release 1.2 tree,   Step estimate,   Step estimate,   Budget
                               sign-off            old tree         new tree         (scaled)
                               (``signoff-10``)
=============================  ==================  ===============  ===============  =========
Trunk, taps and root           0.36 mW             0.15 mW          0.15 mW          0.36 mW
Stems                          0.73 mW             0.28 mW          0.19 mW          0.49 mW
Branches                       3.31 mW             1.27 mW          0.91 mW          2.38 mW
Leaf buffers                   1.85 mW             0.72 mW          0.48 mW          1.23 mW
Pads                           2.88 mW             1.04 mW          0.23 mW          0.63 mW
Gate copies and macro gates    1.45 mW             1.45 mW          1.28 mW          1.28 mW
``HCLK`` tree                  0.08 mW             0.05 mW          0.05 mW          0.09 mW
All                            10.67 mW            4.95 mW          3.28 mW          6.46 mW
=============================  ==================  ===============  ===============  =========

The budget meets the 7.5 mW goal with 1.0 mW to spare, and takes 4.2 mW off
the total, which gives about 60.8 mW against the 62.5 mW goal. The saving
comes from the pads (2.3 mW) and from the smaller and LVT cells that took
their place, whose internal power falls by about a fifth from SLVT to LVT and
by about a third for each size step (``BUFx12f`` to ``BUFx8``, ``BUFx6f`` to
``BUFx4f``). Leakage is under 1% of the tree's power at the typical corner.
What remains is mostly switching power on the branch and leaf nets (2.5 mW),
which the cells do not change.

The structure was kept. Copies of 32 registers would halve the gates and
copies (1,374 in release 1.4) and save perhaps 0.4 mW of their internal
power, but a copy then drives twice the load and the leaf stage grows by
about 17 ps. ``CLK`` had 20 ps left inside its budget at the time, and it
has 0.5 ps in run ``signoff-13``. In release 1.4, 159 gates and copies drove
four registers or fewer (design review, T8), which a merge of small
clusters could save.

In run ``signoff-13`` the sign-off command gives these figures at the
workload:

=========  ================  =======  ================  =======
Grade      Clock network     Goal     Block             Goal
=========  ================  =======  ================  =======
1.125 GHz  7.34 mW           7.5 mW   61.61 mW          62.5 mW
1.25 GHz   8.14 mW           8.3 mW   68.08 mW          69.4 mW
=========  ================  =======  ================  =======

Run ``signoff-13`` signed off the 1.125 GHz grade with SIGNOFF PASS. Its
sign-off of the 1.25 GHz grade, on the byte-identical layout of the second
clone, ended open on the testbench's sync run and the checks that need it
(``signoff/pending``), and passed its goals and every timing, clock and
power check. All four goals are met. At 1.125 GHz the clock network keeps
0.16 mW to spare against 0.97 mW in release 1.5 (6.53 mW, run
``signoff-12``), and the block 0.89 mW against 1.70 mW (60.80 mW). At
1.25 GHz both keep 0.16 mW and 1.32 mW. The tree draws 0.88 mW more than
the budget of 6.46 mW.
``make power-split`` gives by stage at 1.125 GHz:

============================  =====  ========  =========  =======  ========
Stage                         Cells  Internal  Switching  Leakage  Total
============================  =====  ========  =========  =======  ========
Root gates and test mux       6      0.011     0.010      0.000    0.021 mW
Trunk roots and branches      10     0.131     0.075      0.001    0.208 mW
Taps                          9      0.071     0.072      0.001    0.144 mW
Stems                         46     0.239     0.293      0.001    0.533 mW
Branches                      223    0.621     1.110      0.004    1.735 mW
Leaf buffers                  291    0.310     0.849      0.001    1.160 mW
Leaf pads                     853    1.341     0.916      0.004    2.262 mW
Register gates and copies     1,358  0.722     0.393      0.024    1.139 mW
Macro gates                   22     0.029     0.037      0.001    0.067 mW
``HCLK`` tree                 17     0.039     0.028      0.000    0.068 mW
Scan clock buffer             1      0.000     0.000      0.000    0.000 mW
All stages                    2,836  3.515     3.783      0.038    7.336 mW
============================  =====  ========  =========  =======  ========

The stages sum to the sign-off figure within 0.0001 mW. Against release 1.4
(run ``signoff-11``, 6.685 mW in all) the branches draw 0.64 mW less and the
leaf pads 1.45 mW more, which is more than the whole increase of 0.65 mW.
The pads draw 1.63 mW over their budget of 0.63 mW (see Known limits).

Test enables
~~~~~~~~~~~~

The test enable of every gate, the three root gates included, is ``scan_en``,
which the shift constraints time as a tester input on ``SCLK`` (2000 ps late,
100 ps early, from the mean ``SCLK`` arrival at the registers). The flow's
constraints give it the same budget, so timing repair and the ECO already see
these paths. ``make scan-enable-report`` times ``scan_en`` at both corners to
every scan flop, every gate and the ``CLK`` gate's enable register
(``u_clk.clk_enable_q``). It writes ``build/reports/GRADE/scan_enable_slow.rpt``
and ``scan_enable_fast.rpt``, and fails on a negative slack or an untimed pin.
``make scan-enable-checks`` shows it failing on shift constraints that hold
``scan_en`` at 1 and on a tester budget of 9000 ps. On the final database of
run ``signoff-13``:

======================  ======  ===========  =========  ===========  =========
Endpoints               Pins    Setup slow   Hold slow  Setup fast   Hold fast
======================  ======  ===========  =========  ===========  =========
Scan flops              17,380  6,611.6 ps   118.2 ps   7,271.1 ps   94.7 ps
Gate test enables       1,383   6,733.0 ps   255.4 ps   7,329.2 ps   171.6 ps
``CLK`` gate's enable   1       7,032.7 ps   738.2 ps   7,445.9 ps   446.8 ps
======================  ======  ===========  =========  ===========  =========

The gate test enables count every gate and copy, the root and macro gates
included. The worst hold at both corners is at ``u_issue.beat_q[5]``. The
worst setup at the slow corner ends at a lane's row store
(``u_lane[1].u_lane.row_samples_q[123]``). From the pin, ``scan_en`` passes
the pin buffer and 19 inverters and buffers of the repair before that flop,
1,179 ps at the slow corner. That is well inside the 7,925 ps that the
tester budget and the setup uncertainty leave, so the net was left as the
repair built it.

Known limits
------------

* A macro gate drives 25 fF, so a macro tends to be the latest pin of its
  clock, as the first line store bank of the second set is for ``DIV2`` in
  run ``signoff-13``. A macro gate on a stem net came earlier, but slowed
  every register below that stem (design review, C2), so stem nets far from
  the macro are not used.
* Release 1.1 missed the ``CLK`` insertion limit with 355.4 ps. These
  structures below the taps were tried before the one now built:

  ========================================  ==========================================
  Structure                                 Result
  ========================================  ==========================================
  Each gate with a subtree of its own       gated registers 60 to 120 ps later than
                                            the free ones, trial builds at placement
  A separate feed tree for the gates        later still
  Gate copies of 40 and then 32 registers   ``CLK`` 352.1 ps and 355.4 ps on the
  balanced by the tree builder              routed layout (runs ``signoff-05`` and
                                            ``signoff-06``)
  Leaf buffers on the free registers too,   ``CLK`` targets 359.7 to 379.9 ps at
  under the tree builder                    placement, against 355.5 ps without
                                            them (run ``tree-01``)
  Branches and stems by script, copies of   ``CLK`` target 324.7 ps at placement,
  16 registers, padded (release 1.2)        latest pin 328.6 ps on the routed layout
                                            (run ``signoff-07``)
  The same, balanced by size (built)        latest pin 326.3 ps, skew 28.7 ps, clock
                                            network 6.69 mW (run ``signoff-11``),
                                            and 334.5 ps, 43.6 ps and 7.34 mW with
                                            the new extraction (run ``signoff-13``)
  ========================================  ==========================================

* The tree step balances on its estimate at the slow corner. The estimate's
  error differs by tap, from -11 ps on the second ``DIV2`` and ``DIV4`` taps
  to +3 ps (design review, T5), and LVT and SLVT paths scale apart towards
  the fast corner (T4), so only the clock report on the extracted layout
  counts.
* The balance does not close on its own tolerance. Sizing a leaf driver
  changes the load of its branch and moves the leaf drivers already sized
  beside it. In run ``tree-03`` the ``CLK`` leaf drivers ended from -19.4 to
  +13.5 ps of the target at the step's estimate, the upper end a macro gate,
  and 246 leaf drivers still needed a pad (1,985 ``CLK`` registers behind one
  pad, none behind two).
* The pads have come back. The release 1.2 padding took 333 buffers and put
  4,047 ``CLK`` registers one or two pads below their branch (design review,
  C3, closed in release 1.4 with 246 pads). In run ``signoff-13`` the tree
  step's ``CLK`` target was 321.7 ps, the ``CLK`` leaf drivers ended from
  -38.9 to +3.9 ps of it, and 853 leaf drivers of the four clocks got one
  pad each. The pads draw 2.26 mW, 1.63 mW over their budget, and one of
  them lies on the path of the latest ``CLK`` pin. The number of registers
  behind a pad was not counted, and the cause of the later target was not
  traced.
* The trunk nets are held to M6 and M7 by the router's own net setting
  (run ``tree-02``). Left to the router, a trunk root took up to 76 um of M4
  where its neighbours crowded M6, and one build of release 1.2 put the latest
  ``CLK`` pin 11.5 ps later that way (run ``tree-01``).
* The wide trunk rule still jogs to M7 at the M9 straps along each
  horizontal trunk (56 jogs on the root net in run ``signoff-04``, not
  counted since). An M6
  blockage over the south rail did not move the trunks into the core margin
  (run ``clk-04``).
* The macros have only a typical timing view, so every latency and slack
  that involves a macro is an estimate.
* Clock slew at the typical corner (sign-off limit 60 ps) is not measured
  by these scripts. The sign-off clocks check, which covers it, passed in run
  ``signoff-13`` (19 of 19 items, ``clock_slew_ps`` 39.6 ps).
