Run r01: first synthesis at full size
=====================================

The whole RTL was synthesized at the slow corner with RVT, LVT and SLVT cells
and the macro views last, with registers kept (``make synth``). The resampler
lane count was then varied in a scratch copy of the package to see how the
size moves with it.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SLVT share
     - Synthesis estimate at 888 ps
   * - 1
     - 34,968
     - 8,804
     - 5,298
     - 7.1%
     - met, 3 ps spare
   * - 2
     - 41,915
     - 9,628
     - 6,286
     - 7.3%
     - met, 3 ps spare
   * - 3
     - 49,759
     - 10,400
     - 7,346
     - 10.5%
     - met, 2 ps spare

At two lanes the mix is 32,443 RVT, 6,387 LVT and 3,072 SLVT cells with 13
macros of 15,259 um2. The commonest cells are DFFHQNx1 (9,585), INVx1 (9,224),
AO32x1 (4,871) and FAx1 (2,909).

The estimate meets the clock only narrowly, and with ideal clocks and no
repair the netlist misses by 123 ps. The worst endpoints are the resampler lane
products, then the geometry unit's last-step product. Placement (run r02)
confirmed that these margins are too thin.

Each lane adds about 7,500 cells. The lane count is set once the pipelining
that placement asks for has landed, since that moves every count (run r03).

The counts after the pipelining of run r03 are 37,522 cells at one lane,
46,394 at two and 56,610 at three. Two lanes come nearest the planned 47,000
cells, and ``LANES`` stays at 2.
