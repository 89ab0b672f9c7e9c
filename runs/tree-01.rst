tree-01: structures below the trunk taps at the placement estimate
==================================================================

Release 1.1 read 355.4 ps on its latest ``CLK`` register against the 350 ps
limit. These trials took the tree step's input of that layout (the trunk
database of commit 636d619) and ran variants of ``flow/cts.tcl`` on it at
4 threads, one database each, in the router. Each was judged by the targets
that the step prints (the mean latency of the latest tap of each clock) and
by the latest clock pin of each clock, midway between early and late
arrival, both at the slow corner with placement parasitics and clock wires
priced as M5. The variants were set through environment variables of a
working copy of the script, which are not kept.

Tree builder with leaf buffers
------------------------------

Every cluster of at most 32 free registers within 50 um got a leaf buffer,
so that every register had exactly one leaf driver, and the tree builder
then built each tap's tree over the gate copies and leaf buffers.

========================================  ===============  ================
Variant                                   ``CLK`` target   ``DIV2`` target
========================================  ===============  ================
Release 1.1 scripts                       355.5 ps         344.1 ps
``BUFx4`` leaf buffers                    379.9 ps         349.0 ps
``BUFx6f`` leaf buffers                   359.7 ps         370.2 ps
``BUFx4``, builder clusters of 16, 80 um  375.8 ps         365.5 ps
========================================  ===============  ================

The builder still counted the registers behind every leaf driver as its
sinks. It cut a level on one tap and added one on others, and the free
registers now lay one cell deeper, so every variant came out later.

Branches and stems by script
----------------------------

The script groups the leaf drivers of each tap under branch buffers and the
branches under stem buffers, and the tree builder builds only ``HCLK``.

=============================================  ========  ===========  ===========
Variant                                        Target    Latest pin   Latest pin
                                               ``CLK``   ``CLK``      ``DIV2``
=============================================  ========  ===========  ===========
Release 1.1 scripts                            355.5 ps  385.4 ps     383.0 ps
Copies of 32, branches of 12 within 80 um,     338.3 ps  363.8 ps     366.1 ps
stems of 8 at their branches
Copies of 16, otherwise the same               333.8 ps  365.6 ps     344.4 ps
Copies of 16, branches of 16                   339.3 ps  366.6 ps     359.9 ps
Copies of 20                                   339.2 ps  378.9 ps     347.3 ps
Copies of 16, ``BUFx24`` taps                  337.8 ps  369.5 ps     347.9 ps
Copies of 16, stems at the tap                 336.3 ps  402.6 ps     387.8 ps
Copies of 16, stems half way to the branches   324.7 ps  363.4 ps     351.7 ps
Copies of 16, stems 0.7 of the way             323.6 ps  357.4 ps     346.9 ps
=============================================  ========  ===========  ===========

The wide trunk rule on the tap and stem nets left the estimate unchanged,
since the estimate prices every clock wire as M5. Sizing the late leaf
drivers and their branches up (``ICGx4`` to ``ICGx5``, ``BUFx12f`` to
``BUFx16f``) moved none of them by more than a picosecond, because their
delay is in the wire. A trace of the latest pin of the 32-register variant
gave 52.9 ps for the copy, and of the 16-register variant 36.1 ps.

Routed trial
------------

The variant with copies of 16 and stems half way, with macro gates allowed
on stem nets, was built through routing on the placement of commit 54f1064
and extracted. ``make clock-report`` read ``CLK`` 268.1 to 318.6 ps
(skew 50.5 ps), ``DIV2`` up to 306.9 ps and ``DIV4`` up to 286.8 ps at the
slow corner, every limit met at both corners, and
``signoff run --only slack,electrical`` passed with setup +18.8 ps and hold
+6.5 ps. The same variant had read 363.4 ps on the latest ``CLK`` pin at the
placement estimate of the earlier placement, so the estimate overstates the
routed insertion by about 45 ps here, against 30 ps with the tree builder
(385.4 ps against 355.4 ps in release 1.1).

The review of this structure (design review, C1 to C7) then found the long
stem nets and the macro gates on stem nets. The built version limits stem
groups to 100 um and hangs macro gates on branch nets, or on a stem net only
within 50 um of its stem, and was built as run ``signoff-07``.

Builds of the chosen structure
------------------------------

The build of commit 02423ef, the first with the structure in the flow, gave
``CLK`` 267.2 to 329.3 ps (skew 62.1 ps) and ``DIV2`` up to 332.9 ps at the
slow corner on the extracted layout, every own check passing. Its routed
layout missed hold at the fast corner by 2.0 ps, and the post-route ECO
repaired it with 741 hold buffers and 33 larger cells (hold +6.6 ps, setup
+59.6 ps), the first layout on which that repair had work to do. The
sign-off timing of the shift mode, with ``scan_en`` free, then found one
path from a data pin (``axi_rid[1]`` into ``u_axi.r_id_q[1]``) 0.7 ps short
of hold at the fast corner, because the flow's constraints gave the data
pins no budget on ``SCLK``.

Giving them the tester's budget in every stage after the tree put the latest
``CLK`` pin at 340.8 ps: the right trunk root was routed partly on M4 and M5
and its wire took 34.3 ps, against 17.2 ps on the left one. With the budget
read only by the post-route ECO and the final report (commit 14466af), the
latest ``CLK`` pin came at 328.6 ps, and that flow was built as run
``signoff-07``.
