pins-01: the first builds on the pin map
========================================

Three builds judged the pin map and the output drivers before the record run
of release 1.5. Each was built to GDS with ``make final THREADS=4`` from the
commit named below, and the port budgets were read from ``make handoff``
against the port sheet of run ``release-1.4``.

=====  =========  ==================================================================
Build  Commit     Change
=====  =========  ==================================================================
A      82bb6a7    the map with fields and spares, every output on a buffer of its own
B      51342f7    A with ``axi_rvalid`` and ``axi_rlast`` between the halves of
                  ``axi_rdata`` (taken back in 46da74c)
C      5192340    B with the post-route ECO repairing setup below 60 ps
=====  =========  ==================================================================

Build A
-------

The placement met the floorplan check with the map (1,064 pins where the map
puts them, 612 of 612 outputs on a driver of their own), and so did the
final DEF. A clean clone of 82bb6a7 rebuilt the layout byte for byte (DEF
sha256 ``bf2fbbc9...``) and ran ``make signoff THREADS=8``::

    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.033094, recorded as 0.051461 (within 0.0178)
    SIGNOFF FAIL rfc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and so did all eight own checks. The worst setup,
+33.1 ps, was ``axi_rvalid`` into ``u_axi.r_data_q[125]``. In the sign-off
path the reference register that the port budget counts from stands at
320.1 ps and the capturing register at 273.3 ps, and four hold buffers add
164 ps. In release 1.4 the same path had 349.0 ps and 299.1 ps, and 141 ps of
hold buffers, so the tree came out faster as a whole and the padding of the
data pin took the margin. The port sheet read 34.0 ps for ``axi_rvalid``
against 49.4 ps, and ``axi_arready`` 60.3 ps against 79.9 ps, while
``axi_wready`` gained 19.6 ps with ``axi_wdata`` next to the payload buffer
(design review, P3).

Build B
-------

Standing ``axi_rvalid`` at the centre of the registers that it enables did
not help. Its port sheet read 28.7 ps, its final report 28.1 ps, and the tree
came out later. The clock report of build C, whose ECO sized no clock cell,
gives the latest ``CLK`` pin at 330.5 ps against 306.6 ps and a skew of
47.0 ps against 34.7 ps, both at the slow corner. The split was taken back.

Build C
-------

The post-route ECO's view of the data pins, with the shift mode's tester
minimum taken 10 ps early, read -16.1 ps of hold before repair, and it adds
about 1,030 hold buffers on this placement, where release 1.4 added 675. The
same stage run on build B's routed database with a setup margin of 60 ps
instead of 2 ps sized 173 cells (151 of them to a lower threshold voltage)
and lifted the stage's worst setup from 27.7 to 55.1 ps. The port sheet then
read 57.4 ps for ``axi_rvalid``, and all eight own checks passed.

==================================  ===============  ===============  ===============  ===============
Figure                              ``release-1.4``  A                B                C
==================================  ===============  ===============  ===============  ===============
``axi_rvalid`` setup, port sheet    49.4 ps          34.0 ps          28.7 ps          57.4 ps
Worst setup, sign-off               +51.5 ps         +33.1 ps         not run          not run
Worst hold, sign-off                +7.0 ps          +6.7 ps          not run          not run
Final report, ``CLK`` setup         +48.8 ps         +26.5 ps         +27.6 ps         +55.1 ps
``CLK`` latest, skew, slow          326.3, 28.7 ps   306.6, 34.7 ps   as C             330.5, 47.0 ps
Power, clock network                60.93, 6.69 mW   60.78, 6.53 mW   not run          not run
==================================  ===============  ===============  ===============  ===============

The record layout is build A with the ECO of build C (commit 46da74c and
later). Not run: sign-off on builds B and C, whose layouts were not kept.
