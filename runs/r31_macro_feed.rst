Run r31: release 1.4 with the macro gates fed from one level up
===============================================================

Run r30 laid release 1.4 out again for the response-word mend, and the
strip's ``clk`` skew went from 30.9 ps at SS and 23.3 ps at FF (run r29)
to 33.0 ps and 34.2 ps, so a target that FF had met became a miss. The
latest pin at both corners was the clock pin of lane 1's kernel SRAM. Its
gate and macro buffer stood beside the nearest leaf that clocks flops,
19.4 um from the macro's pin, and were fed from that leaf's input net. The
branch read as follows on the finished strip, extracted, with the derates
off:

.. code-block:: text

   pin                                          late SS     late FF
   u_lane[1].u_kernel.u_clock_gate.u_icg/CLK    235.64 ps   152.87 ps
   clkbuf_macro_10/A  (ICGx1 SL output)         251.52 ps   161.95 ps
   clkbuf_macro_10/Y  (BUFx8 SL, 28.3 fF load)  282.75 ps   178.40 ps
   u_lane[1].u_kernel.u_macro/clk               293.95 ps   189.06 ps

From the leaf's input net a register leaf takes about 36 ps to its flops
at SS and 22 ps at FF, and the gated branch 58 ps and 36 ps, of which
11 ps is the wire from the buffer to the macro's 25 fF pin. Every gated
branch was already in the fastest flavour, so the balance on the routed
tree had no move left ("no cell narrows it"). The registers alone spanned
30.5 ps at SS and 27.3 ps at FF.

Development layouts
-------------------

Each was built from the clock-tree step on a copy of run r30's checkout,
both revisions, with ``THREADS=8``, and read by the targets check on the
finished layout:

.. list-table::
   :header-rows: 1

   * - Gated macro branch
     - Base, SS and FF
     - Strip, SS and FF
   * - Run r30: gate and BUFx8 beside the leaf, fed from the leaf's net
     - 31.1, 30.0 ps
     - 33.0, 34.2 ps
   * - BUFx8 moved to the macro pin, ICGx1 beside the leaf
     - 36.1, 26.6 ps
     - 54.7, 40.6 ps
   * - BUFx8 at the macro pin, the gate sized up to ICGx2
     - 31.4, 23.6 ps
     - 35.6, 33.5 ps
   * - One ICGx8DC at the macro pin, no buffer
     - 27.5, 25.5 ps
     - 30.7, 29.7 ps
   * - Gate and BUFx8 beside the leaf, fed from the net above the leaf's
       driver
     - 29.3, 25.4 ps
     - 26.9, 26.5 ps

With the buffer at the pin the x1 gate drove the long wire itself (21.5 um
for the strip's lane 1 kernel). Sized up, the gate still left that kernel
8.7 ps after the latest register at FF, 24.4 um from its leaf, and the
strip's registers then spread 33.6 ps at SS. A single strong gate has one
cell below the leaf's net, as a register does, but the strip stayed over
the bound at SS. Fed from one level up, the gate and buffer have two cells
below that net, as every register has, and each gated macro starts ahead
of its leaf's flops. The balance then slows the branch by flavour to meet
them, which it can, where it cannot speed up a branch that is in SLVT
already. An estimate at the tree step, made to choose the feed for each
macro, put all 13 after the latest register, so the feed from one level
up is taken for every gated macro. The committed step, which does so
without the estimate, gave the same skew and balance figures.

Both revisions were then laid out from one clean clone of commit 608c09e,
as in run r30: release 1.2's synthesis, release 1.4's base and release
1.3's base, then release 1.3's strip and release 1.4's strip, each with
``THREADS=8``; ``make signoff RELEASE=1.4 SIGNOFF_ARGS=--record`` for the
base, and for the strip once its layouts were done; then ``signoff run
--release`` on each, in the same checkout. ``make signoff`` took 45 minutes
(base) and 52 minutes (strip).

Start
-----

Release 1.3's finished layouts, built again in this checkout, have the
digests recorded with release 1.3 (``base/final.def: OK``,
``strip/final.def: OK``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - ``make signoff`` (recording)
     - SIGNOFF PASS, 29 checks (faults 12 of 12); every own check passed
     - SIGNOFF PASS, 29 checks (faults 4 of 4); every own check passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (faults 12 of 12, record 19 of 19)
     - SIGNOFF PASS, 30 checks (faults 5 of 5, record 19 of 19)
   * - Power in the window (goal 95.0 mW)
     - 90.18 mW (r30: 90.49 mW)
     - 90.55 mW (90.83 mW)
   * - Power over the whole run (``make power-whole``)
     - 65.15 mW (65.34 mW)
     - 65.37 mW (65.64 mW)
   * - Setup at SS, hold at FF
     - +35.3 ps, +10.5 ps (+20.5, +9.2)
     - +26.1 ps, +6.7 ps (+21.0, +9.8)
   * - Synthesized cells
     - 46,875 (46,875)
     - the base's netlist

The last lines of the two release runs:

.. code-block:: text

   base:  PASS  faults       12 of 12 items passed, 228 s
   base:  PASS  record       19 of 19 items passed, 0 s
   base:  SIGNOFF PASS mld-base-power: 30 passed; not applicable: lock, antenna, rebuilt, levels
   strip: PASS  faults       5 of 5 items passed, 499 s
   strip: PASS  record       19 of 19 items passed, 0 s
   strip: SIGNOFF PASS mld-strip-power: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone outside the project's own
folder. Static IR drop is 1.48% (VDD) and 1.35% (VSS) in both revisions.
DRC found no marker in the windows judged, with 58,045 (base) and 54,407
(strip) markers in rules that stock blocks break too not judged.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Targets
     - pass: ``clk`` skew 29.3 ps at SS and 25.4 ps at FF; utilization
       50.3%, SLVT 4.9% of the layout
     - pass: 26.9 ps and 26.5 ps; 55.4%, 7.6%
   * - Clock-tree check
     - pass, 45.4 ps at TT; gated macros within 8.6 ps of the mean
       arrival at every corner
     - pass, 56.2 ps at TT; within 12.3 ps
   * - ``scan_en`` tree
     - pass: 691 cells, hold 46.2 ps at FF, slew 128.2 ps
     - pass: 707 cells, 54.4 ps, 124.7 ps
   * - Scan flush, scan-inserted and final netlists
     - pass, 8 chains of 1,363 or 1,364 flops
     - pass
   * - Four-state reset check
     - pass
     - pass
   * - Proofs
     - ``eq``, ``eq-place``, ``eq-final`` pass
     - ``eq-final``, ``refit-check`` pass
   * - Revision swap, bench at 800 ps, pins against release 1.1
     - pass
     - pass, with the pin comparison of both revisions and release 1.1's
       inputs
   * - Floorplan check, placed and finished, with the pool's reach
     - pass: 23.7 um and 41.3 um placed, 23.7 um and 38.9 um finished
     - pass: 22.6 um and 38.5 um, 22.6 um and 37.0 um
   * - Views read back at SS, TT and FF (``make views-readback``)
     - pass
     - pass

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``clk``, finished layout
     - r30 base
     - r31 base
     - r30 strip
     - r31 strip
   * - Skew at SS, FF (targets check)
     - 31.1, 30.0 ps
     - 29.3, 25.4 ps
     - 33.0, 34.2 ps
     - 26.9, 26.5 ps
   * - Mean arrival at SS (sign-off's clocks check)
     - 275.2 ps
     - 277.4 ps
     - 279.1 ps
     - 271.3 ps
   * - Worst slew at TT (clock-tree check)
     - 47.0 ps
     - 45.4 ps
     - 55.9 ps
     - 56.2 ps

The balance step on the routed tree ended at 29.3 ps at SS and 25.5 ps at
FF in the base, and at 26.9 ps and 26.5 ps in the strip, and the hold ECO
left both within 0.1 ps of that. The gate enables lost the delay of one
tree level. At the tree's estimate the line buffers' enables keep 85.7 and
44.3 ps in the base and 67.2 and 42.6 ps in the strip (83.1 to 116.5 ps in
run r30), and sign-off's setup at SS passed in both modes. The strip's hold
at FF is its thinnest margin, +6.7 ps.

Not run
-------

The older releases were not signed off again. Release 1.3 has no macro
gates, and its layouts, rebuilt here by the sub-make, kept their recorded
digests. No ECO or metal change was written for this run, since the new
layouts meet the bound without one.
