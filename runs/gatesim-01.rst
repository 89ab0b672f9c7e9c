gatesim-01: gate-level simulation with the mended padding check
================================================================

In the clone of record run ``signoff-08`` (built from commit bb6fbb7, ECO
DEF sha256 ``ef9f632a...``, the same layout as that record), the sources
were moved to commit 580bb5b, whose changes since bb6fbb7 touch no layout
input, and ``make eco-src`` applied the mended bench patch. Then
``signoff run signoff/rfc_eco.toml --only gatesim -j 12`` ran the 12 bench
runs on the patched synthesized and the final ECO netlist, each from seeds 1
to 3 and from all ones (280 s)::

    FAIL  gatesim      24 of 25 items passed, 280 s
            fail pending/*/test=edges: nothing fails under the pending row
              rfc_eco:gatesim:*/test=edges: remove the row

Every run passed on both netlists. The one failed item is the sign-off
command's notice that the pending row no longer covers a miss, so the row
was removed. In both netlists, seed 1, the edges run printed ``4 x 4 regions
at stride 6: 0 of 8 padding slots of plane 0 written`` and the flush run
``five frame buffers at stride 6: 0 of 4 padding slots of plane 0 written``.

This is a run of one check, not a record: the record (``--record``) and the
release bars (``--release``) were not run on this commit.
