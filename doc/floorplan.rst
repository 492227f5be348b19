Gallegos-MLD floorplan notes
============================

The block is one row of eleven 256x128 macros along the south edge of the
core, with the logic band above it running west to east in data-flow order.
The two kernel macros stand in the band above the line buffers. Every size in
these notes comes from the scan-inserted netlist, and the flow works it out
again from the netlist at each base floorplan. The figures below are those of
the netlist of commit 8b10ce4 and of its base and strip layouts. The settings
that the derivation uses are in the flow's settings file, by stage. Figures
that involve the SRAMs rest on their typical-only views and are estimates.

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
     - 46,105
   * - flops
     - 10,859
   * - cell area with scan flops
     - 7,656 um2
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
at 50%, so it needs 15,313 um2, and the core is that plus the 16,748 um2 that
macros and halos block, 32,061 um2. With ``A`` the core area and ``a`` = 1.6
the core height ``h`` solves ``(a (h + 2m) - 2m) h = A``, which gives
141.35 um. We round ``h`` to whole rows (0.27 um), which gives 524 rows or
141.48 um, and the width to whole sites (0.054 um), which gives 227.016 um.
The sizing then leaves 15,370 um2 of core less macros and halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Strip
   * - die
     - 228.096 x 142.560 um
     - 228.096 x 136.350 um
   * - core
     - 227.016 x 141.480 um
     - 227.016 x 135.270 um
   * - rows (core less macros and halos)
     - 15,344 um2
     - 13,934 um2
   * - utilization of the scan-inserted netlist
     - 49.9%
     - 54.9%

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
     - 7.364 um
   * - 1
     - L2 and L3
     - MY, R0
     - 7.384 um
   * - 2
     - S0 and S1
     - MY, R0
     - 6.520 um
   * - 3
     - L4 and L5
     - MY, R0
     - 7.384 um
   * - 4
     - L6 and B0
     - MY, R0
     - 6.520 um
   * - east column
     - B1 and the east edge
     - MY
     - 7.924 um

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
     - 51.1 um2 (51.2 for L0)
     - 50.3 um2
   * - S0
     - 138
     - 53.7 um2
     - 50.3 um2
   * - S1
     - 138
     - 1.4 um2
     - 50.3 um2
   * - B0, B1
     - 138
     - 1.8 and 1.1 um2
     - 50.3 um2

A channel is two halos plus the contents of both macros over the macro
height at the channel density. The east column is one halo plus B1's
contents and the second pass-through stage (209.5 um2) at 60%.

At the planned channel density of 65% the row needs 217.20 um and the core
is 227.02 um wide, so the row fits with 9.81 um to spare. DR7 in the design
review asks that the row's fit be confirmed at synthesis, and for this netlist
it is. The flow keeps 65% and shares the spare among the six gaps, 1.62 um
(whole sites) to each channel and the rest to the east column. A netlist that
does not fit at 65% would have its channels sized at 75%, and one that does
not fit at 75% stops the floorplan with the shortfall in um.

Each channel has a partial placement blockage at 40% over its top 8.1 um, so
that the band does not spill into the channel's mouth.

Logic band
----------

The band is the 57 um (51 um in the strip) above the row. The first
pass-through stage is held to a region 20 um wide at the west end of the
band, beside its pins, and the second to the east column. Without these
regions the placer leaves the 514 flops of each pass-through stage spread
along the whole way between the edges, since either place gives the same wire
length. The kernel macros stand back to back above the joint of B0 and B1,
lane 0 (R0) facing west and lane 1 (MY) facing east, with their south edge on
the row's halo.

.. list-table::
   :header-rows: 1

   * - Region
     - Base at floorplan
     - Base placed
     - Strip placed
   * - core (rows)
     - 49.9%
     - 53.1%
     - 58.7%
   * - band
     -
     - 54.8%
     - 60.8%
   * - row
     -
     - 45.0%
     - 49.6%

Placed figures include the buffers of placement and repair. The floorplan
check fails a region above 72%.

Strip revision
--------------

The strip's area is one eleventh of the base's core less macros and halos,
15,370 um2 by the sizing, so its depth is 15,370 / 11 / 228.096 = 6.13 um,
rounded up to 23 rows, 6.21 um. The die loses its top 6.21 um, the origin
stays, and macros keep their places. The scan-inserted netlist then fills
54.9% of the rows.

The strip is a re-fit of the finished base. It starts from the base's final
netlist with every buffer removed, which keeps the logic that the base's
repairs built, and its own repairs may only size cells and add buffers. The
sign-off configuration of the strip checks that against the base's final
layout (``frozen``, logic and pin order).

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

West, east and south pins lie below ``H - d - 2`` um = 134.35 um, so the
strip keeps them where they are. The west edge spreads its 645 pins evenly
from the core's bottom to that limit, 0.207 um apart. The pass-through bits
sit at the same heights on both edges, bit 0 lowest, so that each crosses
the die on one M6 track. The east edge puts its 68 stream pins above them,
0.403 um apart. Beside the macro row (below 85.58 um) only M6 is clear of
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

The M5 and M8/M9 pitches were chosen from an estimate of the static drop on
the placed base of an earlier netlist of 41,936 cells (6,994 um2), with a
default activity of 0.2 at the inputs (111 mW, of which the SRAM views gave
41 mW). The drop was estimated at 1.35% on VDD and 1.63% on VSS, against the
limit of 2%. At 5.4 um for M5 and 21.6 um for M8 and M9 it was 4.1% and 4.7%.
These figures are estimates. The activity is not the workload's, and the SRAM
power is that of typical-only views. The drop was not measured for this
netlist, which has about a tenth more cell area.

The 1.25 GHz grade keeps this grid but for M8, whose straps are 0.8 um wide
at a 5.4 um pitch with the same 2.06 um offset, so that an M8 pair (2.1 um,
the straps 0.5 um apart) still lies between the M6 pairs and every M5 strap
gets twice the stacks. On release 1.1's grid the grade dropped 2.13% on VDD
at the lane 0 kernel SRAM, and 1.59% on this one (run record Run r21: the
grade's first sign-off, and its grid).

Taps are TAPCELL_ASAP7_75t_R every 25 um, with end caps of the same cell at
every row end, including the short rows of the channels.

Scan
----

Right after the floorplan every plain flop becomes its scan twin under the
same name, with SE on ``scan_en``. SDFH has QN only, like DFFHQN, so nothing
else changes. After a first, wire-length driven global placement the flops
are stitched by location into eight chains of 1,357 or 1,358 flops. Each
chain takes a stripe of the die, climbs the west half of it and comes down
the east half, crossing rows of 5.4 um in turn. The last chain takes the
stripe nearest the ``pclk`` flops, and the ``pclk`` flops follow it, nearest
first, behind a DLLx1 lockup latch on ``clk``. No chain ends on the first
stage of a synchronizer. The netlist written right after stitching is the
scan-inserted netlist, from which the base is placed. Repair then builds
the buffer tree on ``scan_en``.

Placement
---------

Placement is timing driven with a target density of 0.68, followed by
repair of slew, capacitance and fanout and by legalization. Signals are
routed on M2 to M7 and clocks on M4 to M7. Timing at this stage uses the
functional constraints at SS with the scan flops, clock gates, 5% OCV and
the uncertainties in, and ideal clocks.

Spare pool (release 1.3)
------------------------

The pool's budget follows from the strip. Before spares its scan-inserted
netlist fills 7,739 um2 of the strip's 13,934 um2 of rows, 55.54%, and the
strip may stand at 56.0% at most, so pool and revision field together may
take 64 um2. We keep 60 um2 of that and leave the rest to rounding and to a
later netlist.

A cluster holds the largest change whole, one register bit with its read
path, so it has one scan flop and ten gates, and a tie of each value. Its
area is the sum of its cells at a row height of 0.27 um:

.. list-table::
   :header-rows: 1

   * - Cells
     - Width (um)
     - Area (um2)
   * - ``SDFHx1``
     - 1.350
     - 0.365
   * - ``AOI22x1``, ``OAI22x1``
     - 2 x 0.540
     - 0.292
   * - 2 ``INVx1``
     - 2 x 0.162
     - 0.087
   * - 2 ``NAND2x1``, 2 ``NOR2x1``
     - 4 x 0.324
     - 0.350
   * - ``XOR2x1``
     - 0.648
     - 0.175
   * - ``AO22x1``
     - 0.486
     - 0.131
   * - ``BUFx2``
     - 0.270
     - 0.073
   * - ``TIEHIx1``, ``TIELOx1``
     - 2 x 0.162
     - 0.087
   * - Cluster
     - 5.778
     - 1.560

The flop is about a quarter of a cluster's area, so a second flop in each
cluster would have cost 11 um2. The ``pclk`` pair (two ``SDFHx1``, a
``TIEHIx1`` and a ``TIELOx1``) takes 0.817 um2 and the revision field's 16
tie cells 0.700 um2. With ``n`` clusters the pool and field take
``1.560 n + 1.517`` um2, so the budget allows 37 clusters.

The band's clusters stand on a grid of ``r`` rows and ``c`` columns, each at
the middle of its cell of the band. A point of the band then lies at most
``W / 2c + H / 2r`` from the nearest grid point (Manhattan), where ``W`` =
227.0 um is the band's width and ``H`` its height. A change must reach the
cluster's far cells too, so the reach is measured to the far corner of the
cluster's box, about 3.1 by 0.54 um, which adds up to 1.8 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - Clusters
     - Worst reach to the grid point, base (H = 56.4 um)
     - Strip (H = 50.2 um)
   * - 2 x 12
     - 24
     - 23.6 um
     - 22.0 um
   * - 2 x 14
     - 28
     - 22.2 um
     - 20.7 um
   * - 3 x 9
     - 27
     - 22.0 um
     - 21.0 um

We take 3 x 9 in both revisions. With the box it keeps about 1 um in hand
in the base, and every point has a second cluster within 41 um. 2 x 12
would reach 25.4 um to a far corner. Each revision draws the grid over its
own band, from the row's top plus a halo (85.58 um) to the core's top
(142.02 um in the base, 135.81 um in the strip), so the strip's grid rows
stand at 93.9, 110.7 and 127.4 um against 95.0, 113.8 and 132.6 um in the
base. The five channels and the east column take one cluster each at their
middle, at half the row's height (42.3 um). That makes 33 clusters:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - 33 clusters
     - 462
     - 51.48
   * - ``pclk`` pair
     - 4
     - 0.82
   * - Revision field
     - 16
     - 0.70
   * - Total
     - 482
     - 53.00

The pool brings the strip's scan-inserted netlist to 7,792 um2, 55.92% of
its rows, and the base's to 50.78%. That holds only with release 1.3
synthesized like release 1.2: built alone, its netlist came out 126 um2
larger, which would put the strip at 56.8%. Synthesis stops when it builds
any operator unlike release 1.2, and the floorplan check fails a strip
above 56%.

A cluster is laid in two rows of 3.1 and 2.7 um, so that it fits a
channel (4.5 to 5.4 um of rows between halos). Each row goes where the free run nearest to
the grid point lies, clear of taps, end caps and other fixed cells. The
revision field's pairs go beside the gates that their bits feed, and the
``pclk`` pair at the middle of the bridge's flops. The floorplan check
counts each cluster's mix, the pool's area and the ``pclk`` flops, finds a
whole cluster in each channel, and measures the reach of every band
register in both revisions.

Scan-enable tree (release 1.3)
------------------------------

The tester drives ``scan_en`` from the clocks' source edges. A scan-enable
pin therefore needs the enable to change after its own clock edge arrives,
plus hold and uncertainty, and at FF the clock tree's insertion is 82 to
172 ps in the base. The tree is built in even levels from 10,911 loads:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads each
     - Base buffers
   * - 1 (leaves)
     - ``BUFx4``
     - at most 24, within 30 um
     - 553
   * - 2
     - ``BUFx8``
     - 8
     - 105
   * - 3
     - ``BUFx12f``
     - 4
     - 32
   * - 4 to 6
     - ``BUFx16f``
     - 4
     - 11
   * - driver at the pin
     - ``BUFx16f``
     - 1
     - 1

Timed from a launch at 0 ps at the pin, the tree alone left the worst
hold at FF at 24.9 ps on the placement's estimate in the base (11.3 ps in
the strip), under the 25 ps that the delay stage aims at. One ``HB4xp67``
between the driver and the pin brought it to 68.1 ps (55.3 ps). On the
routed base the tree's latency at FF is 208 to 263 ps and the worst hold
39.3 ps. Slew at SS is held to 150 ps on every pin that the tree drives.
The tree costs 87 um2, against 53 um2 for release 1.2's repaired tree in
the base.

Metal-only change (release 1.3.1)
---------------------------------

Release 1.3.1 takes one cluster of the pool in each revision for
``CTRL.MASK_SATURATION`` and moves revision bits 0 and 1 to their other tie.
No cell is placed, sized, added or removed, so the floorplan, the rows, the
fill and the clock tree are release 1.3's.

The cone
~~~~~~~~

``make cone-proof RELEASE=1.3.1`` traces the cone on the start's netlist
(``scripts/metal_cone.py``). Its nets are the same in both revisions, since
the strip keeps the base's logic, except for the reset, which comes from a
buffer of the reset tree that the re-fit rebuilt:

.. list-table::
   :header-rows: 1

   * - Signal
     - Base
     - Strip
     - Traced from
   * - write select, inverted
     - ``_041198_``
     - ``_041198_``
     - ``u_regs.run``
   * - ``CTRL`` decode
     - ``_013989_``
     - ``_013989_``
     - ``u_regs.run``
   * - read access
     - ``_013817_``
     - ``_013817_``
     - ``u_regs.ack_rdata[1]``
   * - reset
     - ``net5053``
     - ``net7402``
     - ``u_regs.errors[4]``
   * - read word bit 1, inverted
     - ``_014029_``
     - ``_014014_``
     - ``u_regs.ack_rdata[1]``
   * - saturation event, inverted
     - ``net2062``
     - ``net2062``
     - ``u_regs.errors[4]``
   * - request data bit 1, inverted
     - ``_000261_``
     - ``_000261_``
     - ``u_apb.req_wdata[1]``'s output

Several nets carry the reset with the right polarity, and the edits take
the one whose driver stands nearest the cluster (21.8 um in the base, 3.3 um
in the strip). Read word bit 1 enters ``ack_rdata[1]`` through an ``AND5``
of five terms, and the change can be made at its output or at any of its
inputs. It is made where the start has the most setup slack at SS
(``slack.log``: 198.6 ps in the base, 231.1 ps in the strip, against 146.7
ps and 162.1 ps at the output), since the cluster's gate and the detour to
the cluster come in series with it.

Choice of the cluster
~~~~~~~~~~~~~~~~~~~~~

``scripts/metal_binding.tcl`` ranks the whole clusters that hold the cone's
mix by their distance to the change, the sum of the distances from the
cluster's centre to ``u_regs.run`` and to ``u_regs.errors[4]``, and takes the
first whose use leaves every band register within 25 um of a whole cluster
and 50 um of a second. Reach is measured to the far corner of a cluster's
box, as the floorplan check does.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cluster
     - Distance
     - Reach, whole pool
     - Reach after the change
     - Nearer clusters refused
   * - Base
     - ``b1_03``
     - 36.1 um
     - 23.7 um, second 38.9 um
     - 23.9 um, second 38.9 um
     - none
   * - Strip
     - ``b1_02``
     - 33.6 um
     - 22.6 um, second 37.0 um
     - 22.8 um, second 37.0 um
     - none

The band's middle row is chosen in both revisions. Taking a cluster of the
bottom row (``b0_02``, ``b0_03``) leaves 60 to 100 band registers up to
32.5 um from a whole cluster, since the row below the band has no cluster.
The binding file names the cluster and the cell of each role, and the
floorplan check reads it: the bound cells may drive nets and leave their
tie, the other spares must not, and the reach is measured over the 32
clusters that stay whole.

Routing with the other nets held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 21 nets whose pins change (7 new, 14 existing) lose their wires, and a
scratch design is written in which every other net is a special net whose
shapes are its wires. Special nets carry no non-default rule, so blockages
grown by the difference between the clock rule's spacing and the layer's
keep the clock trunks' spacing on M4 to M7. The router routes the 18 nets
that have more than one pin, and only their wires are spliced back. The
splice fails if any other net's metal differs, or if a new wire comes
closer to a clock wire than the clock rule allows.

Clock gates and the tree (release 1.4)
--------------------------------------

Release 1.4 lays release 1.3.1's function out afresh in release 1.3's
outlines, on its pins and with its spare pool, revision field and planned
``scan_en`` tree. What differs is the clock tree: each of the 13 macros is
clocked through a gate of its own, and seven register groups sit behind new
gates (specification, section Power while streaming).

Macro gates
~~~~~~~~~~~

The tree builder would give the macros a tree of their own, clocked well
ahead of the registers, so the clock-tree step takes each macro's clock
off the net before the tree is built and hangs it on the register tree
afterwards. With the gate in the wrapper, the gate goes with its macro:

- Before the tree, each macro gate stands at its macro's clock pin, and its
  clock input leaves the net. The ``scan_en`` tree is planned with the gate
  there.
- After the tree, the gate is placed beside the leaf buffer nearest the
  macro's clock pin that clocks flops. A buffer high in the tree that feeds
  only clock gates does not count as a leaf: in the strip's first tree one
  such buffer put the lane 0 kernel 52 ps ahead of the registers.
- The BUFx8 macro buffer stands beside the gate and drives the wire to the
  macro pin. The gate alone gives that pin about 360 ps of slew at SS.
- Gate and buffer are two cells where a register has one leaf buffer, so
  the gate is fed from the net that drives the leaf, one level up, where
  the registers also have two cells below them.
- The gate's test enable then moves to the nearest leaf buffer of the
  ``scan_en`` tree, since the tree was planned with the gate at the macro's
  pin, up to 15 um away.

Fed from one level up, a gated macro starts ahead of its leaf's registers.
The balance on the routed tree swaps the flavour of tree cells, gates and
macro buffers included, towards the middle of the registers' range, and so
slows the macro branches to meet them. In release 1.4 it ends with a step
on the two extreme pins, which moves a cell above the earliest pin slower,
or one above the latest faster, while that narrows the range at SS and
keeps FF within the bound. In run r29 the new register gates put the
earliest pin of the strip behind the ``out_cfg`` gate, which the rounds
working from the window did not reach.

Scan-enable leaves
~~~~~~~~~~~~~~~~~~

The ``scan_en`` tree is planned as in release 1.3, before the clock tree.
Repair's hold buffers then fill the channels between the line banks, where
the banks' write words sit, and legalizing pushes flops and tree leaves
apart there. In release 1.4's first strip two leaves ended 39 um from the
middle of their loads, one of them in the next channel, and seven leaves
gave their flops 131 to 190 ps of slew once routed, against the tree's
bound of 150 ps. The placed estimate at the end of the clock-tree step
picks out the same seven leaves (126 to 212 ps, every other leaf 122 ps or
less), and the routed figures came within about 10% of it. In release 1.4
each leaf whose loads read more than 120 ps there steps up through BUFx8,
BUFx12f and BUFx16f until they don't. In run r31 that took one leaf of
the base and five of the strip, each as a BUFx8, and the routed trees read
128.2 ps (base) and 124.7 ps (strip) at worst. A faster leaf brings
``scan_en`` to its flops sooner, so hold from the pin is timed again after
the step, and the delay stage at the root would grow if it fell below its
target. It did not, and the routed trees hold 46.2 ps (base) and 54.4 ps
(strip) at FF.

Enable budgets
~~~~~~~~~~~~~~

A gate's setup is taken at its own clock pin, which the tree reaches the
gate's and the macro buffer's delay ahead of the macro's, and an ICG's
setup is about 20 ps larger than the macro's. Most enables come from
request registers and keep 80 ps or more. The line buffers' read enable is
combinational (an add, a compare and a mux ahead of it), and is the
tightest. Each gate enable's slack at SS is written after the tree, before
routing, to ``cts_func_macro_gates.rpt``. In run r31 the tightest were the
line buffers', 85.7 and 44.3 ps in the base and 67.2 and 42.6 ps in the
strip, and every other enable kept 118 ps or more. The gated macros' clock
pins read 36.6 to 48.9 ps of slew at SS there.
