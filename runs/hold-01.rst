hold-01: the hold padding of the data pins, traced
==================================================

The layout of release 1.5 carries 5,030 hold buffers (418.62 um2 of cell
area), of which the post-route ECO added 682 (50.33 um2). This run traced
them to the checks that need them, on a build whose DEF is byte-identical
to that of run ``signoff-12``, with ``make hold-buffers`` (commit 5c97f1a on
that layout): each buffer is classed by the worst hold path through its
input at the fast corner in the functional and the shift constraints of
release 1.5, and by the mode whose slack is the smaller.

==================================  ======  =====  ========  ==========
Check, all hold buffers             Mode    Group  Buffers   Area (um2)
==================================  ======  =====  ========  ==========
register to scan input              func    CLK    1,125     86.36
register to register                func    DIV2   892       69.49
register to register                func    CLK    751       62.37
input to register                   shift   comp   553       52.24
input to register                   func    axi    531       49.05
register to scan input              func    DIV4   362       26.86
register to register                shift   SCLK   322       31.55
register to scan input              func    DIV2   225       18.01
register to register                func    DIV4   186       15.48
input to register                   shift   scan   40        3.73
input to register                   shift   fetch  18        1.43
input to register                   shift   ahb    10        0.82
others                                             15        1.23
==================================  ======  =====  ========  ==========

Of the ECO's 682 buffers, 90 mended 167 endpoints that missed hold (the
worst -17.8 ps at ``u_ahb.wdata_q[5]``, an ``ahb_hwdata`` pin in the shift
mode, with the tester minimum taken 10 ps early) and 592 padded 921
endpoints that met hold by less than the router's own margin for coupling
and variation. Classed the same way, 104 of the ECO's buffers served input
pins in the shift mode (75 of them ``comp_`` pins) and 330 ``DIV2`` register
to register paths.

Where the mean ``SCLK`` arrival lies
------------------------------------

The sign-off timing of the same layout at the fast corner gives each
register's ``SCLK`` arrival in the shift mode, midway between early and late,
grouped here by the register's functional clock:

=========  =========  ===============  ===============
Domain     Registers  Mean in shift    Mean in func
=========  =========  ===============  ===============
``CLK``    10,277     184.8 ps         194.1 ps
``DIV2``   4,275      193.7 ps         203.0 ps
``DIV4``   2,716      196.9 ps         206.2 ps
``HCLK``   118        202.8 ps         126.7 ps
all        17,386     189.0 ps
=========  =========  ===============  ===============

The ``HCLK`` registers do not pull the mean down. In the shift mode ``SCLK``
reaches them through the ``HCLK`` test multiplexer and they arrive 13.8 ps
after the mean, although their functional tree is about 70 ps shorter. The
mean lies 4.2 ps after the ``CLK`` registers because the 6,991 registers of
the divided clocks arrive 9 to 12 ps after them, as they do in the
functional mode. The registers behind the ``comp_`` pins arrive about 8 ps
after the mean, so a tester input that may change right at the mean needed
about three buffers at each of them.

Why the flow and sign-off counted from different registers
------------------------------------------------------------

The flow read every ``CLK`` register's arrival 8.1 ps earlier than sign-off
at the slow corner and 11.4 ps earlier at the fast one, on the same pins
(means 285.3 and 182.7 ps against 293.4 and 194.1 ps). Timing the layout
with sign-off's constraints on the flow's extraction gave 285.6 ps, and
extracting the same DEF in OpenROAD without via resistance 284.5 ps, with
the kit's via resistances 293.4 ps. The router's extraction left every via
without resistance and ignored a resistance set on the cut layers. In the
flow's merged constraints ``SCLK`` also reaches the registers through the
logic that the free ``scan_mode`` leaves open, up to 2.7 ns late, so the
flow's mean ``SCLK`` arrival read 1,470 ps at the slow corner against
sign-off's 286.0 ps, and its tester reference was a register picked from
those figures.

Fixes
-----

1. The shift mode's tester changes a data pin from 100 ps to 2000 ps after
   the mean ``SCLK`` arrival instead of from 0 ps (specification, Port
   budgets). The 100 ps cover the spread of ``SCLK`` across the domains
   above.
2. The ECO and the final stage extract the routed DEF in OpenROAD with the
   kit's via resistances (``scripts/extract.tcl``), as sign-off does. The
   flow's mean ``CLK`` arrival on the release 1.5 layout then reads 293.1
   and 193.8 ps against sign-off's 293.4 and 194.1 ps, and the flow picks
   as its reference the register that lies within 0.1 ps of sign-off's
   mean at both corners.
3. The ECO's 10 ps early tester minimum is removed.

The functional port budgets (0 ps at the mean arrival, locked) are
unchanged. Their padding comes from the derates, which time the reference
register early and the capturing register late with no common path between
them, so an input to a register at the mean arrival needs about 19 ps more
path at the fast corner than the clocks alone ask for.

After
-----

The release 1.6 layout (record run ``signoff-13``, commit e67564d, DEF sha256
``6e00bf37...``) was classed the same way, at 800 ps with the tester's window.

==================================  ======  =====  =============  =============
Check, all hold buffers             Mode    Group  Release 1.5    Release 1.6
==================================  ======  =====  =============  =============
register to scan input              func    CLK    1,125          1,945
register to register                func    CLK    751            1,887
register to register                func    DIV2   892            690
input to register                   func    axi    531            515
input to register                   either  comp   553 (shift)    514 (func)
register to scan input              func    DIV4   362            377
register to register                shift   SCLK   322            337
register to scan input              func    DIV2   225            262
register to register                func    DIV4   186            40
input to register, other groups     shift   all    68             5
others                                             15             27
all                                                5,030          6,599
area                                               418.62 um2     538.63 um2
==================================  ======  =====  =============  =============

The post-route ECO's own buffers, classed the same way:

==================================  ======  =====  =============  =============
Check, the ECO's hold buffers       Mode    Group  Release 1.5    Release 1.6
==================================  ======  =====  =============  =============
register to register                func    DIV2   330            127
register to scan input              func    CLK    132            854
input to register                   shift   comp   75             0
register to scan input              func    DIV4   63             242
register to scan input              func    DIV2   39             117
input to register                   shift   fetch  17             0
input to register                   shift   ahb    10             0
register to register                func    CLK    5              87
input to register                   func    axi    2              72
input to register                   func    comp   0              16
others                                             9              44
all                                                682            1,559
area                                               50.33 um2      114.70 um2
==================================  ======  =====  =============  =============

The shift mode's data pins need no buffer of their own now: 5 remain on
``scan_in`` pins, against 621 before (553 of them on ``comp_`` pins). The
``comp_`` inputs keep their padding, now for the functional mode, whose locked minimum of 0 ps at the
mean ``DIV4`` arrival asks for it once the shift mode does not. The post-route
ECO found 19 endpoints short of hold on the sign-off extraction (the worst
-1.6 ps) and added 1,559 buffers, all but a few of them the router's padding
of endpoints that met hold by a few ps. Sign-off hold is +7.6 ps in both
modes at both grades, against +6.7 ps in release 1.5 and +7.0 ps in release
1.4.

The count grew with the layout at 800 ps: the ``CLK`` register to register
and scan input paths need 1,956 more buffers. The clock report gives 43.6 ps of
``CLK`` skew at SS against 34.8 ps in release 1.5, whose report read the
router's extraction, and setup repair at the grade left shorter paths. The layout has
81,292 placed cells against 79,199, and 12,709 um2 of cell area against
12,528 um2 (sign-off figures of runs ``signoff-13`` and ``signoff-12``). A
trial without the router's padding at global route left 5,852 hold buffers
with +7.07 ps of hold (run ``grade-01``).
