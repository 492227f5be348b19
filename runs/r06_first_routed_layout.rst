Run r06: first routed layout of the base
========================================

The base netlist of commit 8b10ce4 went through the whole layout flow
(``make layout``): clock tree, global and detailed routing, fill, the GDS
merge and the ECO stage in both modes. The flow scripts of commit d577116
made it, on eight threads, in about ten minutes.

The first try of the routing stage, on an older netlist, overflowed beside the
east end of the macro row::

    [WARNING GRT-1285] 1803 nets must cross the edge of the area from
    (211.5, 0.0) to (222.9, 83.8) um, but at these settings the router counts
    1163 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Between that try and this run three things changed: the netlist and the
placement settings of run r03, and two floorplan fixes. The kernel memories
had sat on the halo line above the two line buffers, off the row's placement
grid, and now stand on the grid. The pass-through's second-stage region had
not listed its flops, so the placer had spread them, and now lists every one.
With all of these in, the route closed. Which of them mattered most was not
isolated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - clock tree, func
     - +26.2 ps
     - +24.3 ps
     - +228.1 ps
     - +10.0 ps
   * - route
     - +24.8 ps
     - +38.8 ps
     - +229.7 ps
     - +11.6 ps
   * - ECO, func
     - +24.8 ps
     - +41.4 ps
     - +229.7 ps
     - +16.7 ps
   * - ECO, shift
     - +645.7 ps
     - +44.1 ps
     - +772.3 ps
     - +16.8 ps

These are the flow's own figures with its extraction, not sign-off's.

Clock tree::

    [INFO CTS-0901]  Latency 253.8 - 273.3 ps, skew 19.6 ps, largest slew at a register 46.2 ps, wire 14854 um
    [INFO CTS-0901]  Latency 116.1 - 117.8 ps, skew 1.7 ps, largest slew at a register 23.6 ps, wire 309 um

The clk tree has 610 buffers over 10,860 sinks. The detailed router ended
with no violations by its own check, and the antenna check found none. The
routed layout is in the picture of the GDS (doc/images/final_base.png, made
by ``make layout``). The whole sign-off run on this layout is run r07.
