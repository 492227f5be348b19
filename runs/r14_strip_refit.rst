Run r14: the strip re-fit
=========================

The strip revision cedes a full-width strip along the north edge of the base
and keeps every other pin where the base has it. Up to run r11 it was laid
out from the base's scan-inserted netlist, with its own repairs, so its
logic differed from the base's wherever the two repairs had rebuilt gates
(1,206 registers by the sign-off ``frozen`` check against the base's final
layout). From this run on it is a re-fit of the finished base, judged by its
own sign-off configuration.

Depth and start
---------------

The strip's area is one eleventh of the base's core less macros and halos,
15,370 um2 by the base's sizing, so its depth is 15,370 / 11 / 228.096 =
6.13 um, rounded up to whole rows: 23 rows, 6.21 um. The die becomes
228.096 x 136.350 um, the origin stays, and the macros keep their places.
The scan-inserted netlist's 7,656 um2 of cells then fill 54.9% of the rows,
against 49.9% in the base.

The strip reads the base's final netlist and removes its 9,877 buffers
(clock tree, repair and hold buffers, port buffers). What is left is the
logic that the base's repairs built, and a setting stored in the database
keeps it: no later stage swaps pins, rebuilds logic or drops inverters, so
the strip's repairs only size cells and add buffers. The pins come from the
base's pin file, the north ones 6.21 um lower.

Placement
---------

Densities at placement, from the stage reports of both revisions (the band
is the logic above the macro row, the row its channels):

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Strip
   * - core
     - 53.2%
     - 58.6%
   * - band
     - 54.5%
     - 61.4%
   * - row (channels)
     - 47.0%
     - 46.7%

The band takes all of the loss, as the channels keep their height.

Worst paths at SS
-----------------

The flow's own figures, strip revision, by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
   * - placement, after repair
     - +14.1 ps
   * - clock tree, after repair
     - +7.8 ps
   * - global route, before repair
     - -16.2 ps
   * - global route, after repair
     - +10.8 ps
   * - detailed route
     - +9.7 ps
   * - after the ECO
     - +13.8 ps

The worst path after the ECO runs from ``lp_valid``, a north pin, into the
geometry unit's record register (``u_geometry.record_dp[42]`` by the
flow's timer, bit 43 at sign-off). Its input
budget counts from the mean clock arrival, 275 ps, while the register is
clocked at 238 ps, so the path also carries six hold buffers (170 ps) that
the early clock calls for at FF. Run r11's worst path of the strip, in the
lane 0 byte products of the resampler (+24.5 ps), is gone with the base's
rebuilt logic. We left the port path as it is: it meets setup at sign-off
(section Sign-off below), and its margin could only grow by clocking the
geometry unit later, which would cost the skew bound.

Pins
----

``make pins-compare`` on the finished revisions' pin files:

::

    PINS 1394 in the base, 1394 in the strip, strip depth 6.210 um
    PINS  645 west, unchanged
    PINS  581 east, unchanged
    PINS  102 south, unchanged
    PINS   66 north, moved by the depth
    PINS the strip keeps the base's pins

Sign-off
--------

A first whole run of the re-fit, on its tree before the balance of run r13,
ended SIGNOFF PASS with 29 checks. The run that counts is run r15, ``make
signoff VARIANT=strip`` from a clean checkout of commit 0417aaf:

::

    PASS  frozen       2 of 2 items passed, 191 s
    SIGNOFF PASS mld-strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    make signoff strip: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, run r15
   * - setup slack, SS
     - +16.0 ps
   * - hold slack, FF
     - +10.8 ps
   * - port-register skew
     - 8.8 ps (limit 44.4 ps)
   * - clk skew by the targets check, SS and FF
     - 28.1 and 24.7 ps
   * - static drop
     - 1.91%
   * - power on the workload, SS
     - 97.7 mW
   * - cells against the base's final layout
     - 8,772 added, 6,264 removed, 10,321 resized
   * - cells moved, nets rerouted
     - 53,114 and 70,478

The added and removed cells are buffers, and the ``frozen`` check finds no
other difference in logic, and every pin on its edge in the base's order.
The lock check had no lock folder beside the clean checkout in the
sign-off run, and was compared in the release run of run r15.
