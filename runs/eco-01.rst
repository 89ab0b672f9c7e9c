eco-01: header row stride as a functional ECO
==============================================

The ECO adds ``HDR_STRIDE`` (the interface chapter, section Registers) to the
release 1.2 layout without moving any of its cells. ``make functional-eco``
applies the patches in ``eco/`` to a copy of the frozen RTL, synthesizes the
copy with the frozen script and constraints, derives the edit from the two
synthesized netlists, and edits the rebuilt release 1.2 database
(``build/final/rfc_final.odb``). The figures below are from the build of
commit 2f7451c in a clean clone at 4 threads (``make functional-eco
functional-eco-gds``), whose layout scripts are those of the release. That
release 1.2 database is byte-identical to a clean
build of commit 0893c63 (DEF sha256 ``16b1b740...``), the commit that holds
the record of run ``signoff-07``, so the frozen scripts are unchanged in
effect.

Difference of the netlists
--------------------------

``scripts/eco_diff.py`` compares every register data pin, gate enable, macro
input and output of the two synthesized netlists. Register names match,
because synthesis keeps every register under its RTL name, but the logic
between them is mapped afresh, so a structural comparison listed 10,647
changed pins. The script therefore simulates both netlists on 16,384 random
patterns from the same values at every register output and port, a quarter
of them with ones rare and a quarter with ones common. A pin also counts as
changed where its logic reads other registers or ports than before.

=================================  =======
Item                               Count
=================================  =======
New registers                      92
New clock gates                    1
Changed register and gate pins     261
Logic cells copied                 1,008
Nets of the database reused        36,783
=================================  =======

The changed pins are those of the specification's list (the two header index
counters, 48 bits, the fetch's ``walk_base_q``, ``rd_q`` address bits and
``walk_width_q``, and the register file's ``rdata_q`` and ``error_q``) and
113 pins in ``u_issue``, ``u_lane``, ``u_pbuf`` and ``u_hc`` whose logic
synthesis built from other register outputs, although the RTL there is
unchanged. Copying their logic is harmless and cost 18 cells. A copied cell
reads a net of the database wherever that net carries the same patterns and
is neither almost all zeros nor almost all ones, except in the logic of the
registers that ``eco/whole.txt`` lists, which is copied whole.

The first sign-off of the ECO layout (the equivalence and RTL checks of a
partial run on the build of commit 6b434d2) failed at one register:
``u_regs.rdata_q[1]``'s next state differed from the patched netlist. Its
copied read-back logic had reused a release 1.2 net that agreed with the
patched one on every pattern, but not at the new address 0x02C under the
access strobe. The read-back logic of ``u_regs.rdata_q`` and ``error_q`` is
now copied whole (120 more cells), and the equivalence and frozen checks of
the rebuilt ECO layout passed (``equiv`` 6 of 6 items, ``frozen`` 5 of 5).

Three faults of the first version came from the review (E1 to E3 in the
design review): with uniform patterns only, bits 16 to 23 of the index
counters and ``rdata_q[5]`` were missed, and nets of the frozen netlist whose
driver the release 1.2 repair had removed were reused. The biased patterns,
the rule on the inputs and the simulation of the routed netlist itself mend
them.

Edit
----

``flow/functional_eco.tcl`` removes the fill, creates the new cells (the
registers as ``SDFHx1`` scan flops, the gate as the tree's ``ICGx2``), moves
the 261 changed pins onto the copied logic, and removes the 398 cells that
then drive nothing (83 ``OA332``, 47 inverters, 44 ``AO32`` and others of the
old index, address and read-back logic). Each is named in
``build/eco/final/changes.txt``, and ``make eco-except`` writes the list into
``signoff/rfc_eco.toml``, whose frozen check excuses exactly those cells.
Each new cell is placed at the mean of the cells it connects to and legalized
with every start cell locked. The largest move from the estimate was 9.4 um.

New registers hang on the nearest leaf driver of the kept registers that
share their clock in the synthesized netlist, below the tree's 16 loads
within 40 um. The stride and width copies of ``DIV2`` and ``DIV4`` went on
11 free-register leaf buffers, two bits of ``walk_width_q`` on a copy of the
walk gate, and the column counters on the copies of each plane's
``u_gate_next_index``. Those had room for 8 of the 10 registers of a plane,
so each plane got one more copy of its gate beside them. The new gate of
``HDR_STRIDE`` hangs on a net that feeds a kept gate copy of ``CLK``, 3.1 um
away, with its 12 registers.

Each new register goes into the nearest chain of its clock, in front of the
nearest chain flop that is not a chain's head, at most 4.5 um from it. The
longest chain now has 796 flops (limit 1,000), and no chain ends on a new
flop. ``build/eco/final/chains.txt`` lists the new order.

Before routing, the stage writes the edited netlist and simulates it against
the patched synthesized netlist at all 20,784 points, the scan outputs aside
because layout inserts the chains: 0 differ. The simulation shares the
difference's blind spot, as ``rdata_q[1]`` showed, so it checks the edit's
mechanics and not the choice of reused nets. The same comparison of the
frozen netlist against the patched one shows 143 differing points, so the
comparison fails on a wrong netlist. An equivalence run of the edited netlist
was tried first and ended without an answer, because it could not pair the
registers across the clock tree's gate copies (36,226 registers without a
partner), so it stands in only as this simulation, and the sign-off
equivalence of the final netlist is the proof.

Routing and repair
------------------

Only the 2,045 nets whose pins changed were routed again. After that route,
setup missed by 234.3 ps on ``DIV2`` (``u_fetch.rd_q``, through the new row
offset multiplier, whose cells the placement estimate had spread) and by
131.3 ps on ``CLK`` (the copied read-back), and hold by 12.7 ps at the fast
corner (``u_regs.stride_q`` scan inputs). The repair, with every start cell
locked and held, resized 72 new cells and added 81 buffers. Its 159 nets
were routed again, with no DRC violation and no antenna violation.

==================================  =============  =============
Figure                              After edit     Final
==================================  =============  =============
Setup, worst (SS), ``CLK``          -131.3 ps      +12.6 ps
Setup, worst (SS), ``DIV2``         -234.3 ps      +9.2 ps
Hold, worst (FF)                    -12.7 ps       +7.0 ps
Cells added, removed, moved         1,103, 398, 0  1,184, 398, 0
Nets changed                        2,045          2,184
==================================  =============  =============

Trials
------

The first runs stopped at the edit: a reused net whose driver is not in the
routed database (E3), a bracket left out of the port buffer lookup, the
scan outputs counted as differences, and the shift-mode clocks taken for a
second clock of a new register. One run moved a start cell by one site
(``_081834_``), because the repair legalizes resized cells before the stage
locked the start cells; they are now locked first. A run with a hold margin
of 5 ps added 920 hold buffers on untouched scan paths and touched 3,660
nets, so the margin stays at the post-route repair stage's 2 ps. The setup
margin is 10 ps.

The sign-off frozen check counts the same 1,184 cells added, 398 removed
and 0 moved, and 2,913 nets rerouted: the 2,184 nets whose pins changed and
729 neighbours whose wires the router redrew. The goals of
``signoff/rfc_eco.toml`` bound these figures from the difference: 0 moved,
the 398 listed cells removed, 1,103 to 1,200 cells added (the difference's
1,103 and up to 97 repair buffers) and at most 3,000 nets.

Not done here: the stage is judged by the ECO configuration's sign-off
(run ``signoff-08``), not by these figures, which are the stage's own timer.
