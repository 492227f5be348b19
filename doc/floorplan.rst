Gallegos-MLD floorplan notes
============================

The block is one row of eleven 256x128 macros along the south edge of the
core, with the logic band above it running west to east in data-flow order.
The two kernel macros stand in the band above the line buffers. Every size in
these notes comes from the scan-inserted netlist, and the flow works it out
again from the netlist at each base floorplan, so the figures below are those
of the current synthesis. The settings that the derivation uses are in the
flow's settings file, by stage. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

Netlist
-------

We size from the standard-cell area of the scan-inserted netlist, that is the
synthesized netlist with every flop counted as its scan twin (DFFHQNx1 as
SDFHx1, and so on) and the lockup latch added.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells of the scan-inserted netlist
     - 41,936
   * - flops
     - 9,628
   * - cell area with scan flops
     - 6,994 um2
   * - eleven fakeram_256x128 (16.72 x 84.00 um)
     - 15,449 um2
   * - two fakeram_32x46 (6.08 x 11.20 um)
     - 136 um2
   * - macro halos inside the core
     - 1,163 um2

A halo is 1 um on every side of a macro that does not abut another macro.
The row stands on the south core edge, so its south side has no halo, and
the halo area above is the union of the expanded macro outlines clipped to
the core.

Die
---

The die is 1.6 times as wide as high, with a core margin ``m`` of 0.54 um
(two rows) on every side. The core less macros and halos must hold the cells
at 50%, so it needs 13,988 um2, and the core is that plus the 16,748 um2 that
macros and halos block, 30,736 um2. With ``A`` the core area and ``a`` = 1.6
the core height ``h`` solves ``(a (h + 2m) - 2m) h = A``, which gives
138.45 um. We round ``h`` to whole rows (0.27 um) and the width to whole
sites (0.054 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Strip
   * - die
     - 223.344 x 139.590 um
     - 223.344 x 133.650 um
   * - core
     - 222.264 x 138.510 um
     - 222.264 x 132.570 um
   * - rows (core less macros and halos)
     - 14,011 um2
     - 12,691 um2
   * - utilization of the scan-inserted netlist
     - 49.9%
     - 55.1%

Macro row
---------

The row from west to east is L0 L1 L2 L3 S0 S1 L4 L5 L6 B0 B1, where L is a
line bank, S a sum bank and B a line buffer. The macros have all their
signal pins on their west edge on M4, so R0 faces west and MY faces east.
Each pair faces across a channel, and neighbouring pairs abut back to back.

.. list-table::
   :header-rows: 1

   * - Channel
     - Between
     - Orientations
     - Width
   * - 0
     - L0 and L1
     - MY, R0
     - 6.770 um
   * - 1
     - L2 and L3
     - MY, R0
     - 6.790 um
   * - 2
     - S0 and S1
     - MY, R0
     - 6.196 um
   * - 3
     - L4 and L5
     - MY, R0
     - 6.790 um
   * - 4
     - L6 and B0
     - MY, R0
     - 5.332 um
   * - east column
     - B1 and the east edge
     - MY
     - 6.466 um

L0 stands on the west core edge with its back to it. The sum banks share
channel 2, so the column-sum loop stays inside one channel. Every macro sits
at y = 0.576 um, the first multiple of the M4 pitch (0.048 um) inside the
core, so that its pins fall on M4 tracks.

Channel widths
~~~~~~~~~~~~~~

A channel holds what serves its two macros: the registers at their pins, the
gate in front of an input together with its registers, and the hold buffers.
The fakeram inputs need about 50 ps of hold at every corner, which we budget
as five BUFx2 on each input. The flow finds the registers by tracing each
macro's pins in the netlist.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Registers and gates
     - Hold buffers
   * - each line bank
     - 138
     - 93.4 um2
     - 50.3 um2
   * - S0
     - 138
     - 100.3 um2
     - 50.3 um2
   * - S1
     - 138
     - 48.1 um2
     - 50.3 um2
   * - B0, B1
     - 138
     - 1.8 and 1.1 um2
     - 50.3 um2

A channel is two halos plus the contents of both macros over the macro
height at the channel density. The east column is one halo plus B1's
contents and the second pass-through stage (209 um2) at 60%.

At the planned channel density of 65% the row needs 224.38 um and the core
is 222.26 um wide, so the row does not fit. This is the case of DR7 in the
design review, met at 6,994 um2 of cells. The flow then sizes the channels at
75%, where the row needs 221.02 um, and shares the 1.25 um left over among
the six gaps. A netlist that does not fit at 75% stops the floorplan with
the shortfall in um.

Each channel has a partial placement blockage at 40% over its top 8.1 um, so
that the band does not spill into the channel's mouth.

Logic band
----------

The band is the 54 um (48 um in the strip) above the row. The first
pass-through stage is held to a region 20 um wide at the west end of the
band, beside its pins, and the second to the east column. Without these
regions the placer leaves the 513 pass-through flops spread along the whole
way between the edges, since either place gives the same wire length. The
kernel macros stand back to back above the joint of B0 and B1, lane 0 (R0)
facing west and lane 1 (MY) facing east, with their south edge on the row's
halo.

.. list-table::
   :header-rows: 1

   * - Region
     - Base at floorplan
     - Base placed
     - Strip placed
   * - core (rows)
     - 49.9%
     - 53.0%
     - 58.5%
   * - band
     -
     - 53.9%
     - 60.7%
   * - row
     -
     - 48.0%
     - 48.5%

Placed figures include the buffers of placement and repair. The floorplan
check fails a region above 72%.

Strip revision
--------------

The strip's area is one eleventh of the base's core less macros and halos,
14,038 um2 by the sizing, so its depth is 14,038 / 11 / 223.344 = 5.71 um,
rounded up to 22 rows, 5.94 um. The die loses its top 5.94 um, the origin
stays, and macros keep their places. The scan-inserted netlist then fills
55.1% of the rows.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Layers
   * - west
     - 645
     - ``s_axis_*``, ``pt_in_*``
     - M4 and M6, beside the row M6 only
   * - east
     - 581
     - ``m_axis_*``, ``pt_out_*``
     - M4 and M6, beside the row M6 only
   * - north
     - 66
     - ``lp_*``
     - M5 and M7
   * - south
     - 102
     - APB, clocks, resets, scan
     - M5 and M7

West, east and south pins lie below ``H - d - 2`` um = 131.65 um, so the
strip keeps them where they are. The west edge spreads its 645 pins evenly
from the core's bottom to that limit, 0.203 um apart. The pass-through bits
sit at the same heights on both edges, bit 0 lowest, so that each crosses
the die on one M6 track. The east edge puts its 68 stream pins above them,
0.394 um apart. Beside the macro row (below 85.58 um) only M6 is clear of
the macros' M4 obstruction, and those pins climb to the band over the
macros on M5 and M7. Elsewhere the layers alternate.

The north pins are 0.48 um apart and centred on the die, above the geometry
unit. The south pins sit in channel mouths, 0.096 um apart with alternate
layers:

.. list-table::
   :header-rows: 1

   * - Mouth
     - Ports
   * - channel 0
     - ``scan_in[7:0]``
   * - channel 1
     - APB inputs, ``pclk``, ``presetn``
   * - channel 2
     - ``clk``, ``rst_n``, ``scan_en``
   * - channel 3
     - ``prdata``, ``pready``, ``pslverr``
   * - channel 4
     - ``scan_out[7:0]``

Every pin keeps clear of the supply straps of its own layer by three spacings,
so that its wire can leave along its track. The floorplan writes every pin
to a pin file (name, side, layer, centre and size), and the strip places its
pins from the base's file, with the north pins moved down by the strip's
depth.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Joins
   * - M1, M2
     - 0.018 um
     - rails on every row
     - M1 to M2, M2 to M5
   * - M5
     - 0.12 um
     - 2.7 um
     - M5 to M6, M5 to M8
   * - M6
     - 0.288 um
     - 5.4 um
     -
   * - M8
     - 1.6 um
     - 10.8 um
     - M8 to M9
   * - M9
     - 1.6 um
     - 10.8 um
     - block supply pins

M7 carries no straps and is left to signals, so M8 comes down to the M5
straps by stacked vias through M6 and M7. Each stack lands a pad on M6, so
every M8 pair must lie between the M6 pairs of the 5.4 um pitch. The M6
pairs leave a gap of 4.58 um, and an M8 pair takes 4.2 um (two 1.6 um straps
1.0 um apart, which the spacing rule asks for at that width and length), so
the M8 offset is 2.06 um. The stacks use a cut pitch of 0.078 um, and the
M8 to M9 vias 0.114 um, because the default arrays break the V6, V7 and V8
spacing rules. The macros' M4 rails join the M5 straps that cross them.

The M5 and M8/M9 pitches come from the static drop. With the placed base and
a default activity of 0.2 at the inputs (111 mW, of which the SRAM views give
41 mW), the drop was 1.35% on VDD and 1.63% on VSS, against the limit of 2%.
At 5.4 um for M5 and 21.6 um for M8 and M9 it was 4.1% and 4.7%. These are
estimates: the activity is not the workload's, and the SRAM power is that of
typical-only views.

Taps are TAPCELL_ASAP7_75t_R every 25 um, with end caps of the same cell at
every row end, including the short rows of the channels.

Scan
----

Right after the floorplan every plain flop becomes its scan twin under the
same name, with SE on ``scan_en``. SDFH has QN only, like DFFHQN, so nothing
else changes. After a first, wire-length driven global placement the flops
are stitched by location into eight chains of 1,203 or 1,204 flops. Each
chain takes a stripe of the die, climbs the west half of it and comes down
the east half, crossing rows of 5.4 um in turn. The last chain takes the
stripe nearest the ``pclk`` flops, and the ``pclk`` flops follow it, nearest
first, behind a DLLx1 lockup latch on ``clk``. No chain ends on the first
stage of a synchronizer. The netlist written right after stitching is the
scan-inserted netlist, from which both revisions are placed. Repair then
builds the buffer tree on ``scan_en``.

Placement
---------

Placement is timing driven with a target density of 0.68, followed by
repair of slew, capacitance and fanout and by legalization. Signals are
routed on M2 to M7 and clocks on M4 to M7. Timing at this stage uses the
functional constraints at SS with the scan flops, clock gates, 5% OCV and
the uncertainties in, and ideal clocks.
