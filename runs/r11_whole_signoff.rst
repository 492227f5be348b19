Run r11: whole sign-off of both revisions
=========================================

Both revisions were laid out from synthesis with ``make layout`` at 8
threads (commit 5647a6f's scripts, RTL of commit 60cdb84), and the sign-off
command ran whole on each, in both modes and at every corner. The base took
2 minutes 18 s from synthesis to GDS, the strip 2 minutes from its
floorplan. The base was run twice: the first run, with ``--record``, failed
only the record check, because the pending row for the missing record was
still listed. With that row removed the second run passed. The strip run
wrote its figures with ``--record`` and passed.

Excerpt of the base's second run::

    PASS  slack        36 of 36 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  crossings    5 of 5 items passed, 232 s
    PASS  routing      5 of 5 items passed, 474 s
    PASS  power        4 of 4 items passed, 577 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  clocks       16 of 16 items passed, 831 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mld-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the strip's::

    SIGNOFF PASS mld-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - Setup slack, func at SS
     - +75.1 ps
     - +24.5 ps
   * - Hold slack, FF (func and shift)
     - +8.6 ps
     - +10.2 ps
   * - Port-register skew at SS (limit 44.4 ps)
     - 12.8 ps
     - 12.4 ps
   * - Clock slew at registers, TT (limit 60 ps)
     - 33.4 ps
     - 32.5 ps
   * - Static IR drop, worst rail
     - 1.93% (12.1 mV)
     - 1.92% (12.1 mV)
   * - Power on the workload, SS
     - 97.5 mW
     - 97.5 mW
   * - Signal wire
     - 592,427 um
     - 613,100 um
   * - DRC markers beyond a stock block's
     - 0
     - 0

Both worst rails lie at the kernel SRAM of lane 0, and both rest on the
typical-only SRAM views. The strip's setup margin is a third of the base's:
its worst path runs through the lane 0 byte products of the resampler, which
sit 6.2 um closer to the macro row.

Project checks on the same layouts (``make targets``, ``make
check-clock-tree``, ``make scan-flush NETLIST=build/base/final.v``, ``make
pins-compare-final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Scan flush, final netlist, eight chains
     - pass
     - pass
   * - SLVT share, layout
     - 6.3%
     - 5.7%
   * - clk skew, SS / FF (bound 30 ps)
     - 44.5 ps FAIL / 24.0 ps
     - 47.9 ps FAIL / 24.8 ps
   * - pclk skew, SS / FF
     - 10.6 ps / 5.6 ps
     - 9.2 ps / 5.8 ps
   * - Clock-tree slew at every pin, each corner and mode
     - pass (worst 56.1 ps at SS)
     - pass (worst 58.8 ps at SS)
   * - Finished pins against the base
     - -
     - 645 west, 581 east, 102 south unchanged, 66 north moved by 6.21 um

The targets check first read a clk skew of 67.2 ps at SS, with the tree timed
straight from the extractor and the OCV derates on. Timed through a SPEF file,
as sign-off reads it, and without the derates, which the timing checks already
carry, it reads 44.5 ps. That is still over the 30 ps that the tree is built
to, so ``make signoff`` fails on it in both revisions. Run r12 looks for the
cause.

``make signoff`` was then run from a clean clone of commit 094e7b8, first for
the base (22 minutes) and then for the strip (20 minutes), with the sign-off
command at 8 cores. It rebuilt every stage, and both whole runs again ended
SIGNOFF PASS, with the record check comparing against ``runs/signoff.csv``.
The own checks passed except the targets check, on clk skew at SS, with the
same figures as above, so the target failed in both revisions.
