Run r13: the clk tree against its 30 ps bound
=============================================

Run r11 left the base's clk skew at 44.5 ps at SS by the targets check,
against the 30 ps bound that the specification derives (section Clock
tree). This run looked for the cause and tried four changes to the tree.
Each was laid out from the committed placement of the base through the
clock tree and routing, extracted, and measured with the targets check and
with the late arrival at every register clock pin. None met the bound, so
the committed tree is unchanged and the miss stays listed in
``signoff/pending``.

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

Outcome
-------

The committed tree stays as in run r11. It misses the bound at SS only, and
its layout is the best of these at both corners taken together. A4 gives the
lowest reading at SS (38.7 ps), which is still 8.7 ps over. The capacitance
range alone takes 11 ps at SS, so the tree's own late spread would have to
fall below about 19 ps, which none of the tree builder's settings tried here
came near after routing. What remains is a tree whose top is placed by
script and balanced on extracted delays, branch by branch, which this run
did not attempt.

Not checked: the strip was not laid out with any of these trees, and none of
them went through the ECO stage or the sign-off command.
