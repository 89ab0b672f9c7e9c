signoff-01: first whole sign-off, before the grid fix
=====================================================

The whole sign-off ran on the layout of commit b4ca261, which
``make gds`` built from the committed scripts (the grid of ``route-07``, with
its router markers, 14,123 after detailed routing). The run was stopped after 44 minutes, once every check
but mutants, routing, drc, goals, faults and record had reported, because the
grid fix of ``pdn-05`` had landed and the layout was to be rebuilt.

Its failures::

    OPEN  structure    fail unread_input: 24 unread inputs ... scan_in[0], scan_in[10], ...
    FAIL  lvs          fail shorts: 2 shorts: VDD to _018732_ ..., VSS to net18111 ...
    FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ...
    FAIL  ir           fail drop/VSS: 3.1134 % (at most 3), 21.8 mV at clock_macro_15 (407.376, 34.02)

These passed: lock, size, design, equiv, crossings, placement, bench, grid,
parasitics, slack (42 of 42 items, both modes at both corners), corners,
coverage, power, rtl, macros, gatesim, exceptions, clocks, constrained and sdc.

The structure failure was the chain heads' nets, fixed in ``pdn-05``. The
port buffers had been removed by the repair after global routing, so the
repair stage now keeps them from being touched and buffers the ports again
after hold repair. The drop was measured with the supply fed over every
strap's end; the configuration now names the SoC's bumps as feed points. The
shorts were not traced in this run. They are looked for again on the rebuilt
layout.

=====================  ==========
Figure                 signoff-01
=====================  ==========
Checks passed          21
Checks failed          4
Checks not reached     6
=====================  ==========
