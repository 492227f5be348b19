Run r13: the clk tree against its 30 ps bound
=============================================

Run r11 left the base's clk skew at 44.5 ps at SS by the targets check,
against the 30 ps bound that the specification derives (section Clock
tree). This run looked for the cause and tried five changes. The first four
changed how the tree is built, were laid out from the committed placement of
the base through the clock tree and routing, extracted, and measured with
the targets check and with the late arrival at every register clock pin.
None of them met the bound. The fifth, a balance of the routed tree by the
cells' threshold flavour, met it in both revisions and is now a stage of the
flow.

Cause
-----

The reading of 44.5 ps has two parts.

* With the derates off, the timer still reads each clock pin about 4%
  earlier in its early analysis than in its late one (245.5 against
  256.7 ps at the earliest flop). The cell library gives every input pin a
  capacitance range, 0.30 to 0.43 fF at a flop's clock pin, and the early
  analysis takes the low end. That is 11.2 ps of the reading at SS.
* The late arrivals themselves spread over 33.3 ps (256.7 to 290.1 ps), where
  the tree builder estimated 17.4 ps. The earliest pins are in the band's
  north rows, the latest behind the write gates of the line banks in the
  channels (279 to 290 ps) and in the register file's staging set.

Compared pin by pin with the estimate at the tree stage, the routed tree is
up to 12 ps faster at the north edge and up to 2 ps slower in the west
channels. The routed trunk nets lie 63% on M6 and M7 (12 ohm/um), against the
M5 value (19 ohm/um) that the estimate takes, while the leaf nets lie 78% on
M2 and M3 (36 to 46 ohm/um). The estimate from the extraction rules follows
the routed arrivals more closely (2.0 ps spread of the difference against
3.7 ps) and was tried first.

Attempts
--------

* A1: the root at the centroid of the register clock pins (111.7, 94.7 um,
  in the band just above the macro row) instead of the die's middle, and
  wire estimates from the extraction rules for the tree and the repair.
* A2: after the tree and the SRAM buffers, the tree evened out once more on
  the timer's estimated delays, from the extraction rules.
* A3: the tree built without looking at the data paths, so that it spends no
  skew on purpose.
* A4: SLVT cells for every tree buffer, the root and the SRAM clock buffers,
  to shorten the insertion delay, and with it both parts above.

A fifth step evened out the routed tree on extracted delays, rerouting every
clock cell that it changed. On the base of run r11 its first round reached
36.4 ps at SS, but took hold at FF to -2.8 ps and was undone, so it left the
tree as it was.

Figures at the route stage, by the targets check (skew) and by the flow's
timer (slack, with the flow's own extraction). Clock buffers are those of
the tree builder, hold buffers those of the tree and route stages together.

.. list-table::
   :header-rows: 1

   * - 
     - r11 tree
     - A1
     - A2
     - A3
     - A4
   * - clk skew, SS (ps)
     - 44.5
     - 64.5
     - 42.7
     - 45.1
     - 38.7
   * - clk skew, FF (ps)
     - 24.0
     - 32.1
     - 23.9
     - 30.2
     - 31.5
   * - late arrivals, SS (ps)
     - 256.7 to 290.0
     - 239.7 to 292.7
     - 257.9 to 288.8
     - 293.8 to 327.3
     - 205.2 to 236.2
   * - insertion, SS (ps)
     - 245.5 to 290.1
     - 228.2 to 292.7
     - 246.0 to 288.8
     - 282.2 to 327.3
     - 197.4 to 236.2
   * - setup slack, SS (ps)
     - +53.4
     - +19.3
     - +13.8
     - +36.0
     - +38.8
   * - hold slack, FF (ps)
     - +9.7
     - +9.3
     - +10.6
     - +7.6
     - +8.4
   * - clock buffers
     - 653
     - 635
     - 653
     - 668
     - 568
   * - hold buffers
     - 5,637
     - 4,666
     - 5,256
     - 5,422
     - 5,407

A1 made skew worse. With the extraction-rule estimate the tree builder
itself read 28.8 ps on the tree it built, against 17.4 ps before, and left
every gated branch late (gates at 259 to 290 ps against 258 ps for free
flops). A2 brought the estimated spread from 39.0 to 33.2 ps, and 42.7 ps
after routing. A3 made the tree 35 ps longer for no gain. A4 cut insertion
by 54 ps and skew at SS by 5.8 ps, but skew at FF rose to 31.5 ps, over the
bound, as the SLVT buffers leave the wire a larger share of each stage.

None of the four met the bound. A4 gave the lowest reading at SS (38.7 ps),
still 8.7 ps over. The capacitance range alone takes 11 ps at SS, so the
tree's own late spread has to fall below about 19 ps, which none of the
tree builder's settings came near after routing.

Balance on the routed tree
--------------------------

The fifth attempt leaves the tree builder's tree and its wires as they are
and evens out the delays that the extraction reads. A tree cell changes
threshold flavour (R, L or SL), which keeps footprint and pins, so no wire
moves and the router's patches stay valid. A flavour step moves the pins
below a leaf by 6 to 11 ps at SS. ``flow/clock_balance.tcl`` does it in a
session of its own after routing, on the extracted tree with the derates
off, and the finishing stage applies the chosen flavours.

* Siblings that sit to one side of their median move one flavour together
  where that narrows their parent's range. Behind the geometry unit's clock
  gate, half the leaves were RVT and half LVT, 10.7 ps apart, so that this
  gate's flops alone spanned 31 ps.
* From the cells nearest the root down, a cell whose range leaves a window
  of 26 ps around the middle of the clock's range moves one flavour towards
  the middle, if that brings its range closer to the window.
* Rounds go on while they gain. The best round is kept, and everything is
  taken back if a corner ends worse than it began.

A first version that moved single leaves towards the middle stopped at
31.6 ps, with the gated leaves split between flavours at both ends. The
version with the sibling step reached 29.0 ps with a window of 29 ps and
27.2 ps with the window of 26 ps.

Figures from the balance stage's own log (the routed tree, before and after)
and from the targets check on the finished layouts, after the ECO.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Strip
   * - clk skew at SS, routed tree
     - 44.5 to 27.2 ps
     - 38.5 to 28.2 ps
   * - clk skew at FF, routed tree
     - 24.0 to 22.0 ps
     - 27.8 to 24.7 ps
   * - tree cells that changed flavour
     - 140
     - 178
   * - targets check, finished layout
     - 27.2 ps at SS, 21.9 ps at FF
     - 28.2 ps at SS, 24.7 ps at FF
   * - insertion at SS, finished layout
     - 254.0 to 281.2 ps
     - 241.3 to 269.5 ps
   * - setup slack after the ECO, SS
     - +48.5 ps (+52.5 ps unbalanced)
     - +13.8 ps
   * - hold slack after the ECO, FF
     - +9.5 ps (+10.1 ps unbalanced)
     - +10.9 ps

The strip is the re-fit of run r14. Its setup slack is lower than the base's
for its placement, not for the balance: it was +9.7 ps at the route stage,
before the balance ran, with the worst path from ``lp_valid`` into the
geometry unit. The slack figures are the flow's own, from its extraction.

Outcome
-------

The balance is part of the flow, and ``clk-skew-ss`` is gone from
``signoff/pending``. The sign-off figures of both revisions with it are
those of run r15.
