Run r12: balancing the clk leaves after the tree
================================================

Run r11 left the base's clk skew at 44.5 ps at SS, against the 30 ps bound
of the tree. The tree builder reported 17.4 ps by its own model. This run
looked for the cause on the base and tried one fix. Nothing of it is
committed.

The placement estimate of the clock-tree stage follows the routed layout
closely: over 10,788 register clock pins the arrival at SS moved by -4.1 ps
on average from the tree stage to the finished layout, with a spread of
3.7 ps. So the skew is already in the tree when it is built. By the timer at
the tree stage, the 575 leaf buffers of clk arrive between 278 and 308 ps at
SS (derates on), with the middle 80% between 288 and 297 ps. The late tail is
made of

- the two SRAMs hung on leaf 333 (307 ps), whose 25 fF clock pins the
  BUFx8 macro buffer drives slowly, and
- about 30 leaves under two level-5 buffers (``clkbuf_5_27`` and
  ``clkbuf_5_31``, BUFx8 driving 19 and 14 leaves), at 298 to 302 ps.

Leaves behind clock gates are not the late ones. Taking the clock gates from
RVT to LVT made their leaves 10 to 15 ps early instead.

The fix tried was a balancing step after the macros are hung on the tree:
up to four rounds in which each leaf more than 8 ps ahead of the middle gets a
BUFx2 ahead of it, and the parent of each leaf more than 8 ps behind is sized
up one step, with the macro buffers at BUFx16f and the gates at LVT.

.. list-table::
   :header-rows: 1

   * - 
     - r11 (committed)
     - r12 (balancing step)
   * - Leaves at the tree stage, SS
     - 278 to 308 ps
     - 281 to 311 ps
   * - clk skew after routing, SS
     - 44.5 ps
     - 52.7 ps
   * - clk skew after routing, FF
     - 24.0 ps
     - 29.2 ps
   * - Setup slack after the ECO, SS (flow)
     - +52.5 ps
     - +19.5 ps

Each round brought the late count down (33, 10, 6, 11) but moved the latest
leaf up (302, 305, 307, 309 ps), since a parent sized up loads its own parent
and slows the other branches there. The step made skew worse and was dropped.

A second variant split each such parent instead: a copy of the parent, fed
from the same net and placed among its late leaves, took those leaves over.
At the tree stage the late leaves then arrived at up to 325 ps, so they are
late for the length of wire from the tree to them, not for their parent's
load. The BUFx16f macro buffer alone brought the latest SRAM from 307 to
302 ps. Neither variant went further. The tree's topology, which the tree
builder chooses, is where the next attempt has to start.
