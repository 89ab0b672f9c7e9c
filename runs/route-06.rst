route-06: buffers at the clock pins
===================================

Sign-off wants a buffer at the ``clk`` and ``hclk`` pins too
(``route-05``). A ``BUFx4`` SLVT was put at each pin, ahead of its test mux.
``CLK`` then missed its insertion limit at the slow corner::

    CLK    10289  341.5  357.2  368.1  350  26.7  80  miss
    clk_buffer18445/Y (BUFx4_ASAP7_75t_SL)        21.1
    clock_trunk_clk_0_0/Y (BUFx24_ASAP7_75t_SL)   25.8
    clock_trunk_clk_1_1/Y (BUFx24_ASAP7_75t_SL)   82.0

The pin buffer added about 20 ps, as expected. The larger loss was the
branch stage: one root buffer drives both wide branches, about 360 um of
0.16 um wire, and the stage from the root output to the branch output took
82 ps in this run against 68 ps in ``route-05``.

Fix: the root is split into two buffers beside the gate, one for each half,
and the three gates go up one size (``ICGx2``) to drive the two roots
(run ``route-07``).

=====================  ============  ============
Slow corner            route-06      route-07
=====================  ============  ============
Gate output            86 ps         about 86 ps
Branch stage           82 ps         55 ps
CLK latest             368.1 ps      339.9 ps
CLK mean               357.2 ps      325.0 ps
=====================  ============  ============
