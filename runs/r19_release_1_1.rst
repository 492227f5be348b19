Run r19: release 1.1 from one clean checkout
============================================

Release 1.1 is release 1.0's two layouts with the saturation flag added by
the ECO of run r18. One clean checkout of commit 7fdbcf8, with the lock
folder beside it and an empty home folder, ran

::

    make signoff SIGNOFF_ARGS=--record
    make signoff VARIANT=strip SIGNOFF_ARGS=--record
    signoff run --release signoff/mld_eco.toml -j 4 --out build/signoff/release-base
    signoff run --release signoff/mld_strip_eco.toml -j 4 --out build/signoff/release-strip

``make signoff`` builds release 1.0's databases from synthesis, adds the
ECO, writes the GDS and views of the changed layout, runs the sign-off
command on the revision's release 1.1 configuration and then the project's
own checks on the changed layout and the patched RTL. The base's release
run ran beside the strip's ``make signoff``, and the strip's release run
after it.

Verdicts
--------

::

    SIGNOFF PASS mld-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS scan-flush@NETLIST=build/base/scan.v
    PASS scan-flush@NETLIST=build/eco/base/final.v
    PASS xcheck
    PASS targets@TARGETS_DB=build/eco/base/final.odb
    PASS check-clock-tree
    make signoff 1.1 base: the command and every own check passed

    SIGNOFF PASS mld-strip-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS scan-flush@NETLIST=build/base/scan.v
    PASS scan-flush@NETLIST=build/eco/strip/final.v
    PASS xcheck
    PASS targets@TARGETS_DB=build/eco/strip/final.odb
    PASS check-clock-tree
    PASS pins-compare-final
    make signoff 1.1 strip: the command and every own check passed

Release runs:

::

    PASS  frozen       7 of 7 items passed, 174 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       4 of 4 items passed, 500 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mld-base-eco: 31 passed; not applicable: antenna, rebuilt, levels

::

    PASS  frozen       7 of 7 items passed, 141 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mld-strip-eco: 31 passed; not applicable: antenna, rebuilt, levels

Every planted fault was caught, with the project over 3 GB in both release
runs (the copies lacked 108 and 116 built files over 1 MB): the scan
enable, the four-state reset and the SLVT share on release 1.1's files and
the long clock wire at release in the base, and a moved pin in the strip's
hand-off pin file. The lock check compared the project's copy with the
folder beside the checkout and passed in all four runs, and the record check
passed against the figures that the ``make signoff`` runs had just written
to ``runs/signoff.csv``.

The ``frozen`` check of each revision against its release 1.0 layout kept
ports, placement, pins, pin order and outline, and the clock tree but for
the two new flops that the configuration lists. The goals on its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Base
     - Strip
   * - cells added
     - at most 310
     - 291
     - 291
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - at most 490
     - 439
     - 450

The bench, its gate-level runs, coverage and mutants ran on the patched
sources: ``bench`` 16 of 16 items, ``gatesim`` 24 of 24 items, coverage
99.8% of lines and 99.3% of branches, mutants 28 of 30 and 20 of 20 in
control logic. The two survivors are those of release 1.0, which the proofs
of run r16 show can't reach an output.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0 (r17)
     - Base 1.1
     - Strip 1.0 (r17)
     - Strip 1.1
   * - setup slack, SS
     - +76.2 ps
     - +33.5 ps
     - +16.0 ps
     - +15.9 ps
   * - hold slack, FF
     - +7.3 ps
     - +7.3 ps
     - +10.8 ps
     - +10.8 ps
   * - clk skew by the targets check, SS and FF
     - 27.2, 21.9 ps
     - 27.2, 21.9 ps
     - 28.1, 24.7 ps
     - 28.1, 24.7 ps
   * - port-register skew
     - 7.9 ps
     - 7.9 ps
     - 8.8 ps
     - 8.7 ps
   * - cell area
     - 8,848 um2
     - 8,876 um2
     - 8,908 um2
     - 8,937 um2
   * - power on the workload, SS
     - 97.7 mW
     - 97.7 mW
     - 97.7 mW
     - 97.8 mW
   * - static IR drop
     - 1.93%
     - 1.93%
     - 1.91%
     - 1.91%

DRC, as the command prints it: the deck ran on 69 of the base's 345
windows and 65 of the strip's 322, found nothing in the rules it judges,
and left 50,337 (base) and 48,964 (strip) markers in 13 rules that stock
blocks break too unjudged.

The hand-off views of both changed revisions, rebuilt in the working tree
from the same layouts (the final DEFs of this checkout and of the working
tree are equal byte for byte), read back with ``make views-readback``: for
each mode the port slacks under the written constraints, in a session
without the sign-off procedures, are within 0.001 ps of the layout's own
(2,764 slacks each).

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Strip
   * - ``make signoff``, from synthesis
     - 47 min (2,812 s)
     - 43 min (2,591 s), beside the base's release run
   * - ``signoff run --release``
     - 40 min (2,389 s), 8 min of it the planted faults
     - 27 min (1,629 s)

Release 1.0.1's runs (run r17) ran on the same machine at the same time.
