Run r20: first layouts of the 1.25 GHz grade
============================================

The grade takes release 1.1's sources (the 1.0 RTL with the saturation
patch) and synthesizes them whole at 800 ps with the grade's constraints.
Both revisions are then laid out with the flow of release 1.0, in release
1.1's outline and on release 1.1's pins, with no change of RTL, floorplan or
flow settings. The runs were made in the working tree that became commit
dd346b0 (``make RELEASE=1.2 layout``, then ``VARIANT=strip``), on 8
threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * -
     - 888 ps (release 1.0)
     - 800 ps (grade)
   * - Standard cells
     - 46,112
     - 46,801
   * - Cell area at SS
     - 6,864.4 um2
     - 6,946.8 um2
   * - RVT, LVT, SLVT cells
     - 36,422, 6,417, 3,273
     - 32,344, 10,560, 3,897
   * - SLVT share
     - 7.1%
     - 8.3%
   * - Estimate after layout
     - met
     - met, 20 ps to spare

Synthesis meets the shorter period mostly by moving cells from RVT to LVT
on the arithmetic. Its latest path is a lane byte product
(``weights[0]`` to ``byte_product[0][2][17]``). After scan insertion the
cells take 7,739 um2, 50.4% of the base's rows and 55.5% of the strip's.

Placed timing
-------------

The placed layouts are timed with placement parasitics and ideal clocks
(``scripts/path_groups.tcl`` on ``place.odb``). Every endpoint with less than
30 ps of slack, grouped by register:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Strip
   * - Worst slack
     - +14.0 ps
     - +0.5 ps
   * - Position recursion (``u_geometry.position``)
     - +16.9 ps, 3 endpoints
     - +26.2 ps, 1
   * - Detector squares and cross terms (``outer``, ``cross_*``)
     - +14.0 ps, 8
     - +13.1 ps, 15
   * - Detector output sum (``outer_sum``)
     - over 30 ps
     - +27.8 ps, 1
   * - Lane byte products
     - +22.3 ps, 13
     - +22.3 ps, 7
   * - Pass-through output stage (``u_passthru.out_data``)
     - over 30 ps
     - +0.5 ps, 1
   * - ``u_geometry.accel``, the ``lp_*`` record registers
     - over 30 ps
     - over 30 ps
   * - SRAM inputs, worst
     - +133.7 ps
     - +276.3 ps
   * - SRAM reads, worst
     - +213.3 ps
     - +213.3 ps

The plan's starting figures came from release 1.1's sign-off moved to
800 ps: 13 failing endpoints in the base (worst -12 ps) and 233 in the
strip (worst -70 ps), with the position recursion at -51 ps in the strip.
Those layouts were sized for 888 ps. A netlist synthesized and repaired at
800 ps has none of those misses at placement, and the position recursion
keeps a one-cycle loop with 16.9 and 26.2 ps to spare, so the grade needs no
change of its arithmetic or its placement.

Through the flow
----------------

The flow's own figures at each stage, at SS and FF (setup, hold), from its
extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Strip
   * - Clock tree
     - +2.9 / +26.1 ps SS, +10.0 ps hold FF
     - -0.6 (TNS -4.8) / +22.3 ps SS, +10.0 ps hold FF
   * - Routing
     - +8.5 / +25.6 ps SS, +9.2 ps hold FF
     - +20.8 / +24.0 ps SS, +10.2 ps hold FF
   * - Last ECO round
     - +11.4 / +25.2 ps SS, +10.6 ps hold FF
     - +20.5 / +27.5 ps SS, +10.2 ps hold FF

Both routed without a marker from the router's checker. The base took
2.5 minutes from synthesis to GDS. The strip's small miss after the tree
was repaired at routing.

Found on the way
----------------

* The floorplan check at first failed chain 7 after 1,272 flops: placement
  repair had swapped the lockup latch ``scan_lockup_7`` to its LVT twin, and
  the chain tracers of the floorplan check and the scan flush matched the
  RVT cell by name. Both now accept any flavour of the latch, and the check
  passes with eight chains of 1,357 to 1,358 flops.
* The pins of both revisions equal release 1.1's files row for row, and
  their dies equal release 1.1's (``make pins-release``). The outline
  comparison was seen to fail on a copy of the base DEF with a die 216 nm
  lower.
