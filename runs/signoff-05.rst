signoff-05: first record run on the gated layout
==================================================

A clean clone of commit 4486543, the first commit with the gated RTL and the
tree scripts for the gates, built the layout to GDS with ``make gds`` at 4
threads (8 minutes) and ran ``signoff run signoff/rfc.toml --record -j 12``
(38 minutes), then ``make own-checks``. This is ``make signoff
SIGNOFF_ARGS=--record`` with 12 jobs for the command. The verdict was::

    SIGNOFF FAIL rfc (not signed off): 27 passed; failed: electrical; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 19 items passed, 1410 s
            fail fanout/func/SS: 76 pins over; worst u_comp.u_pack.g_raw[0].u_gate_raw.u_cell/GCLK 40
            (at most 32), u_comp.u_pack.g_raw[0].u_gate_raw.u_cell_copy1/GCLK 40 (at most 32)

The tree script copied each register gate until every copy drove at most 40
registers, and the sign-off fanout limit is 32, so 76 copies failed the
fanout item in both modes at every corner. Commit 592dfc6 copies each gate
down to 32 registers, and run ``signoff-06`` is the record run on it. The
record that this run wrote was not committed.

Every other check passed, among them the testbench (17 of 17), mutants
(93.3%, control 95%), coverage (99.4% of lines, 99.2% of branches), the gate
simulation, equivalence and the RTL match, slack in both modes (setup
+41.2 ps and hold +6.0 ps), the drop (VDD 0.96%, VSS 1.14%) and every goal:

======================================  ===============  ==========
Goal                                    Limit            Result
======================================  ===============  ==========
``bench_decode_samples_per_cycle``      at least 30.4    30.86
``bench_compress_samples_per_cycle``    at least 15.2    16
``die_area_um2``                        at most 54,000   53,582
``power_mw``                            at most 80       60.411
======================================  ===============  ==========

The own checks failed on two. The clock report found the ``CLK`` insertion at
352.1 ps against 350 ps (the clocking chapter, Known limits). The crossing
report stopped on the first path that ends at a clock gate's enable, which
commit 21f0113 mended after this clone was made. The other five own checks
passed.
