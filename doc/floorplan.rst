Floorplan
=========

Kaduna-RFC is a strip six times as wide as it is tall. The codec pixel
pipeline abuts its north edge and the memory fabric endpoint its south edge,
so the data flows across the strip's height while the units stand side by
side along its width: compression at the west end, the header cache and the
fetch issue in the centre, the decompression lanes east of them and the AHB
slave at the east end. This chapter gives the sizes and rules that the layout
scripts in ``flow/`` apply, and how each was derived. The scripts find every
object by query, so they follow the netlist without edits.

The figures quoted below come from the release 1.1 netlist (62,727
synthesized cells, 17,294 registers) and its layout, unless a section names
another run. The outline was derived from the release 1.0 netlist and kept.

.. figure:: images/rfc_placed.png
   :width: 100%

   Placed layout of release 1.1, with the macros, their channels and the
   pins. The supply mesh is not drawn.

Outline
-------

The outline that the SoC reserves is the die, which is six times as wide as
tall. Its core holds the synthesized cells, with their flops already counted
as scan flops, and the 18 macros at 50% utilization, with a margin of 2.16 um
on every side. ``flow/floorplan.tcl`` sums the areas of the netlist and takes
the fewest rows whose core, inside a 6:1 die, holds the needed area. The die
is then 6:1 within one row and one site of rounding. The result of the first
synthesis of the frozen RTL is kept in ``frozen_core`` in
``flow/settings.tcl``, and the script says so if a later netlist would derive
another outline.

====================  ======================  ================================
Quantity              Value                   Source
====================  ======================  ================================
Standard cells        11,766.8 um2            netlist
Scan flop swap        +1,260.3 um2            17,288 flops, SDFH less DFFHQN
Macros                12,283.7 um2            18 instances, LEF sizes
Cells and macros      25,310.8 um2            sum, as the floorplan script
                                              prints it
Core area needed      50,621.6 um2            sum over 0.50
Core height           90.180 um               334 rows of 0.27 um
Core width            562.680 um              10,420 sites of 0.054 um, so
                                              that the die is 6:1
Die to core margin    2.16 um                 each side
Die                   567.000 x 94.500 um     53,581.5 um2, 6.000:1
====================  ======================  ================================

The figures above are those of the release 1.0 netlist, which fixed the
outline. The clock-gating revision of release 1.1 removed the hold
multiplexers, and its netlist has 9,808.7 um2 of cells, or 23,352.7 um2 with
scan flops and macros. From that the script would derive a die of
545.940 x 90.990 um, and it says that the frozen core differs. The die stays
567.000 x 94.500 um, because the strip is the SoC's, so the placement starts
at 46.0% utilization.

Taps stand 50 um apart in each row, alternate rows are offset by 25 um, and
every row piece ends in a tap cell, so that each well has a tap at least every
25 um, within the 30 um of the sign-off tap rule. The margin of 2.16 um is a
whole number of rows (0.27 um) and of M4 pitches (0.048 um). A south macro
that is placed on the core edge therefore has its pins on M4 tracks, given
where the kit's macros place their pins.

Zones and macros
----------------

Every macro stands on the north or the south core edge, because rows shorter
than 14 um beside a macro get no tap. All pins of a kit macro are on its west
edge on M4, so a macro is placed in R0 (pins west) or MY (pins east),
whichever faces its logic. Each pin edge has a channel in front of it that is
kept free of other macros for 17 um, which holds 15 um of rows and a 1 um halo
on each side. The channels carry a soft placement blockage, so that global
placement leaves them to the hold buffers and pin escapes that come later.

A north and a south macro may share an x range only where their heights add
up to at most the core height less 15 um, which is 75.2 um here. The line
stores (46.8 um) and the header cache (42 um) therefore share no x range with
the return buffer (33.6 um) or the stacked payload buffer (43.3 um).

The zones are laid out from the east end, where the widths are fixed by the
macros, and the compression zone takes what is left.

===============  ================  ==================================  ==========================================
Zone             x (um)            North edge                          South edge
===============  ================  ==================================  ==========================================
Compression      2.16 to 135.95    ``comp_*`` pins                     ``axi_aw*``, ``axi_w*``, ``axi_b*`` pins,
                                                                       payload buffer stack at 119.24, facing west
Centre           135.95 to 313.03  ``fetch_req_*`` pins (8 um), then   ``axi_ar*``, ``axi_r*`` pins, root clock,
                                   the header cache from 143.95        sync and reset at the middle (283.50)
Decompression    313.03 to 534.96  line store pair of set 0,           return buffer at 398.60 to 449.34
                                   ``fetch_rsp_*`` and ``div_phase``
                                   pins, line store pair of set 1
East end         534.96 to 564.84                                      ``ahb_*``, ``hclk`` and ``hrst_n`` on the
                                                                       east edge
===============  ================  ==================================  ==========================================

The macros are arranged as follows.

==================  =====  ======  ==================================================  ==========
Unit                Count  Edge    Arrangement                                         Width (um)
==================  =====  ======  ==================================================  ==========
Payload buffer      2      south   one stack, both R0, channel to the west             16.72
Header cache        8      north   four facing pairs, data MY west of tag R0, one      168.84
                                   channel per way, pairs back to back
Line stores         4      north   one facing pair per set, MY and R0                  2 x 83.54
Return buffer       4      south   two back-to-back pairs (R0 and MY) facing each      50.74
                                   other across one channel, 2 um clear of the line
                                   stores on each side
==================  =====  ======  ==================================================  ==========

The return buffer stands in the gap between the two line store pairs, which
is also where the fetch response pins leave the block. Its outer channels lie
under the line stores, whose lower edge is at 45.5 um. The floorplan holds two
lanes (``LANES`` = 1 or 2). With three lanes there are six line stores, and
the macro stage stops, because this arrangement has no place for them.

Macro edges
~~~~~~~~~~~

Two rules keep the router clean where signal wires reach the macros.

* Each pin edge stands on an M5 track. M5 is the lowest layer above the pins
  that the macros leave open, and a via that the router drops from an M5
  track crossing a pin puts its M4 beyond the pin. The return buffer macros
  leave a 0.1 um strip at their edges outside their M4 obstruction, where the
  ends of their own supply pins lie, and such a via met those supply pins. A
  via on the edge keeps its M4 (0.023 um each side) within the 0.024 um pin.
* Two macros stand at least 0.096 um (two M4 pitches) apart. The
  obstruction of a kit macro counts as wide metal on M4, which needs
  0.072 um to any other metal. Abutting macros left the wire on the lowest
  pin of the upper payload buffer, which is 0.048 um above its edge, too
  close to the lower macro, and any gap below 0.072 um is a spacing fault
  between the two obstructions. Macros that would abut therefore stand
  0.096 um apart, and those that follow a pin edge move east by up to one M5
  pitch, so a back-to-back pair stands 0.096 to 0.144 um apart.

Pins
----

The pin map is a contract with the top. The pixel pipeline abuts the north
edge and the memory fabric the south edge, so every pin has a fixed place
that synthesis and placement never move. ``scripts/pin_map.py`` derives the
map from the port list of the RTL top and writes ``flow/pin_map.csv`` (port,
direction, edge, layer, position along the edge). The map is committed with
its generator, and ``make check-pin-map`` fails when the committed map is not
the generator's output. The pin stage places every pin where the map puts it
and stops on a port that the map lacks or a map row without a port. The
floorplan check compares the placed pins with the map and fails on a pin that
is off it or missing.

Each group of ports has an edge region, derived from the macro positions as
before.

==========================================  =====  ============================================  =====
Ports                                       Edge   Region                                        Count
==========================================  =====  ============================================  =====
``comp_*``                                  north  compression zone, 2.16 to 127.95 um           167
``fetch_req_*``                             north  16 um band west of the header cache,          52
                                                   127.95 to 143.95 um
``fetch_rsp_*``, ``div_phase*``             north  gap between the line store pairs,             270
                                                   396.57 to 451.42 um
``axi_aw*``, ``axi_w*``, ``axi_b*``         south  compression zone, west of the payload         225
                                                   buffer, 2.16 to 119.24 um
``axi_ar*``, ``axi_r*``                     south  centre zone, west of the middle,              207
                                                   135.96 to 280.50 um
``clk``, ``div_sync``, ``rst_n``,           south  fixed at the die middle, 0.384 um apart       5
``scan_clk``, ``scan_mode``
``scan_en``, ``scan_in*``, ``scan_out*``    south  between the middle and the return buffer,     49
                                                   286.50 to 398.60 um
``ahb_*``, ``hclk``, ``hrst_n``             east   whole edge, 0 to 94.50 um                     89
==========================================  =====  ============================================  =====

Inside a region the map applies five rules.

1. Every pin of the north and south edges is on M5, and every pin of the east
   edge on M4, so that each bus crosses the edge on one layer and the top can
   reach it with one access rule. No signal pin is above M7.
2. Pins stand 0.144 um apart, three tracks of M5 or M4 (0.048 um), on the
   tracks of their layer. The pitch comes from the densest region, the fetch
   request band: 52 pins with their spares in 14 um (the band's 16 um less
   1 um at each end) allow 0.146 um, and the next whole number of tracks
   below is three. The same pitch on every edge leaves two free tracks
   between neighbours for the top's router.
3. A bus stands in bit order, bit 0 at the west end (at the south end on the
   east edge).
4. Each group has a field of fixed size, its bits first and spare slots after
   them. A field holds the bus width and an eighth of it, and at least two
   spares. The fields of a region stand side by side from a fixed anchor, the
   group with the tightest budget or the nearest logic first, and the region
   grows away from the anchor. A bus that grows into its spares, or a new
   group at the far end, therefore moves no pin that is in the map.
5. Every field stays 1 um, the width of a macro halo, inside the ends of
   its region, so that no pin stands in front of a macro's halo or at a die
   corner.

=================  =====  =========  ==============================================  ===================
Region             Edge   Anchor     Groups from the anchor                          Pins and spares, um
=================  =====  =========  ==============================================  ===================
compression        north  56.0 E     data, valid, ready, sof, plane, fb              56.028 to 84.252
fetch request      north  142.95 W   valid, ready, plane, fb, tag, x, y, width,      132.972 to 142.908
                                     height
fetch response     north  397.57 E   ``div_phase``, valid, ready, last, error, tag,  397.596 to 442.668
                                     data
AXI write          south  118.24 W   wdata, wstrb, wlast, wvalid, wready, awvalid,   78.348 to 118.236
                                     awready, awaddr, awid, awlen, awsize, awburst,
                                     awcache, awprot, bvalid, bready, bid, bresp
AXI read           south  279.50 W   rdata, rvalid, rlast, rid, rresp, rready,       243.036 to 279.468
                                     arvalid, arready, araddr, arid, arlen, arsize,
                                     arburst, arcache, arprot
scan               south  287.50 E   ``scan_en``, ``scan_in``, ``scan_out``          287.532 to 295.596
AHB                east   40.0 N     ``hclk``, ``hrst_n``, hsel, htrans, hwrite,     40.044 to 57.036
                                     hsize, hready, haddr, hwdata, hreadyout,
                                     hresp, hrdata, irq
=================  =====  =========  ==============================================  ===================

E, W and N give the direction in which a region grows from its anchor. The
AXI write data leaves the payload buffers at the east end of the compression
zone, so ``axi_wdata`` stands at the payload buffer and the address and
response groups lie west of it. The AXI read data enters its registers just
west of the middle, so ``axi_rdata`` ends 1 um west of the fixed pins. The
fetch request band is 16 um wide, twice the macro band west of the header
cache, so that every group has its spares. ``hclk`` and ``hrst_n`` stand at
the AHB anchor, where a change of the AHB port never moves them. The
compressor's data registers lie at the middle of the compression zone, and
its control ports follow the data. The scan ports stand at the west end of
their region, next to the fixed pins.

``make pin-map`` writes the map again and stops when a pin of the committed
map would move. ``make check-pin-map`` holds the committed map to the
generator, writes a copy of the RTL top with five buses grown into their
spares and sees that it moves no pin, and sees the generator stop on a copy
of the map with one pin moved. A group that outgrows its field stops the
generator, because every pin beyond it must move, and that change needs a
new release of the map.

Every output has a driver of its own, a cell whose output net holds that port
and nothing else. The pin stage puts a buffer at each functional output, the
stitching stage one at each scan output, and repair after the tree gives a
new buffer to any output that has lost its own. Before this rule, an output
could hang on the net of another output (``axi_wdata[98]`` behind
``scan_out[1]`` in release 1.4), and its timing then depended on the load of
both ports. The floorplan check fails on an output whose net holds another
port, another load or a second driver.

Power grid
----------

The grid has rails on M1 and M2, a mesh of M8 (horizontal) and M9 (vertical)
straps, and a via stack from M9 down to the rails at every crossing. M8 runs
parallel to the rails and reaches none of them, so all rail current comes
through the M9 stacks. M9 straps are the block's supply pins.

=========  ==========  ==========================  =============================================
Layer      Width (um)  Pitch (um, each net)        Notes
=========  ==========  ==========================  =============================================
M1, M2     0.018       0.54                        rails of the cell rows
M8         0.12        2.16                        centred between two rails, VDD and VSS
                                                   1.08 apart
M9         2.0         6.25                        VDD and VSS 3.125 apart, block pins
M5         0.216       2.0                         over each macro only, joined to its M4 pins and
                                                   to the M8 straps that cross it
=========  ==========  ==========================  =============================================

Stacks and straps
~~~~~~~~~~~~~~~~~

Every cut of the grid uses a pitch of 0.114 um. That meets the M8 to M9 rule
of the kit and also clears the 45 nm V6 and V7 spacing of the kit's layout
rules, which a tighter pitch breaks. Each stack is two cuts wide, except on
V5, where the generated via holds one cut, and its M8 pad is drawn out to the
M8 minimum area (0.188 x 0.04 um). The stack is kept narrow because it closes
the vertical signal tracks beneath it along the whole strap. A column of
two-cut stacks closes about 5 M5 and 4 M7 tracks, so with two columns every
6.25 um the stacks take about 8% of the M5 and M7 tracks over the logic. Run
``pdn-06`` routed with no router violation at this density.

The rails stand 0.27 um apart, and at every M9 crossing a stack puts an M8 pad
0.04 um tall on the rail. An M8 strap runs between two rails, so it must clear
the pads on both sides. The kit's layout rules ask 80 nm between M8 shapes
where one has an edge from 80 to 120 nm long, so a strap of 0.08 um would need
more room than the rails leave. A strap of 0.12 um leaves 0.055 um to each
pad, above the 0.04 um of the technology rules.

The straps are placed by their centre line. Note that an offset that is
computed for the strap's edge puts the strap 0.04 um off the middle, next to
the pads and cuts of one rail.

The M4 to M5 vias on the macro pins hold one cut row with an M4 enclosure of
0.011 um. The generated via would fill the 0.096 um height of the pin, a
height that the kit's M4 rules forbid (an even multiple of the 0.024 um
minimum width), so the flow trims it after the grid is built.

Where a rail ends under an M9 strap, at a macro halo, the stack does not fit
and is left out with a warning. This depends on the outline. In run
``pdn-04`` it happened to 78 VSS rails west of the first header cache macro,
which still had stacks at every other VSS strap that they cross, and in run
``pdn-05`` to none.

The kit gives M8 and M9 no resistance, so the drop analysis sets them to
8.4e-3 and 8.9e-3 kohm/um.

M9 pitch
~~~~~~~~

The drop on each rail must stay within 3% of the supply, which is 21 mV at
0.70 V. The budget assumes 2 mW for each macro (36 mW) and 40 mW for the logic
and its clock tree, well above the placement estimate below, so 76 mW and
109 mA in each rail. The current density is 2.16 uA/um2 over the core. Where
cells stand, at the placement density of 0.6, it is 2.62 uA/um2, which is
1.41 uA for each um of a rail, since one VDD rail serves 0.54 um of rows.

For a pitch ``P`` of the M9 straps of one net, the drop has four parts.

==========================  ==============================  =====================================  =========
Part                        Model                           Values                                 P = 12.5
==========================  ==============================  =====================================  =========
Rail between two stacks     r * i * P^2 / 8                 r = 27.9 ohm/um (M1 and M2 rails in    0.8 mV
                                                            parallel), i = 1.41 uA/um
M9 strap to its farthest    R * J * P * L^2 / 2             R = 0.25 ohm/um (1.6 um at 0.4 ohm a   2.1 mV
row                                                         square), J = 2.16 uA/um2, L = 25 um
Bump to a strap that no     Rs * J * D^2 / 2                Rs = 4.3 ohm a square (M8 and the      1.3 mV
bump covers                                                 rails), D = 17 um
Via stack                   Rv * i * P                      Rv = 46 ohm (two cuts a level, one     0.8 mV
                                                            on V5)
==========================  ==============================  =====================================  =========

The sum is 5.0 mV at 12.5 um, 10.3 mV at 25 um and 21.2 mV at 44 um, so this
budget allows a pitch of up to about 44 um. The channels between facing
macros set a tighter limit. Their rows are 15 um long, and each of them
needs a strap of each net, so the pitch plus the strap width must not exceed
15 um. The first grid therefore took 12.5 um.

The sign-off power at the workload is much higher and far less even than this
budget: 128.5 mW, of which 99.1 mW is in the macros, and the four return
buffer register files draw 8.2 mW each from a strip about 45 um wide at the
south edge (run ``signoff-02``). Their current reaches the macro grid along
M9, and the cell rows between them end at the macro halos, so a rail run can
be as long as the pitch. With 1.6 um straps every 12.5 um the drop was 6.4%.
The grid now has 2.0 um straps every 6.25 um, which halves the rail runs,
doubles the stacks and gives each net 32% of M9 over the whole core. The
straps of the two nets stand 1.125 um apart, above the 1.0 um that the kit
asks between wide M9 shapes.

Feed points
~~~~~~~~~~~

The SoC feeds the block through its bumps. The model takes 16 um bumps, each
net's bumps 50 um apart, in two rows 25 um above and below the strip's middle.
VDD and VSS alternate every 25 um along a row, and the rows are offset by
25 um, so that each net forms a checkerboard. A bump feeds every strap of its
net under it, over the bump's whole height, so the feed points of each strap
stand 2 um apart along the 16 um of the bump. ``make feed-points`` runs
``scripts/feed_points.py``, which reads the straps from the placed DEF and
writes the points (M9, x, y) into a marked block of ``signoff/rfc.toml`` as
``power.sources``. ``make check-feed-points``, part of CI, fails when that
block no longer matches the layout. On the 6:1 outline there are 23 VDD and
22 VSS bumps, with 476 and 448 feed points.

The sign-off drop check, at the workload's power and the typical corner,
gave these figures. Each bump was one point on one strap in the first grid.

=================================  =============  =============
Grid                               VDD            VSS
=================================  =============  =============
1.6 um every 12.5 um, one point    5.83%          6.37%
3.2 um every 12.5 um, pad points   3.69%          3.58%
2.0 um every 6.25 um, pad points   2.70%          2.22%
=================================  =============  =============

The first row is run ``signoff-02``, the others run ``pdn-06``, all on the
earlier outline. On the 6:1 outline run ``signoff-04`` gave 2.71% on VDD
(19.0 mV) and 2.52% on VSS (17.6 mV).

The placement report's own estimate is far lower, because it takes a toggle
rate of 0.1, 2 mW for each macro and the cells at the report's own estimate
(28.2 mW). Run ``pdn-05`` gave the following static drop at the slow corner. The five cells that drive whole clock nets are left out,
because before the tree each of them carries its whole net.

=====  =====  ===================  ==================
Net    Bumps  Worst macro (mV)     Worst cell (mV)
=====  =====  ===================  ==================
VDD    22     8.6                  9.1
VSS    21     7.8                  6.6
=====  =====  ===================  ==================

Scan
----

Every flop is swapped for the kit's scan flop after the floorplan (DFFHQNx1,
x2 and x3 for SDFHx1, x2 and x3 on the same nets). The SDFH flops have only a
QN output, so each stage of a chain inverts. Until the chains are stitched,
each scan input takes its own flop's output, so that no input floats. The six
asynchronous flops of the reset synchronizers stay off the chains, because
the kit has no scan flop with a reset, and the swap stage lists each one.

After the first global placement, the flops are sorted by the clock at their
clock pin. The 24 chains are shared out so that the longest is as short as it
can be, with at least one chain for each clock. Each domain's flops are cut
into slices along the strip, each slice is ordered in 5 um columns up and
down, and the chains are numbered from west to east. A chain never ends on a
synchronizer's first stage, found by its driver in the other clock family or
by the wrappers' flop name ``stage1_q``.

======  ======  ===========  =================
Clock   Flops   Chains       Flops a chain
======  ======  ===========  =================
CLK     10,449  13           803 or 804
DIV2    4,273   6            712 or 713
DIV4    2,714   4            678 or 679
HCLK    118     1            118
======  ======  ===========  =================

The longest chain has 804 flops, within the limit of 1,000 (stitching log
of run ``signoff-14``).

The first flop of each chain hangs on the net of its ``scan_in`` port, and
the last flop drives its ``scan_out`` port through a buffer of its own.
The netlist that is written from the placed design reads a port only through
the net that carries its name. A chain head on a net of another name leaves
the port unread and the head undriven, as the sign-off structure check
showed.

The scan ports have fixed places in the scan region (section Pins). Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, so the chains numbered
from west to east meet their ports in the same order. The long wires between
a chain and its ports are timed in shift mode only. Incremental placement
then follows the new nets.

``build/place/chains.txt`` lists each chain (index, clock, length, ports) and
then every flop from ``scan_in`` to ``scan_out``. The names are those of the
placed netlist without escapes. Buffers that repair adds on a chain keep the
polarity, which the floorplan check confirms.

Running the flow
----------------

You run the stages with make. Each stage saves its database in
``build/floorplan`` or ``build/place``, keeps its log beside it and adds its
runtime to ``runtimes.txt`` there. The place-and-route tool and its command
line are named in ``tools/``.

======================  ========================================================================
Target                  What it does
======================  ========================================================================
``floorplan``           outline, scan swap, macros and taps, pins, power grid
``global-place``        timing- and routability-driven global placement
``place``               scan stitching, design repair, detailed placement, placed DEF and netlist
``place-report``        WNS and TNS per clock, the 20 worst paths, utilization, static drop
``pin-map``             writes ``flow/pin_map.csv`` again and stops if a committed pin would move
``check-pin-map``       holds the committed map to its generator, grows five buses into their
                        spares and sees that no pin moves, and sees a moved copy stop the generator
``check-floorplan``     checks a broken copy of the placed design and requires it to fail, then
                        holds the placed design and the settings to the targets of this chapter
``check-ports``         the same for the pins and output drivers of the final DEF
``layout-picture``      ``build/place/rfc_placed.png``, drawn offscreen
``doc-picture``         copies the picture to ``doc/images``
======================  ========================================================================

You can see the router's markers of the grid and the macro edges before any
signal is routed. Load ``build/place/3_place.odb`` in the place-and-route tool
and run ``drt::check_drc`` with an ``-output_file``. It takes about a second,
and it must report no violation.

A stage stops the flow on any warning while the SDC is read (a name that
matches nothing), on an unconstrained endpoint, a missing input or output
delay, an unclocked register or a loop, on a macro that overlaps another,
leaves the core, stands off the grid, has its pin edge off the M5 tracks or
stands in a pin channel, on a supply pin that is on no net or a grid that is
cut apart, and on a placement that ``check_placement`` rejects. Registers with
several clocks are not counted, because ``scan_mode`` is left free in the
flow's SDC. Each stage runs on four threads, the limit of the shared build
machine. Set ``FLOW_THREADS`` to change it.

The floorplan check fails on every miss, macros closer than 0.096 um and pin
edges off the M5 tracks included. Its broken copy turns one macro, moves one
return buffer macro off the M5 tracks, puts ``clk`` on the north edge, moves
``comp_data[3]`` one track off the map, drops ``axi_rdata[7]`` and puts
``axi_wdata[5]`` on the net of ``axi_wdata[6]``. The
chain length is the one miss that a row in ``signoff/pending`` can hold open,
under the key ``floorplan-chain-length``, and a row under which the check
passes fails it, so that the row is removed.

Results
~~~~~~~

The netlist with every unit took 39 s through detailed placement and 3 s for
the report. Global placement (18 s) and scan stitching with its incremental
placement (14 s) take most of it. The timing below is at the slow corner with
ideal clocks, 5% derates, the SDC's uncertainty and parasitics estimated from
placement.

==========  ========  ========  =========  =========
Clock       WNS (ps)  TNS (ps)  Failing    Endpoints
==========  ========  ========  =========  =========
CLK         -21.6     -228.2    15         21,707
DIV2        166.9     0         0          9,332
DIV4        512.2     0         0          5,318
HCLK        626.2     0         0          267
SCLK        6,237.0   0         0          32,090
==========  ========  ========  =========  =========

The 15 failing endpoints lie on one ``u_issue`` path, from ``load_q`` to
``column_q``, which synthesis already met with 1 ps to spare. Note that this
figure moves by some 20 ps with small changes of the floorplan (see
``pdn-05``). Timing repair after the clock tree closes it, and the routed
design had 30.8 ps of setup slack at the slow corner and 6.6 ps of hold slack
at the fast corner on extracted parasitics.

The worst hold slack before repair was -8.9 ps. After placement the design
had 92,788 cells in 13,461.1 um2, 190.9 um2 of taps and 12,283.7 um2 of macros,
so the utilization was 51.0%. The router's check of the placed design, with
the grid and before any signal routing, found no marker, and the floorplan
check passed every target. After the stages that follow placement, detailed
routing ended with no marker.

Not checked here
~~~~~~~~~~~~~~~~

The floorplan check takes each chain's clock from ``chains.txt`` and does not
trace clock nets. The drop analysis runs before the clock tree, at the slow
corner and with an assumed toggle rate, so it only estimates what sign-off
measures on the workload. The kit's layout rules were run on the grid alone
in five windows of 10 to 13 um, not on the whole die and not with the signal
wires, so a fault of the grid elsewhere or against the signal wires is not
excluded by them.

Size by unit
------------

Synthesis flattens the design and keeps hierarchical names only on
registers, macros and clock gates, such as
``u_issue.g_lane[0].u_lane.queue_q[3]``. Every other cell has a plain number
for a name. ``make unit-size`` runs ``scripts/unit_size.py`` on
``build/synth/rfc.v`` and prints the figures of this section into
``build/reports/unit_size.txt``. It counts a named cell in the top-level
instance of ``rfc`` that its name begins with. It counts any other cell in
the unit whose registers or macros it feeds. A cell that feeds several units
goes to the one among them that also feeds it, and otherwise to the unit
that feeds it. Areas are the width times the height of each cell in the
kit's LEF, and they add up to the 11,766.8 um2 of standard cells and
12,283.7 um2 of macros that size the outline.

The table below was printed by ``make unit-size`` from the synthesized
netlist of release 1.1, which release 1.2 keeps unchanged (62,745 instances: 62,727 standard cells and 18
macros). The share is that of the standard cell area, and the areas add up to
9,808.7 um2 of standard cells and 12,283.7 um2 of macros.

===============  =============  ======  =========  ==========  ======  ======  ================
Unit             Module         Cells   Registers  Area (um2)  Share   Macros  Macro area (um2)
===============  =============  ======  =========  ==========  ======  ======  ================
u_comp           rfc_comp       11,386  2,660      1,713.6     17.5%
u_issue          rfc_issue      8,588   4,082      1,698.7     17.3%
u_hc             rfc_hdr_cache  11,312  2,799      1,673.3     17.1%   8       4,213.4
u_lane[0]        rfc_lane       7,688   1,505      1,087.5     11.1%
u_lane[1]        rfc_lane       6,552   1,243      949.8       9.7%
u_pbuf           rfc_pbuf       4,267   1,725      764.6       7.8%    2       722.3
u_align          rfc_align      4,808   797        636.2       6.5%
u_fetch          rfc_fetch      2,514   701        400.8       4.1%
u_axi            rfc_axi        2,673   688        399.1       4.1%
u_regs           rfc_regs       1,692   701        311.2       3.2%
u_rbuf           rfc_rbuf       414     257        84.8        0.9%    4       1,123.6
u_ahb            rfc_ahb        203     77         30.7        0.3%
u_lstore         rfc_lstore     318     1          22.7        0.2%    4       6,224.4
u_cfgx           rfc_cfg_cross  94      43         15.4        0.2%
u_rst            rfc_reset      36      9          4.8         0.0%
u_clk            rfc_clk_unit   24      6          3.8         0.0%
u_hclk_mux       rfc_clkmux     2       0          0.2         0.0%
(top level)                     138     0          10.1        0.1%
(between units)                 18      0          1.3         0.0%
Total                           62,727  17,294     9,808.7     100.0%  18      12,283.7
===============  =============  ======  =========  ==========  ======  ======  ================

Of the cells without a name, 44,214 feed one unit, 596 feed several and are
fed by one of them, and 190 are fed by one unit only. The 18 cells between
units feed several units and are fed by several others. The 138 at the top
level are the port buffers of the constant outputs (``scan_out``, the fixed
AXI attributes and the unused bits of ``fetch_rsp_data``). The cells of the
clock muxes are instantiated kit cells and keep their names. Because a cell
is counted where its logic ends, a unit's figure can include a few cells of a
neighbour's output logic. The cells in front of a macro's pins count in the
macro's unit, so ``u_lstore`` holds the 173 inverters from the lanes'
``row_samples_q`` to the line store's write data and the aligner's address
logic. Lane 0 is larger than lane 1 because it reads the return buffer's held
slot a ``DIV2`` cycle later and keeps a 256-bit spare entry (``spare_q``) for
it.

No cell of the synthesized netlist drives nothing. Earlier versions of the
script read a macro's bus connection, such as ``.wd_in({...})``, as a single
net, so they took the 634 cells that drive only macro data and address bits
(341 in release 1.0) for cells without a load. Most of them are the inverters
from the lanes' ``row_samples_q`` to the line store's write data and from
``rb_wr_data_q`` to the return buffer's. ``make dead-cells`` makes the same
count in the database of every layout stage, and finds none from the
floorplan to the final layout (run ``deadcells-01``).

The clock gates, which keep their RTL names, are counted by domain:

======  ==============  ===========  =====
Domain  Register gates  Macro gates  Total
======  ==============  ===========  =====
CLK     200             18           218
DIV2    30              4            34
DIV4    20              0            20
HCLK    3               0            3
Total   253             22           275
======  ==============  ===========  =====

The layout copies each register gate for the clock tree (the clocking
chapter), so the routed netlist of release 1.4 holds 1,399 gate instances: the
3 root gates, 249 register gates with 1,125 copies, and 22 macro gates (1,365
with 248 gates and 1,092 copies in release 1.2). The register gate of
``HDR_STRIDE`` is the one ``CLK`` gate that release 1.4 adds.

Against the estimate
~~~~~~~~~~~~~~~~~~~~

The plan estimated about 50,000 cells, of which 14,000 were flops. The
netlists have these cells:

========================================  ========  ===========  ===========
Cells                                     Estimate  Release 1.0  Release 1.1
========================================  ========  ===========  ===========
Registers                                 14,000    17,294       17,294
Inverters on a register output                      13,377       6,444
Hold multiplexers in front of a register            14,937       1,646
Other cells                               36,000    38,177       37,343
Total                                     50,000    83,785       62,727
========================================  ========  ===========  ===========

The kit's flop ``DFFHQNx1`` has only an inverted output, and synthesis keeps
every register at its RTL polarity so that the equivalence and sign-off
checks can pair registers one to one, so registers drive inverters. Release
1.0 instantiated ``rfc_icg`` only in the clock unit, so each of 14,937
registers with an enable held its value through a multiplexer in front of its
D pin. Release 1.1 gates those groups, and 1,646 hold multiplexers remain in
groups under 8 bits and in the groups whose load follows an input port in
the same cycle. With fewer multiplexers, synthesis also needed fewer output
inverters. The other cells come within 4% of the estimate, and the registers
are 3,294 more than it assumed. Nothing was padded or cut to reach either
figure.

Register arrays
~~~~~~~~~~~~~~~

The kit's memories take their address on the clock edge and give their data
218 ps later, and each has one port, or one read and one write port. The
largest arrays of registers need more than that, as the table gives. Entries
and bits come from the RTL, and registers from the release 1.1 netlist. Each
entry of an array is a register group of its own, with its own clock gate.

=================  ===============================  ========  =========  ======================================
Array              RTL name                         Entries   Registers  Why registers
=================  ===============================  ========  =========  ======================================
Lookup headers     ``u_issue.g_table[i]``           16 x 64   1,024      Headers are written at their lookup
                                                                         ID in the order in which the header
                                                                         cache answers, and read in lookup
                                                                         order in the same cycle, with a
                                                                         bypass of the answer that arrives in
                                                                         that cycle.
Pseudo-LRU bits    ``u_hc.u_lru.bits``              256 x 3   768        Each cycle reads the victim bits of
                                                                         one set while it writes two of the
                                                                         three bits of another set, or clears
                                                                         a set, which needs a read port and a
                                                                         write port with a bit mask.
Region table       ``u_issue.g_table[i]``           16 x 35   560        A region is written at allocation
                                                                         while the region at the load index is
                                                                         read and used in the same cycle.
Miss entries       ``u_hc.u_miss.g_entry[i]``       8 x 37,   808        The address of every entry is
                   ``.addr_q``, ``.data_q``         8 x 64               compared with the compare stage's
                                                                         header in one cycle, and the picked
                                                                         entry is read in the cycle that it is
                                                                         picked.
Pending regions    ``u_pbuf.u_track.g_slot[i]``     8 x 37,   808        All eight addresses go to the header
                   ``.addr_q``, ``.header_q``       8 x 64               cache at once for the pending-region
                                                                         check, and the headers are read at
                                                                         two slots while a third is written.
Unit store         ``u_comp.u_pack.g_coded[i]``,    4 x 128,  992        The stored beats or rows of a unit
                   ``u_comp.u_pack.g_raw[i]``       3 x 160              are read together in one cycle to
                                                                         form its 640-bit image once raw or
                                                                         coded is decided.
Read IDs           ``u_issue.g_read[i]``            32 x 12   384        An R beat reads its entry by AXI ID
                                                                         and writes the next beat count in the
                                                                         cycle that it arrives, while a new
                                                                         read is written at another ID.
Lane job queues    ``u_issue.g_lane[k]``            16 x 25   400 each   A job is written at the tail while
                   ``.u_lane.g_entry[i]``                                the head is read and offered in the
                                                                         same cycle. At two lanes each lane
                                                                         serves one bank, so the entries hold
                                                                         no bank bit.
Write-back buffer  ``u_hc.u_wbuf.g_entry[i]``       4 x 37,   404        Every entry's address is compared
                   ``.addr_q``, ``.data_q``         4 x 64               with each lookup, and two entries can
                                                                         be written in one cycle.
=================  ===============================  ========  =========  ======================================

No array holds more than 1,024 bits, which is less than the smallest kit
memory (``fakeram_64x20``, 1,280 bits).
