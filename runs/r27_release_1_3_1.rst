Run r27: release 1.3.1 signed off from one clean checkout
=========================================================

One clean clone of commit a7dda8a, with ``make signoff RELEASE=1.3.1
SIGNOFF_ARGS=--record`` for the base and then the strip, each followed by
``signoff run --release`` once its recording run had ended. The strip's
build started once the base's layouts were done, in the same checkout.
Each build made release 1.2's synthesis, release 1.3's layout of its
revision by the change's sub-make, and then the change. The strip's own
checks also built release 1.1 for the check of the grade's inputs.

Start
-----

Release 1.3's layouts built in this checkout have the recorded digests:

.. code-block:: text

   base/final.def: OK
   base/final.v: OK
   base/final.gds: OK
   strip/final.def: OK
   strip/final.v: OK
   strip/final.gds: OK

The change
----------

.. code-block:: text

   BINDING cluster b1_03, 8 cells, written to build/metal/base/binding.txt
   EDITS reset from net5053, driven 21.8 um from the cluster
   EDITS read_bit_n split at _014029_, 198.6 ps of setup slack at SS on the start (_014030_ 146.7, _014014_ 157.2, _014017_ 146.7, _014020_ 168.0, _014026_ 155.9, _014029_ 198.6)
   EDITS 31 pin connections on 21 nets, 7 of them new, cluster b1_03
   METAL the mapped cone on the traced nets is equal to the patched RTL
   splice_nets: 21 nets spliced, 67244 held nets unchanged, 22 nets with a non-default rule kept at its spacing, 0 vias added
   STAGE final router check violations 0

The strip took ``b1_02``, tapped the reset at ``net7402`` (3.3 um from the
cluster) and split read word bit 1 at ``_014014_`` (231.1 ps on the start,
162.1 ps at the ``AND5``'s output); 68,621 held nets came back unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - ``make signoff`` (recording)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks (lock and record compared; faults 10 of 10)
     - SIGNOFF PASS, 31 checks (lock and record compared)
   * - Setup at SS, hold at FF
     - +28.9 ps, +10.2 ps
     - +13.3 ps, +10.2 ps
   * - ``frozen``
     - 0 cells added, removed, moved or resized; 19 nets rerouted
     - the same
   * - Faults
     - 9 of 9; 10 of 10 at a release
     - 2 of 2 (the same at a release)
   * - Power, IR drop
     - 108.2 mW, 1.59%
     - 108.2 mW, 1.59%

Every figure but the DRC's unjudged count equals release 1.3's of run r25.
The base's markers in the rules that stock blocks break too rose from
56,188 to 56,204 with the new wires; the strip's stayed at 54,207. Those
rules are not judged, and the judged windows hold no marker.

Own checks
----------

Every own check passed in both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Scan flush, scan-inserted and final netlist
     - 8 chains of 1,362 flops
     - the same
   * - Four-state reset check, targets, clock-tree check
     - passed
     - passed
   * - Pins against release 1.1 (and the base, for the strip)
     - 1,394 pins equal
     - equal
   * - ``scan_en`` tree
     - hold +39.3 ps at FF on 10,911 loads, slew 138.9 ps
     - hold +33.9 ps at FF on 10,911 loads, slew 138.8 ps
   * - Revision moves from 0x02 (masks 0xFF, 0x02)
     - both proved
     - both proved
   * - Finished netlist against the patched RTL
     - proved
     - proved
   * - Masks
     - 12 layers differ: M2, V1 to V6, M3 to M7
     - the same 12
   * - Wiring against release 1.3
     - 19 nets with other wiring, all 19 listed, none outside
     - the same
   * - New paths (worst of both modes)
     - setup +87.4 ps at SS, hold +31.1 ps at FF
     - setup +119.9 ps at SS, hold +25.3 ps at FF
   * - Floorplan check, placed and finished
     - 32 whole clusters after the change; reach 23.9 um and 38.9 um
     - 22.8 um and 37.0 um
   * - Release 1.1's inputs of the grade
     - 
     - equal

After the release runs, ``make views-readback RELEASE=1.3.1`` in the same
checkout read every view of both revisions back at SS, TT and FF (the LEF
abstract and each corner's Liberty at a small top, the pin file against the
DEF, the netlist with its SPEF, and the port slacks under the written
constraints against the layout's own): ``views-readback base: every view
read back`` and the same for the strip.

The README's picture of the change (``doc/images/metal_change_base.png``)
is drawn from this run's finished base DEF by ``make
doc/images/metal_change_base.png`` with ``scripts/metal_picture.py``.

Releases before 1.3
-------------------

Release 1.1's two finished layouts, built in the same checkout for the
strip's check of the grade's inputs, equal those of runs r19, r22 and r25
(base 1948fc5a4516e97b4e23007f1ccd145f, strip
a989f4d1f8759492d9a4792c1b779ed2), and the grade's inputs in
``flow/release_1.1`` equal that build.

``make signoff`` of every release now runs the floorplan check. It passed on
the placed layouts of releases 1.0 and 1.2, both revisions, in the working
tree's build (``make -o PLACE check-floorplan RELEASE=1.0`` and ``1.2``);
those releases were not signed off again.

CI
--

``bash .ci/run`` in a clean clone of a7dda8a with an empty HOME: 23 passed,
0 failed, in 24.4 minutes while both revisions' sign-off ran on the same
machine. Release 1.3.1 added its bench at 800 ps and its bench with
coverage and mutants to the steps. Again on 016769e, which changed records
and documents only: 23 passed, 0 failed, in 25.4 minutes. Both runs are over
the 20-minute aim.
