pdn-06: M9 straps and feed points against the sign-off drop
===========================================================

Run ``signoff-02`` failed only its drop check, at 5.83% on VDD and 6.37% on
VSS against 3%. The worst points were the return buffer's register files and
the cells between them, at the south edge near x = 390 to 435 um::

    fail drop/VDD: 5.8346 % (at most 3), 40.8 mV at u_rbuf.g_quarter[3].u_rf.u_macro (434.936, 19.104)
    fail drop/VSS: 6.3687 % (at most 3), 44.6 mV at clock_macro_15 (407.16, 34.02)

The sign-off power is 128.5 mW, 99.1 mW of it in the macros, and those four
register files draw 8.2 mW each. The voltage file shows two causes. In the
row at y = 34.02 um, VSS climbs 15 mV along 12 um of rail from the M9 strap at
x = 417.8 um to the macro halo, where the row ends without a stack. The
strap itself already stood at 29.5 mV, because each bump fed one 1.6 um point
of one strap, and the current ran along M9 at 0.4 ohm a square.

Two layouts were built from the same netlist with ``make gds place-report``,
each followed by ``signoff run --only ir`` with the feed points of its own
placement report. Both feed every strap under a bump at points 2 um apart
along the 16 um pad.

==========================  ==============  ==============  ==============
Figure                      signoff-02      A               B
==========================  ==============  ==============  ==============
M9 width, pitch (um)        1.6, 12.5       3.2, 12.5       2.0, 6.25
Feed points                 43              301             903
Drop VDD (sign-off)         5.83%           3.69%           2.70%
Drop VSS (sign-off)         6.37%           3.58%           2.22%
Placed CLK WNS              -21.6 ps        -42.2 ps        -6.5 ps
Setup, slow, CLK / DIV2     +17.1 / +140.2  +52.7 / +74.8   +11.1 / +73.6
Hold, fast, CLK / DIV2      +10.0 / +6.7    +8.1 / +5.6     +14.7 / +6.2
Router violations           0               0               0
==========================  ==============  ==============  ==============

The setup and hold figures are the flow's own final report on extracted
parasitics. Wider straps alone left the register files at 25.8 mV, because
the rail runs stayed as long. Layout B halves them and passed, and it is the
grid of the scripts from commit 14bf034 on. Its margin is small (18.9 mV
against 21 mV on VDD), and the figures rest on the macros' typical-only
power views, so they are estimates. The whole sign-off of layout B is run
``signoff-03``.
