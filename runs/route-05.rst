route-05: net names and port buffers
====================================

The layout of ``route-04`` was given to the sign-off timing checks
(``--only timing``, on a scratch configuration that names the run's DEF and
GDS). Two checks failed::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 35 of 100008 loaded nets have no or partial parasitics (unrouted or open?):
          clock_macro_0, clock_macro_1, clock_macro_10, ...
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 172 ports meet logic with no buffer or pad between: ahb_hready, ...

The 35 nets were exactly the trunk nets (17) and the macro clock nets (18),
each of which had been given the name of the buffer that drives it. The
router had routed them, and the extracted network of ``clock_macro_0`` did
join its driver to its load, so the shared name was the one thing these 35
nets had in common.
The placed design left 868 of its 1,048 ports without a buffer, and timing
repair had buffered most of the others on its own.

Fix: every net that the flow creates gets a name of its own (``_net``), and
timing repair first buffers each port that still meets logic, the clock
inputs aside.

=====================  ============  ============
Sign-off check         route-04      route-05
=====================  ============  ============
parasitics             fail (35)     pass
port_buffers           172 ports     2 ports (``clk``, ``hclk``)
slack                  pass          pass
clocks                 not reached   pass (19 of 19)
=====================  ============  ============

Sign-off figures of ``route-05``: setup slack 27.2 ps and hold slack
6.0 ps, the worst over both modes and all corners. The clocks check,
which holds the port registers to the mean arrival and the clock slew at the
typical corner, passed. The run took 28 minutes. Not run: the other
sign-off groups.
