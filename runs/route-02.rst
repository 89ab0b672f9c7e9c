route-02: overlapping pins stop global routing
==============================================

The placed design of the 82,156-cell netlist (``build/place``, written at
04:50) passed the clock tree and timing repair, and global routing stopped at
once::

    [WARNING GRT-0031] At least 2 pins in position (64.42um, 0.00um), layer M5, port scan_in[3].
    [WARNING GRT-0031] At least 2 pins in position (89.86um, 0.00um), layer M5, port scan_in[4].
    [ERROR GRT-0080] Invalid pin placement.

A query of the placed database shows ``scan_in[3]`` on the same M5 spot as
``axi_wdata[56]``, and ``scan_in[4]`` on the same spot as ``axi_awsize[2]``.
The pins are placed before this part of the flow, so the fix belongs to pin
placement.

To go on measuring the clock tree on this netlist, run ``route-03`` used a
copy of the placed database with the two scan pins moved 0.192 um east. That
copy is not part of the flow, and the figures of ``route-03`` and
``route-04`` stand until the flow runs again from ``build/place``.

Not measured: anything past timing repair on the design as placed.
