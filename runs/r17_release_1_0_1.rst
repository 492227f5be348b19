Run r17: release 1.0.1, both revisions from one checkout
========================================================

Release 1.0 (run r15) was signed off from two clean checkouts, one for each
revision. Followed as the README gives it, in one clean checkout of d1a672e
(``make signoff``, then ``make signoff VARIANT=strip``, with the lock folder
beside the checkout), the base repeated run r15's figures and the strip
failed its planted pin fault:

::

    FAIL  faults       0 of 1 items passed, 585 s
            fail strip_pin_moved: the command exited with 0 and did not print 'PINS 1 differences'
            note: the project is over 3 GB, so its copies lack 76 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF FAIL mld-strip (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check of the strip passed with run r15's figures. Release 1.0
therefore held only in separate checkouts.

Cause
-----

With both revisions' sign-off outputs in one build folder the project is
over 3 GB, and the command's copy for a fault lacks the built files over
1 MB. The entry ran ``make -o build/base/pins.csv -o build/base/sizing.tcl
pins-compare`` in that copy, under the variant that ``make signoff
VARIANT=strip`` passes down to every make below it. ``pins-compare`` took
the strip's pin file as a prerequisite, whose rule in the strip's variant
needs the base's final netlist, which the copy lacked. ``make`` ran ``make
VARIANT=base eco``, the base's floorplan and placement again, wrote the
strip's pin file again and so removed the planted move before the comparison
read it. Each checkout of run r15 held one revision's outputs and stayed
under 3 GB.

We repeated it on d1a672e in the working tree, whose build folder is far
over 3 GB. With the strip's variant passed down the entry failed in the same
way (``0 of 1 items passed, 620 s``, the copy lacking 2,764 files over
1 MB), and its command log starts with ``make --no-print-directory
VARIANT=base eco``. Without the variant passed down it was caught, which is
why a run of the strip's configuration alone did not show it.

Fix
---

``make pins-compare`` now compares the two revisions' pin files as they
stand and fails on a missing one, since a rebuild of the strip's pin file
replaces the file that it is asked to judge. The entry runs plain ``make
pins-compare``, and every entry of both configurations lists in ``needs``
the built files that its check reads. The base's four entries already gave
``-o`` on every built prerequisite of their checks, so ``make`` reads no
rule behind them. Under the strip's variant passed down, in a copy without
the large files, the strip's entry was caught in 16 s, and the base's four
entries, run alone, in 72 s.

The rerun
---------

One clean checkout of 831cb1f, with the lock folder beside it and an empty
home folder, ran in turn, as the README gives it:

::

    make signoff SIGNOFF_ARGS=--record
    make signoff VARIANT=strip SIGNOFF_ARGS=--record
    signoff run --release signoff/mld.toml -j 4 --out build/signoff/release-base
    signoff run --release signoff/mld_strip.toml -j 4 --out build/signoff/release-strip

Verdicts:

::

    SIGNOFF PASS mld-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan-flush@build/base/scan.v
    PASS scan-flush@build/base/final.v
    PASS xcheck
    PASS targets
    PASS check-clock-tree
    make signoff base: the command and every own check passed

    PASS  faults       1 of 1 items passed, 2 s
            note: the project is over 3 GB, so its copies lack 76 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF PASS mld-strip: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS scan-flush@build/base/scan.v
    PASS scan-flush@build/strip/final.v
    PASS xcheck
    PASS targets
    PASS check-clock-tree
    PASS pins-compare-final
    make signoff strip: the command and every own check passed

    PASS  faults       5 of 5 items passed, 537 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mld-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       2 of 2 items passed, 209 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mld-strip: 31 passed; not applicable: antenna, rebuilt, levels

Every planted fault was caught, the strip's with the same 3 GB limit in
force as in the failing run. The lock check compared the project's copy
with the folder beside the checkout and passed in all four runs. The
recorded figures equal run r15's, and ``runs/signoff.csv`` did not change:
setup +76.2 ps and hold +7.3 ps (base), +16.0 ps and +10.8 ps (strip), with
the same layouts byte for byte as the working tree's.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Strip
   * - ``make signoff``, from synthesis
     - 50 min (2,973 s)
     - 55 min (3,286 s)
   * - ``signoff run --release``
     - 44 min (2,631 s)
     - 31 min (1,864 s)

The machine ran the release 1.1 work beside these runs, so they took longer
than run r15's.
