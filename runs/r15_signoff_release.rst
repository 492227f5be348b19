Run r15: sign-off and release 1.0 from clean checkouts
======================================================

Both revisions were built and signed off from clean checkouts of commit
0417aaf, one checkout for each revision, run side by side with an empty
home folder and only the tool paths set. Each ran

::

    make signoff VARIANT=base|strip SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

which builds every stage from synthesis to the hand-off views (the strip's
checkout builds the base first), runs the sign-off command whole with
recording, and then the project's own checks. After it, each checkout ran
``signoff run`` with ``--release`` on its revision's configuration.

Verdicts
--------

::

    SIGNOFF PASS mld-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    PASS scan-flush@build/base/scan.v
    PASS scan-flush@build/base/final.v
    PASS xcheck
    PASS targets
    PASS check-clock-tree
    make signoff base: the command and every own check passed

    SIGNOFF PASS mld-strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    PASS scan-flush@build/base/scan.v
    PASS scan-flush@build/strip/final.v
    PASS xcheck
    PASS targets
    PASS check-clock-tree
    PASS pins-compare-final
    make signoff strip: the command and every own check passed

Release runs:

::

    PASS  faults       5 of 5 items passed, 486 s
    SIGNOFF PASS mld-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       2 of 2 items passed, 190 s
    SIGNOFF PASS mld-strip: 31 passed; not applicable: antenna, rebuilt, levels

The lock check had no lock folder beside the clean checkouts in the
``make signoff`` runs and was not applicable there. For the release runs the
folder was placed beside them, and the check compared the project's copy
with it and passed. The record check passed in the release runs against the
figures that the ``make signoff`` runs had just recorded. ``runs/signoff.csv``
holds the base's rows from the base's checkout and the strip's rows from the
strip's.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Strip
   * - ``make signoff``, from synthesis
     - 29 min (1,740 s)
     - 36 min (2,144 s), the base's layout included
   * - ``signoff run --release``
     - 28 min (1,686 s), 8 min of it the planted faults
     - 20 min (1,180 s)

The two checkouts ran at the same time on one machine, so each took longer
than it would alone. The first release attempt in each checkout stopped at
once, since its output folder held files of an aborted earlier attempt
(``SIGNOFF ERROR: ... holds files that signoff did not write; give another
--out``). It was run again with a fresh folder.

Figures against run r11
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r11
     - Base r15
     - Strip r11
     - Strip r15
   * - setup slack, SS
     - +75.1 ps
     - +76.2 ps
     - +24.5 ps
     - +16.0 ps
   * - hold slack, FF
     - +8.6 ps
     - +7.3 ps
     - +10.2 ps
     - +10.8 ps
   * - clk skew by the targets check, SS
     - 44.5 ps
     - 27.2 ps
     - 47.9 ps
     - 28.1 ps
   * - clk skew by the targets check, FF
     - 24.0 ps
     - 21.9 ps
     - 24.8 ps
     - 24.7 ps
   * - port-register skew
     - 12.8 ps
     - 7.9 ps
     - 12.4 ps
     - 8.8 ps
   * - cell area
     - 8,845 um2
     - 8,848 um2
     - 8,784 um2
     - 8,908 um2
   * - power on the workload, SS
     - 97.5 mW
     - 97.7 mW
     - 97.5 mW
     - 97.7 mW
   * - static drop
     - 1.93%
     - 1.93%
     - 1.92%
     - 1.91%

The base differs from run r11 by the balance of its clock tree (run r13).
The strip differs also by its re-fit (run r14): it now carries the base's
rebuilt logic, and its worst setup path runs from the north pin ``lp_valid``
into the geometry unit's record register, 16.0 ps inside the period. Hold
at FF is the thinnest margin of the base, 7.3 ps, from a captured word of
line bank 1 to the write word of line bank 0 in the azimuth unit.

Not checked here: the shift-mode timing of the hand-off views (there is no
shift view), and the GDS of either revision beyond the sign-off command's
DRC and LVS.
