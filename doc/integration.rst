Gallegos-MLD integration notes
==============================

Gallegos-MLD is hardened as one flat ASAP7 block, ``mld_top``, with its
eleven 256x128 and two 32x46 SRAMs inside. The processor carries two of
these blocks, one per polarization. There are two layout revisions with the
same 1,394 signal pins. The strip revision cedes the top 6.21 um of the base
to the raw-data compressor to the north. It is a re-fit of the base's final
netlist (run record Run r14: the strip re-fit), so the two differ only in
cell sizes and buffers. In run r15 the sign-off ``frozen`` check of the
strip found no change of logic or pin order against the base.

Release 1.1 adds ``ERRORS.SATURATION`` (bit 4, Gallegos-MLD interface,
section Errors) to both revisions as an ECO on their release 1.0 layouts
(run record Run r18: the saturation flag as an ECO). The outline, the pins
and their order, the ports, the supplies and the place of every 1.0 cell
are unchanged. The block gains 291 cells, two of them flops on existing
clock leaves and scan chains, so the scan chains grow by one flop at most
(1,357 to 1,359 flops). An integrator who took release 1.0 replaces the
netlist, SPEF, timing views, constraints and GDS with those of release 1.1,
and can keep the 1.0 floorplan of the block. A read of ``ERRORS`` in release
1.0 returns bit 4 at 0.

The figures below are from run r15, a ``make signoff`` of both revisions
from clean checkouts of commit 0417aaf. A figure marked as read back was
measured with ``make views-readback`` on the hand-off views that run r15
wrote (run record Run r15: hand-off views read back). Bit-level behaviour at
the ports is given in the Gallegos-MLD interface, and is not repeated here.

The 1.25 GHz grade
------------------

Release 1.2 is a faster grade of both revisions, with the function of
release 1.1 at a core clock of 800 ps. It drops in for release 1.1: each
revision keeps release 1.1's outline, ports, supply pins on M9, and the
layer, centre, size and order of every signal pin, so the chip's floorplan
and routes to the block stay. Inside the outline the grade is laid out
afresh from a netlist synthesized at 800 ps, with denser M8 straps in its
grid (Gallegos-MLD specification, section Speed grade of 1.25 GHz). ``make
views RELEASE=1.2`` writes its views, under the same names, into
``build/g1250/base/views`` and ``build/g1250/strip/views``. An integrator
replaces every view of release 1.1 with the grade's.

What changes at the block's boundary:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` period
     - 888 ps
     - 800 ps
   * - Input budget of the SLC, line-parameter and scan inputs and ``m_axis_tready``
     - 355 ps
     - 320 ps
   * - Output budget of the results, ``s_axis_tready``, ``lp_ready`` and the scan outputs
     - 400 ps
     - 360 ps
   * - Pass-through input and output budgets
     - 480 and 445 ps
     - 432 and 401 ps
   * - Bound on the reset pins and the clock crossings
     - 888 ps
     - 800 ps
   * - Power on the workload at SS
     - 97.7 mW (base)
     - 107.7 mW (both revisions)
   * - Static IR drop inside the block
     - 1.93%
     - 1.59%

``pclk``, the APB budgets, scan shift at 10 ns, the uncertainties and the
derates are unchanged. The budgets keep their share of the period, so the
chip's side of the pass-through bus loses 48 ps (input) and 44 ps (output)
along with the core logic.

The clock's insertion delay moves with the new tree. The port budgets count
from the mean ``clk`` arrival at the block's registers, which sign-off's
clocks check gives at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, 1.1
     - Base, 1.2
     - Strip, 1.1
     - Strip, 1.2
   * - SS
     - 268.9 ps
     - 248.3 ps
     - 257.0 ps
     - 268.3 ps
   * - TT
     - 199.9 ps
     - 185.4 ps
     - 193.0 ps
     - 199.3 ps
   * - FF
     - 161.7 ps
     - 150.6 ps
     - 157.7 ps
     - 161.3 ps

The grade base's clock arrives 11 to 21 ps earlier than release 1.1's, and
the grade strip's 4 to 11 ps later, both well inside the specification's
bound of 300 ps at SS. A chip that balanced its own clock to release 1.1's
arrival must take the grade's from its timing views. The earlier base takes
that much time from the chip's paths into the block and from the hold
margin of the chip's flops behind the block's outputs, and the later strip
does the reverse. Sign-off holds
every port register within 7.0 ps (base) and 9.3 ps (strip) of the mean, in
a window of 40 ps.

Release 1.3: spare cells and a metal-programmable revision
----------------------------------------------------------

Release 1.3 is the 1.25 GHz grade again, with a pool of spare cells and a
revision field in tie cells in both revisions, so that a later fix can
reuse its base layers (Gallegos-MLD specification, section Spare cells and
a metal-programmable revision). It drops in for release 1.2: outline,
ports, supply pins and the layer, place and order of every signal pin are
release 1.2's, which are release 1.1's. ``make views RELEASE=1.3`` writes
its views into ``build/spare/base/views`` and ``build/spare/strip/views``,
under the same names, and adds ``mld_top.spares.csv``: every spare cell and
revision tie cell with its cell, lower-left corner, orientation and, for a
used tie, the net it drives. Whoever makes the metal-only change starts
from that list and the final DEF.

What differs from release 1.2 at the block's boundary:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``ID``
     - 0x4D4C4401
     - 0x4D4C4401, bits 7:0 settable in metal
   * - Scan chains
     - 1,357 or 1,358 flops
     - 1,362 flops each
   * - ``scan_en`` timing
     - from the mean clock arrival
     - from the pin's clock edge (section Scan and test mode)
   * - Power on the workload at SS
     - 107.7 mW
     - 108.2 mW (both revisions)
   * - Static IR drop inside the block
     - 1.59%
     - 1.59%

Clocks, budgets, the crossings and the supplies are unchanged. The clock
trees are built again, so the mean ``clk`` arrival that the port budgets
count from moves a little (sign-off's clocks check, run r25):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, 1.2
     - Base, 1.3
     - Strip, 1.2
     - Strip, 1.3
   * - SS
     - 248.3 ps
     - 256.7 ps
     - 268.3 ps
     - 258.6 ps
   * - TT
     - 185.4 ps
     - 190.1 ps
     - 199.3 ps
     - 193.5 ps
   * - FF
     - 150.6 ps
     - 153.2 ps
     - 161.3 ps
     - 157.5 ps

The base's clock arrives 3 to 8 ps later than release 1.2's and the
strip's 4 to 10 ps earlier. Sign-off holds every port register within
7.4 ps of the mean in both revisions, in a window of 40 ps.

Release 1.3.1: saturation mask in metal
---------------------------------------

Release 1.3.1 is release 1.3's finished layout of each revision with one
register bit added in metal alone (Gallegos-MLD specification, section
Saturation mask as a metal-only change). It drops in for release 1.3, and so
for releases 1.2 and 1.1: outline, ports, pins, supplies, clocks, budgets
and the clock tree are release 1.3's, and every cell stands where it stood.
``make views RELEASE=1.3.1`` writes its views into ``build/metal/base/views``
and ``build/metal/strip/views`` under the same names. The spare list gains a
column that names the role of each spare that the change took. ``make
changed-masks RELEASE=1.3.1`` writes ``mld_top.masks.csv`` beside the views:
every GDS layer with its difference from release 1.3's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.3.1
   * - ``ID``
     - 0x4D4C4401
     - 0x4D4C4402
   * - ``CTRL``
     - bit 0 ``RUN``
     - bit 0 ``RUN``, bit 1 ``MASK_SATURATION`` (reset 0)
   * - Masks
     - all
     - the signal metals and their vias, M2 to M7 and V1 to V6, in both
       revisions; M1, the supply grid's layers and every base layer as in
       release 1.3
   * - Spare pool
     - 33 clusters and two ``pclk`` flops
     - 32 whole clusters and two ``pclk`` flops; the base took ``b1_03`` and
       the strip ``b1_02``
   * - Scan chains
     - 1,362 flops each
     - unchanged; the mask's flop is the spare flop, in its place on its chain

The mask's register and its gates are new paths. ``make metal-timing
RELEASE=1.3.1`` times them at each corner in both modes, each corner in a
session of its own (run r27, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Base, setup at SS
     - Base, hold at FF
     - Strip, setup at SS
     - Strip, hold at FF
   * - into the pins that the change moved
     - +87.4
     - +48.2
     - +119.9
     - +60.2
   * - from the mask's flop
     - +439.2
     - +31.1
     - +416.5
     - +34.9
   * - into the mask's flop
     - +245.5
     - +37.1
     - +258.6
     - +25.3

No hold repair was needed, so no spare buffer and no longer route was
spent. Every other figure is release 1.3's: sign-off's worst setup and
hold, the clock trees and their arrivals, the port registers' skew, power
and IR drop did not move.

Release 1.4: power while streaming
----------------------------------

Release 1.4 is release 1.3.1's function laid out afresh, with each macro's
clock behind a gate in its wrapper and seven register groups behind gates
of their own (Gallegos-MLD specification, section Power while streaming).
It drops in for release 1.3.1, and so for releases 1.3, 1.2 and 1.1:
outline, ports, supply pins and the layer, place and order of every signal
pin are release 1.3's, ``ID`` reads 0x4D4C4402 and every register behaves
as in release 1.3.1. A read cut by a core reset ends with ``PSLVERR`` or
returns the register's value, where release 1.3.1 can answer ``OKAY`` with
0x00000000 (Gallegos-MLD interface, section APB timing). ``make views
RELEASE=1.4`` writes its views into
``build/power/base/views`` and ``build/power/strip/views`` under the same
names, with the spare list of a fresh pool: 33 whole clusters and two
``pclk`` flops, with the revision field's ties at 0x02.

What differs from release 1.3.1 (figures of run r31 against run r27):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1
     - Release 1.4
   * - Power in the imaging window (7,100 to 9,000 ns), SS
     - 121.7 mW (base), 121.5 mW (strip)
     - 90.2 mW (base), 90.6 mW (strip)
   * - Power over the whole workload run, SS
     - 108.2 mW (both)
     - 65.1 mW (base), 65.4 mW (strip)
   * - Macro clocks
     - every edge
     - through an integrated clock gate per macro, open while that macro
       is read or written, and always in scan shift
   * - Clock gates
     - 15, with 39.1% of the flops behind them (release 1.2, run r22)
     - 42, with 56.3% of the flops and all 13 macros behind them
   * - Utilization
     - 50.8% (base), 55.9% (strip)
     - 50.3% (base), 55.4% (strip)
   * - Scan chains
     - 1,362 flops each
     - 1,363 or 1,364 flops each
   * - Static IR drop inside the block
     - 1.59%
     - 1.48% (both)

The macro figures within these are estimates: the kit's memory model is
typical only and charges every clock edge whether or not the memory is
enabled, and the limits add a fixed figure per macro whatever its activity.
The gates take away the model's charge on the edges that they block. A chip
budget that sums the block's power over a datatake should take the window's
figure, since the block streams throughout one.

The clock trees are built again, so the mean ``clk`` arrival that the port
budgets count from moves (sign-off's clocks check):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, 1.3.1
     - Base, 1.4
     - Strip, 1.3.1
     - Strip, 1.4
   * - SS
     - 256.7 ps
     - 277.4 ps
     - 258.6 ps
     - 271.3 ps
   * - TT
     - 190.1 ps
     - 206.0 ps
     - 193.5 ps
     - 201.6 ps
   * - FF
     - 153.2 ps
     - 166.3 ps
     - 157.5 ps
     - 163.1 ps

The clock arrives 6 to 21 ps later than in release 1.3.1, since 27 more
gates put a gate and its own tree between the root and more of the flops,
and the tree builder balances the rest to them. Sign-off holds every port
register within 8.0 ps (base) and 8.2 ps (strip) of the mean, in a window
of 40 ps. ``scan_en`` is still timed from the pin's clock edge. Its hold
at FF keeps 46.2 ps in the base and 54.4 ps in the strip, against 39.3 and
33.9 ps in release 1.3.1.

Behind a closed gate a macro keeps the data of its last read on its
outputs, where release 1.3.1's model gave unknown data after an idle cycle.
No output of the block depends on it: every reader takes read data only in
the cycle after its own read, which assertions in the RTL check.

Outline and pins
----------------

The block is placed at R0. Its data then flow from west to east, the line
parameters enter from the north, and configuration, clocks, resets and scan
come from the south. The outline, pin counts and layers below were read
back from the LEF abstract and the pin file. In run r15, ``make
pins-compare-final`` found the strip's west, east and south pins unchanged
and its north pins moved down by the strip's depth.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Strip
   * - Outline
     - 228.096 x 142.560 um
     - 228.096 x 136.350 um
   * - West pins (M4, M6)
     - 645 (118, 527)
     - the same pins at the same places
   * - East pins (M4, M6)
     - 581 (86, 495)
     - the same pins at the same places
   * - North pins (M5, M7)
     - 66 (33, 33), centres at y = 142.360 um
     - the same pins 6.21 um lower, at y = 136.150 um
   * - South pins (M5, M7)
     - 102 (52, 50)
     - the same pins at the same places

Every pin is a rectangle 0.4 um deep from the edge. It is 0.024 um wide on
M4 and M5 and 0.032 um wide on M6 and M7. West and east pins lie between
y = 0.656 and 134.268 um, so they stay clear of the strip. Beside the macro
row, below 85.58 um, they use M6 only. Each pass-through bit has the same
height on both edges. The north pins span x = 98.460 to 129.616 um, over the
geometry unit, and the south pins sit in the mouths of the macro channels
between x = 20.604 and 183.248 um. The order of the pins and the groups in
each channel mouth are given in the Gallegos-MLD floorplan notes, section
Pins.

Every pin is centred on a track of the platform's grid (M4 and M5 at a
pitch of 0.048 um, M6 and M7 at 0.064 um). When the block's origin lies on a
multiple of 0.192 um in both directions and the chip keeps the platform's
tracks, the pins stay on the chip's tracks.
We read the abstract back at a top with the block at (19.2, 19.2) um and
found all 1,394 pins on tracks, each with an access point for the router.

Routing layers
--------------

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7. The
power grid uses M1, M2, M5, M6, M8 and M9. The LEF abstract obstructs every
layer from M1 to M9 over the whole outline, so the chip routes nothing across
the block and reaches it only at its edge pins. The Pad layer above M9 is
left free.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the top
straps of the grid, 21 of each on M9, 1.6 um wide at a pitch of 10.8 um and
running north to south. The left edges of the ``VDD`` straps lie at
x = 8.34 + 10.8k um and those of the ``VSS`` straps at x = 5.74 + 10.8k um
(k = 0 to 20). They run from y = 0.531 um to 142.029 um in the base and to
135.819 um in the strip.

The chip feeds the block through these straps only. Inside, M9 joins M8 at
the same pitch, M8 comes down to M5 by stacked vias, and M5 joins the M2 and
M1 rails and the SRAMs' M4 rails. The widths and pitches are given in the
Gallegos-MLD floorplan notes, section Power grid.

Sign-off in run r15 measured a static drop of 1.93% (12.1 mV) in the base
and 1.91% (12.1 mV) in the strip, both on ``VDD`` at the kernel SRAM of lane
0, against the specification's limit of 2% per rail. It was measured with
the M9 straps as ideal sources, so the drop of the chip's own grid down to
the straps adds to it. Held to 2% from bump to cell, the chip's grid has
0.07% left. The power of the workload at SS was 97.7 mW in both revisions,
of which 75.8 mW (base) and 75.9 mW (strip) is in the SRAMs.

Clocks and resets
-----------------

``clk`` runs at 888 ps and ``pclk`` at 10 ns, asynchronous to it. In scan
shift both come from the tester at 10 ns in phase. Each clock has its own
tree inside the block, and the timing views give its insertion delay as the
clock-tree path of the clock pin. The figures below were read back at a top
that drives each clock pin with the constraints' BUFx4_ASAP7_75t_R and
applies their 5% derate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Base ``clk``
     - Base ``pclk``
     - Strip ``clk``
     - Strip ``pclk``
   * - SS
     - 254.0 to 281.6 ps
     - 267.2 to 277.9 ps
     - 241.3 to 269.9 ps
     - 270.3 to 282.7 ps
   * - TT
     - 186.5 to 209.2 ps
     - 192.8 to 200.2 ps
     - 179.9 to 204.4 ps
     - 196.1 to 205.5 ps
   * - FF
     - 148.8 to 171.0 ps
     - 150.5 to 156.2 ps
     - 145.0 to 170.0 ps
     - 153.6 to 161.3 ps

The project's targets check of run r15 read ``clk`` skew of 27.2 ps (base)
and 28.1 ps (strip) at SS, and 21.9 and 24.7 ps at FF, against the bound of
30 ps that the Gallegos-MLD specification derives (section Clock tree).

``rst_n`` and ``presetn`` are active low and asynchronous to both clocks.
Each must be held low for at least 40 ns (Gallegos-MLD specification,
section Clocks, resets and test). Each is synchronized in two stages in its
own domain and in the other one, so it takes effect two cycles after the pin
falls and ends two cycles after it rises (Gallegos-MLD interface, section
Resets). The constraints bound the path from either pin to its synchronizers
by one core period, 888 ps, and check no hold there.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. An
input budget is the time that the chip may take up to the pin, and an output
budget the time that the chip needs after it. The early (hold) budget is 0
on every port. The block's constraints assume a BUFx2_ASAP7_75t_R driver on
each input, a BUFx4_ASAP7_75t_R on each clock, 4 fF on each output,
uncertainties of 25 ps for setup and 8 ps for hold, and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Bits
     - Edge
     - Clock
     - Functional
     - Scan shift
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 131
     - west
     - ``clk``
     - 355 ps
     - 4.0 ns
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 513
     - west
     - ``clk``
     - 480 ps
     - 4.0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 67
     - east
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``clk``
     - 355 ps
     - 4.0 ns
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 513
     - east
     - ``clk``
     - 445 ps
     - 4.5 ns
   * - ``lp_data``, ``lp_valid``
     - in
     - 65
     - north
     - ``clk``
     - 355 ps
     - 4.0 ns
   * - ``lp_ready``
     - out
     - 1
     - north
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 47
     - south
     - ``pclk``
     - 5.0 ns
     - 4.0 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 34
     - south
     - ``pclk``
     - 5.0 ns
     - 4.5 ns
   * - ``scan_en``, ``scan_in``
     - in
     - 9
     - south
     - ``clk``
     - 355 ps
     - 4.0 ns
   * - ``scan_out[6:0]``
     - out
     - 7
     - south
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``scan_out[7]``
     - out
     - 1
     - south
     - ``pclk``
     - 400 ps
     - 4.5 ns
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - 4
     - south
     -
     -
     -

The chip meets these budgets as written when its own port registers are
clocked at the block's mean insertion, which lies within the ranges above.
A chip that times the block's Liberty view with ideal clocks gets the
insertion taken off at the clock pin, but at its earliest value for inputs
and its latest for outputs. At SS such a top read 34 ps more slack at
``s_axis_tdata[0]`` than the block's own budget check in both revisions,
and 24 ps (base) and 21 ps (strip) more at ``m_axis_tdata[0]`` (read back).
The budgets above, and not that slack, are what the chip must meet.

Scan and test mode
------------------

In functional operation ``scan_en`` must be held low. When it is high, it
selects the scan path of every flop and opens every clock gate through the
gate's test enable. In scan shift ``scan_en`` is high and both clocks run at
10 ns in phase. The eight chains run from ``scan_in[i]`` to
``scan_out[i]`` and hold 1,357 or 1,358 flops each in releases 1.0 and 1.2
(1,357 to 1,359 in release 1.1) and 1,362 each in release 1.3. Chain 7 ends
on the ``pclk`` flops behind a lockup latch, so ``scan_out[7]`` is launched
by ``pclk``. The chains are described in the Gallegos-MLD floorplan notes,
section Scan.

``scan_en`` may change at the clock edge, in release 1.3. Its tree is
timed from a launch at 0 ps at the pin, on ``clk`` and ``pclk``, and
reaches every scan-enable pin at least 33.9 ps after the hold check there
needs it at FF (strip; 39.3 ps in the base). In releases 1.0 to 1.2 the
flow timed it from the mean clock arrival, and from the pin the shortest
branch of release 1.2 arrives 110 ps (base) and 124 ps (strip) too early
at FF. There the tester must change ``scan_en`` no earlier than the mean
clock arrival, or with the clocks stopped.

Views
-----

``make views`` writes the views of each revision into ``build/base/views``
and ``build/strip/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``mld_top.gds``
     - Merge into the chip's layout. The SRAMs are empty cells named
       ``fakeram_256x128`` and ``fakeram_32x46``, which the chip's merge
       must fill.
   * - LEF abstract
     - ``mld_top.lef``
     - Placement and routing of the chip
   * - Pin file
     - ``mld_top.pins.csv``
     - Name, side, layer, centre and size of every signal pin
   * - Liberty
     - ``mld_top_SS.lib``, ``mld_top_TT.lib``, ``mld_top_FF.lib``
     - Timing of the chip at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), setup at SS and hold at SS and FF
   * - Netlist
     - ``mld_top.v``
     - Flat timing and simulation of the chip, without fill and tap cells
   * - Parasitics
     - ``mld_top_SS.spef``, ``mld_top_TT.spef``, ``mld_top_FF.spef``
     - Flat timing with the netlist
   * - Constraints
     - ``mld_func_SS.sdc``, ``mld_shift_SS.sdc``, and the same for TT and FF
     - The block's own constraints by mode and corner, which hold the
       budgets above, for flat timing with the netlist and parasitics

We note the following about the views.

- The Liberty views describe the functional mode with ``scan_en`` held low.
  There is no view of scan shift, so the chip times shift flat, with the
  netlist, the parasitics and the shift constraints.
- The Liberty arcs carry no OCV derate. The chip applies the 5% to the
  block's arcs as to its own cells. With it, the SS view matched the netlist
  and its parasitics within 1.2 ps at the ports that we read back.
- Each Liberty view also gives the block's minimum ``clk`` period, which
  covers the paths between registers. At SS it is 817.22 ps in the base and
  872.79 ps in the strip (read back). The strip's worst path at SS runs from
  ``lp_valid`` into the geometry unit, with +11.67 ps in the netlist under
  the views' constraints, and appears in the view's input arcs, not in the
  period.
- The Liberty area is about the area of the cells and SRAMs, not the
  outline. The outline is the LEF's.
- The kit's extraction rules have one corner, so the three SPEF files hold
  the same parasitics.

Constraints
-----------

The committed constraints find the origin of the port budgets with a
procedure of the sign-off command, which returns the clock pin of the
register nearest the mean clock arrival. The views do not carry that
procedure. ``make views`` therefore reads each mode's constraints on the
finished layout, once for each corner in a session of its own and after that
corner's parasitics, as sign-off does. It then writes them with the pin that
the procedure returned, given as ``-reference_pin`` on every port delay. The
files contain no ``source`` line and no call to the procedure, so any SDC
timer can read them.

We write the pin and not a clock latency. The timer then takes the pin's
late arrival for setup and its early one for hold, as the block's own timing
does, where one latency figure would serve only one of them, and the budgets
follow the chip's own parasitics and clock drivers. The register nearest the
mean differs between corners, so each corner has its own file (the SS file
timed at FF moved the base's port slacks by up to 6.5 ps). Both modes use
the same pins at a corner.

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk`` reference pin
     - ``pclk`` reference pin
   * - Base
     - SS
     - ``u_resample.line_head[43]$_DFFE_PP_/CLK``
     - ``u_apb.prdata[10]$_SDFFE_PP0P_/CLK``
   * - Base
     - TT
     - ``u_azimuth.u_line_bank[5].write_word[68]$_DFF_P_/CLK``
     - ``u_apb.prdata[1]$_SDFFE_PP0P_/CLK``
   * - Base
     - FF
     - ``u_resample.u_lane[0].u_unit.byte_product[3][3][12]$_DFF_P_/CLK``
     - ``u_apb.req_wdata[8]$_DFFE_PP_/CLK``
   * - Strip
     - SS
     - ``u_geometry.accel[12]$_DFFE_PP_/CLK``
     - ``u_apb.req_wdata[29]$_DFFE_PP_/CLK``
   * - Strip
     - TT
     - ``u_azimuth.u_line_bank[5].write_word[79]$_DFF_P_/CLK``
     - ``u_apb.req$_SDFFE_PP0P_/CLK``
   * - Strip
     - FF
     - ``u_geometry.record_dp[36]$_DFFE_PP_/CLK``
     - ``u_apb.prdata[17]$_SDFFE_PP0P_/CLK``

The pins are those that the layout tool finds on the views' own
extraction. Sign-off on its own extraction, and OpenSTA on the views, pick
other registers near the mean. At the four ports that we compared in
OpenSTA on the base at SS, the files gave ``clk`` slacks 2.3 to 2.6 ps from
those of OpenSTA's own pick, and the same ``pclk`` slacks. A chip that uses
the Liberty view has no such pin inside the model, so the read-back drops
the reference pins at its top and the budgets count from the clock edge.

``make views-readback`` checks the files at SS in both modes. One session
times the finished layout on its own extraction under the committed
constraints. A second times the netlist with the SS SPEF under the views'
file, without the sign-off procedures. It refuses a file with a ``source``
line or the procedure's name, and fails if the procedure is defined after
reading. The setup and hold slacks of every timed port (inputs and outputs
of both clocks, and the reset pins' bound) must then agree within 0.01 ps.
Both sides time the same cells on the same extraction from the same pins,
so only the rounding of the figures to 0.001 ps is left.

We wrote the constraints from the layouts of run r15 and read them back
with the views of that run.

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Port slacks compared
     - Largest difference
   * - Base
     - func
     - 2,764
     - 0.001 ps
   * - Base
     - shift
     - 2,764
     - 0.001 ps
   * - Strip
     - func
     - 2,764
     - 0.001 ps
   * - Strip
     - shift
     - 2,764
     - 0.002 ps

The FF files of both revisions agreed within 0.001 ps when read back the
same way by hand. The TT files were not read back. With the ``clk``
reference of the base's func file moved to ``u_slc_in.data[0]``, 2,602 port
slacks differed, by up to 19.68 ps, and the target failed.

What the figures rest on
------------------------

The SRAMs have a typical view only. Every timing figure with an SRAM in its
path therefore rests on that view, which the block's constraints derate by
10% in place of 5% at every corner, for delays and for setup and hold alike
(Gallegos-MLD specification, section Clock tree). These figures are
estimates. The power and the static drop rest on the same views, with
the specification's macro powers (3 mW for each 256x128 SRAM and 0.8 mW for
each 32x46 SRAM) added to each instance, and they are estimates too.

In run r15 the sign-off command passed both revisions whole, with setup
slack at SS of +76.2 ps (base) and +16.0 ps (strip) and hold slack at FF of
+7.3 ps and +10.8 ps, in both modes. The project's own checks passed on both
revisions in the same run. These were the scan flush through every chain,
the four-state reset check, the targets check with every target met, the
clock-tree check and, for the strip, the pin comparison. The views' own
parasitics read 5.4 ps (base) and 2.2 ps (strip) less setup slack at SS
(+70.78 ps and +13.83 ps, read back). Under the views' constraints the
strip's netlist reads +11.67 ps, since its worst path starts at a port and
the read-back of run r15 found the reference pin before it had read the
parasitics.
