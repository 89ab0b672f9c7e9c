power-01: sign-off power of release 1.0 by group
==================================================

This run splits the sign-off power of release 1.0 before the clock-gating
revision, so that the saving can be judged against it. The layout was rebuilt
from a clean checkout of commit 249e0bf with ``make gds`` at 4 threads, and
the power check was run alone on it::

    signoff run signoff/rfc.toml --only power -j 4 --out build/signoff/power
    figures: power_mw=128.67
    note: the power of fakeram_256x64, fakeram7_256x32, fakeram7_64x256, fakeram7_128x64,
          fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything,
          so power and IR drop are estimates

``scripts/power_split.py`` (``make power-split``) reads the run's
``power/instances.tsv`` and its workload activity, and sums every instance
into one group: macros, the clock network (tree buffers, trunk and pad
buffers, the clock unit's mux and gates, every clock gate, and the port
buffers of ``clk`` and ``hclk``), registers and combinational logic. Each
macro also gets the 2 mW that the sign-off configuration adds to it. The sums
equal the command's own group figures.

=================  ==========  =======  ===========================
Group              Power       Share    Sign-off figure
=================  ==========  =======  ===========================
Clock network      8.56 mW     6.7%     ``clock_power_mw`` 8.57
Registers          18.05 mW    14.0%    ``sequential_power_mw`` 18.05
Combinational      2.93 mW     2.3%     ``combinational_power_mw`` 2.92
Macros             99.13 mW    77.0%    ``macro_power_mw`` 99.13
Total              128.67 mW            ``power_mw`` 128.67
=================  ==========  =======  ===========================

The macros' 99.13 mW is 63.1 mW from their views and 36.0 mW added. Their
views charge the same internal power on every clock edge, access or not.

=====================================  ======================  ========  ==============  ============
Macros                                 Cell                    Each      Enable duty     Idle edges
=====================================  ======================  ========  ==============  ============
``u_rbuf`` register files (4)          ``fakeregfile_128x64``  6.06 mW   0.117 to 0.119  5.34 mW each
``u_hc`` data ways (4)                 ``fakeram_256x64``      3.03 mW   0.054 to 0.060  2.86 mW each
``u_hc`` tag ways (4)                  ``fakeram7_256x32``     3.03 mW   0.111 to 0.117  2.69 mW each
``u_pbuf`` payload RAMs (2)            ``fakeram7_128x64``     3.03 mW   0.102           2.72 mW each
``u_lstore`` banks (4, ``DIV2``)       ``fakeram7_64x256``     1.51 mW   0.424 to 0.427  0.87 mW each
=====================================  ======================  ========  ==============  ============

"Each" is a view's internal power. The enable duty is the share of the
workload in which ``ce`` (or, on the register files, the mean of ``wen`` and
``ren``) is high, from the activity that the sign-off command recorded. Idle
edges is the internal power times one less that duty: 52.46 mW over all 18
macros.

Of 17,294 registers, 16,826 bits load under an enable and draw 16.99 mW in
groups of 8 bits or more. The twelve largest register groups:

=====================================  ======  ==========
Register group                         Bits    Power
=====================================  ======  ==========
``u_issue.header_q``                   1,024   1.346 mW
``u_hc.u_lru.bits``                    768     1.045 mW
``u_issue.table_q``                    560     0.734 mW
``u_hc.u_miss.data``                   512     0.696 mW
``u_pbuf.u_track.header_q``            512     0.677 mW
``u_issue.read_q``                     480     0.631 mW
``u_issue.column_q``                   399     0.552 mW
``u_pbuf.out_data_q``                  384     0.527 mW
``u_issue.g_lane[0].u_lane.queue_q``   400     0.520 mW
``u_issue.g_lane[1].u_lane.queue_q``   400     0.518 mW
``u_hc.u_miss.addr``                   296     0.402 mW
``u_pbuf.u_track.addr_q``              296     0.400 mW
=====================================  ======  ==========

By unit, without the added macro power, the header cache draws 29.1 mW, the
return buffer 25.2 mW, the clock tree cells at the top 11.5 mW, the payload
buffer 8.6 mW, the line stores 6.7 mW and the fetch issue 5.5 mW. Every
other unit draws less than 1.2 mW.

The goal that follows from this split, and the decision on the macro clocks,
are derived in the clocking chapter, section Power and clock gating. Not
judged in this run: the IR drop at the new power, and any corner but the
command's typical one.
