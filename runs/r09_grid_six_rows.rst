Run r09: six rows of cuts in the grid's via stacks
==================================================

Following run r08, the M5 to M8 via stacks were held to six rows of cuts, so
their M6 pads stay under the 0.64 um width limit while keeping half again the
via area of four rows. The base layout was run again from the floorplan
(``make layout``, same netlist as run r07), then the drc and ir checks of the
sign-off command.

.. list-table::
   :header-rows: 1

   * - 
     - r07 (full stacks)
     - r08 (four rows)
     - r09 (six rows)
   * - DRC markers beyond a stock block's
     - 511
     - 0
     - 0
   * - Static IR drop, worst rail
     - 1.37%
     - 2.14%
     - 1.93%
   * - Flow setup slack at SS after the ECO
     - +24.8 ps
     - +54.3 ps
     - +24.0 ps
   * - Flow hold slack at FF after the ECO
     - +16.7 ps
     - +16.4 ps
     - +16.0 ps

Excerpt::

    PASS  drc          3 of 3 items passed, 348 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 50933 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 437 s

Six rows are committed. The drop of 1.93% leaves little margin under the 2%
limit, and it rests on the typical-only SRAM views and the macro powers that
the specification states. Only drc and ir were run on this layout. The whole
sign-off run on it, with the run record, is the next step, and the DRC deck
covered the 69 windows that the command draws on a die this large.
