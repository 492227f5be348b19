Run r10: clock root at the die centre, ECO that reroutes its own opens
======================================================================

Three layout scripts changed after run r09: the clk tree now starts from a
root buffer near the middle of the die (in channel 2, since the exact centre
lies on a sum bank) instead of at the pin on the south edge, the ECO stage
also reroutes nets whose wires its repair removed (one earlier ECO round had
left 43 open nets), and the shift-mode tree keeps a hold margin of 10 ps
instead of 20, which took its hold buffers from 1,805 to 341. The base was laid
out again from the clock tree (``make layout``) on the grid of run r09, and the
slack, routing, drc and ir checks of the sign-off command were run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, both modes, SS, TT and FF
     - pass, setup +75.1 ps, hold +8.6 ps
   * - routing
     - pass, 0 router violations, 592,427 um of signal wire
   * - drc
     - pass, 0 markers beyond a stock block's
   * - ir
     - pass, 1.93%

Excerpt::

    PASS  slack        36 of 36 items passed, 166 s
    PASS  routing      5 of 5 items passed, 318 s
    PASS  drc          3 of 3 items passed, 410 s
    PASS  ir           2 of 2 items passed, 496 s

Hold at FF is now the thinnest margin (+8.6 ps). The other sign-off checks
were not run on this layout, so the whole run and its record remain open.
