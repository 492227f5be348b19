Run r23: release 1.3's first layouts, the spare pool and the scan_en tree
=========================================================================

Release 1.3 takes release 1.2's sources with the revision field on top
(``spare/revision_rtl.patch``) and lays both revisions out in release 1.2's
outline and on its pins, with the spare pool and a planned ``scan_en`` tree.
The runs below were made in the working tree that became commits 6e13939 to
4e727bd (``make eco RELEASE=1.3``, then ``VARIANT=strip``), on 8 threads,
and then again after the review of those layouts (commit 3300241, section
After review). Each layout run took 4.5 to 5 minutes.

Synthesis
---------

The revision field changes eight bits of one read word. Synthesized on its
own, release 1.3 still came out quite unlike release 1.2. Built like release
1.2, from the choices that release 1.2's synthesis writes, it matches it in
area:

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2
     - 1.3, built alone
     - 1.3, built like 1.2
   * - Cells
     - 46,814
     - 48,610
     - 47,004
   * - Standard-cell area at SS
     - 6,946.8 um2
     - 7,072.5 um2
     - 6,947.9 um2
   * - SLVT share
     - 8.3%
     - 11.2%
     - 11.4%
   * - Estimate after layout
     - 20 ps to spare
     - 0 ps to spare
     - 2 ps to spare

The 126 um2 of the first netlist would have been 0.9 points of the strip's
utilization, more than twice the pool. Writing the choices file leaves
release 1.2's netlist as it was (the same ``synth.v``, md5 fda4451b...). The
revision field's 16 tie cells come through, and each used tie drives one
inverter of the read logic. ``make eq RELEASE=1.3`` proves the netlist equal
to release 1.3's RTL and ``make eq-revision RELEASE=1.3`` equal to release
1.2's RTL, both for the netlist built alone and for the one built like
release 1.2.

Pool
----

.. code-block:: text

   SPARES 30 clusters and the pclk pair, 424 cells, 47.62 um2 (revision field 0.70 um2, together 48.32 of 60.0 um2)
   PASS utilization of the scan-inserted netlist 55.9% (47408 cells, 7787 um2 in 13934 um2 of rows)
   PASS spares in reach of all 8381 band registers: nearest cluster within 21.9 um, second within 40.1 um

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - Scan-inserted netlist over the rows
     - 50.75%
     - 55.89%
   * - Placed worst setup at SS (flow)
     - +14.8 ps first, +13.5 ps with the last flow
     - +15.2 ps
   * - Band registers, nearest cluster
     - at most 23.6 um
     - at most 21.9 um
   * - Second cluster
     - at most 41.2 um
     - at most 40.1 um (38.4 um on the routed strip)
   * - Revision ties from the logic they feed
     - at most 7.2 um
     - at most 0.8 um
   * - Spare flops on the chains
     - 32 (2 to 5 a chain), chain 7's two ``pclk`` spares behind its latch
     - the same netlist

The first strip placement (in a scratch build) failed the reach check: 13
registers in the band's south-east corner, beside the kernel SRAMs, had
their nearest cluster 27.7 to 29.5 um away. Cluster ``b0_11`` had been laid
in two rows 27 um apart, since the placer of the pool took the nearest row
first and only then looked for room in it. It now takes the free run with
the least distance from the grid point over all rows, and the strip keeps
21.9 um.

The re-fit kept every spare: all 30 spare ``BUFx2`` survived the removal of
9,284 buffers, and the strip holds the same 424 spare cells on its own grid.

scan_en tree
------------

``make scan-enable-tree`` (``scripts/scan_enable_tree.tcl``) walks the
enable's buffers and inverters from the port, times the paths from
``scan_en`` for hold with the flow's functional constraints (enable free),
on the routed layout's extraction, and reads the slew at every pin that the
tree drives.

.. list-table::
   :header-rows: 1

   * - Layout
     - Levels, cells
     - Latency at FF
     - Clock insertion at FF
     - Hold at FF
     - Worst slew at SS
   * - Release 1.2 base
     - 20, 678
     - 205 to 825 ps
     - 74 to 172 ps
     - +28.6 ps
     - 189.8 ps
   * - Release 1.2 strip
     - 31, 575
     - 214 to 1,139 ps
     - 87 to 180 ps
     - +23.7 ps
     - 246.0 ps
   * - 1.3 base, tree from repair
     - 20, 604
     - 227 to 818 ps
     - 108 to 199 ps
     - +26.4 ps
     - 192.4 ps
   * - 1.3 base, planned
     - 7, 700
     - 329 to 393 ps
     - 88 to 181 ps
     - +139.6 ps
     - 134.0 ps
   * - 1.3 strip, planned
     - 7, 696
     - 311 to 377 ps
     - 80 to 171 ps
     - +136.2 ps
     - 134.0 ps

Four attempts led to the planned tree:

* A delay stage of ``HB4xp67`` at the root, on the tree that placement's
  repair builds. Before the stage the worst hold from ``scan_en`` at FF was
  -18.5 ps, one cell brought it to +57.6 ps, and repair then reshaped the
  tree anyway (516 cells at placement, 605 after the tree stage).
* An even tree built at placement under ``dont_touch``. Leaves in the east
  column were legalized into channel 4, 35 um from their flops, since the
  pass-through region keeps other cells out, and slewed 177 ps. Leaves now
  join their loads' region.
* The same tree was stretched to 70 um at leaves that held a clock gate's
  test enable, because the tree stage moves each clock gate to the middle of
  its flops. The tree is now built in the tree stage, after that move. The
  upper levels (a ``BUFx12f`` to eight loads over a quarter of the die)
  slewed 237 to 285 ps, so they now take four loads each, a leaf holds at
  most 24 pins within 30 um, and a ``BUFx16f`` at the pin drives the top.
* In the strip, repair resized the tree's buffers down to ``BUFx3`` and
  ``BUFx2`` (dont_touch was on the nets only). The buffers carry dont_touch
  too now, and the strip's tree keeps its cells.

With even levels the shortest branch arrives 140 ps after the hold check
needs it at FF, so the delay stage sized from the clock tree has no cell in
either revision. Hold repair adds nothing on the tree: the cell count after
the last repair equals the tree's own.

Flow timing
-----------

On the flow's extraction after the last repair, at SS:

.. list-table::
   :header-rows: 1

   * -
     - Setup
     - Hold at FF
   * - Base
     - +18.1 ps
     - +11.2 ps
   * - Strip
     - +41.9 ps
     - +10.7 ps

After review
------------

A review of these layouts by someone with no part in them found the
following, and the flow and checks changed (commit 3300241):

* The enable's paths had been timed from the mean clock arrival, which the
  port budgets count from, while the tester drives ``scan_en`` from the
  clocks' source edges. Timed from a launch at 0 ps at the pin, the base of
  the first iteration held -5.8 ps at FF, and release 1.2's layouts -110.4
  ps (base) and -123.7 ps (strip), where the shortest branch reaches a pin
  66 ps after the launch. The flow had not timed the 87 ``pclk`` loads at
  all, since its functional constraints give the enable to ``clk`` only. The tree stage and ``make scan-enable-tree``
  now time the enable from the pin on ``clk`` and ``pclk``, the check fails
  unless all 10,911 loads are timed, and a second session times setup in
  scan shift. The delay stage sized itself to one ``HB4xp67`` in each
  revision.
* The reach had been measured to a cluster's middle. It is now measured to
  the far corner of the cluster's box, which the 2 x 12 grid would miss by
  up to 0.4 um, so the band takes a 3 x 9 grid (33 clusters in all).
* Equivalence treated each used revision tie as a constant, so a metal
  change of the field was not proved. ``make revision-swap`` now moves all
  eight bits (0xFE) and bit 1 alone (0x03) in a copy of the finished
  netlist, and proves each copy equal to the RTL with the changed revision.
  The proof needs hints from a synthesis of the changed RTL: with the
  unchanged RTL's hints the proof gave no answer. With bit 1 moved ahead of
  the check it reports the netlist not equivalent.
* Synthesis now stops unless it builds every operator like release 1.2, and
  the floorplan check's densities leave fill and decap out, so they hold on
  a finished layout too.

.. list-table::
   :header-rows: 1

   * - After review
     - Base
     - Strip
   * - Pool with the revision field
     - 482 cells, 53.00 um2
     - the same
   * - Scan-inserted netlist over the rows
     - 50.78%
     - 55.92%
   * - Placed worst setup at SS (flow)
     - +13.1 ps
     - +19.8 ps
   * - Band registers to a cluster's far corner
     - at most 23.7 um, second 41.0 um
     - at most 22.6 um, second 38.6 um
   * - scan_en before the delay stage, worst hold at FF (estimate)
     - +24.9 ps
     - +11.3 ps
   * - After one ``HB4xp67``
     - +68.1 ps
     - +55.3 ps
   * - Routed tree: levels, cells, area
     - 8, 703, 87.2 um2
     - 8, 729, 90.8 um2
   * - Latency at FF from the pin, clock insertion at FF
     - 208 to 263 ps, 82 to 172 ps
     - 208 to 261 ps, 90 to 177 ps
   * - Hold from scan_en at FF, slew at SS
     - +39.3 ps, 138.9 ps
     - +33.9 ps, 138.8 ps
   * - Setup from scan_en in shift at SS
     - +5,461 ps
     - +5,497 ps
   * - Band density after routing (ceiling 72%)
     - 59.0%
     - 65.6%
   * - Flow setup at SS, hold at FF, after the last repair
     - +25.5 ps, +10.8 ps
     - +10.0 ps, +10.4 ps

The tree costs 87 to 91 um2, against 53.4 and 65.3 um2 for release 1.2's
repaired trees. Release 1.2 stays as released, and its scan_en hold from
the pin is listed as open in the README.

What was not run here: sign-off of these layouts (run r25 gives it).
