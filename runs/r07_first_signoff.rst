Run r07: first whole sign-off run on the routed base
====================================================

The sign-off command ran whole on the layout of run r06 (commit d577116,
``signoff run signoff/mld.toml -j 8`` in a clean clone, 18 minutes). It passed
26 checks, failed two, and found six not applicable (the lock, since the
clone had no lock folder beside it, and frozen, antenna, rebuilt, levels and
faults, which this configuration does not use). Excerpt::

    PASS  equiv        6 of 6 items passed, 240 s
    PASS  crossings    5 of 5 items passed, 267 s
    PASS  bench        15 of 15 items passed, 269 s
    PASS  slack        36 of 36 items passed, 295 s
            note: paths that touch fakeram_256x128, fakeram_32x46 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  routing      5 of 5 items passed, 654 s
    PASS  power        4 of 4 items passed, 838 s
    PASS  gatesim      22 of 22 items passed, 866 s
    PASS  ir           2 of 2 items passed, 967 s
    PASS  rtl          7 of 7 items passed, 974 s
    FAIL  drc          3 of 5 items passed, 1028 s
            fail rule/M6.W.2: 473 of 'Max. vertical width of M6 : 640nm' at (179.04, 99.80) in mld_top, ...; stock blocks have none
            fail rule/V7.M7.EN.1: 38 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (152.23, 123.22) in mld_top, ...; stock blocks have none
    PASS  clocks       16 of 16 items passed, 1063 s
    PASS  sdc          21 of 21 items passed, 1065 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mld-base: run once with --record, and commit it
    SIGNOFF FAIL mld-base (not signed off): 26 passed; failed: drc, record

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +28.6 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +16.2 ps (FF)
   * - Clock skew and latency
     - 28.8 ps and 272.8 ps
   * - Clock slew at registers, typical
     - 31.8 ps
   * - Power on the workload
     - 97.6 mW, 75.8 mW of it the macros' stated 3.0 and 0.8 mW
   * - Static IR drop
     - 1.37% (8.6 mV)
   * - Cells
     - 46,073 logic cells, 60,761 placed with fill, taps and buffers
   * - Wire length
     - 608,619 um, on M2 to M7 only

Timing and IR drop that involve the SRAMs rest on their typical-only views
and are estimates.

The DRC markers come from the power grid. The M8 mesh comes down to the M5
straps through stacked vias, and each stack was as tall as the 1.6 um M8
strap. Its M6 landing pads are therefore 1.6 um tall, over the 0.64 um that
M6 allows across its direction, and its M7 pads miss the V7 enclosure rule.
The next run caps the stack at four rows of cuts. The record check fails
because no ``runs/signoff.csv`` has been recorded yet. The layout figures
still move with the grid fix, so it will be recorded once DRC is clean. The
strip revision has not been routed or signed off yet.
