Run r21: the grade's first sign-off, and its grid
=================================================

The layouts of run r20 went through the whole sign-off command under the
grade's configurations. The base passed every check but ``ir`` and
``record`` (which needs a recorded run). The power workload ran at 800 ps,
as ``[power]`` of the grade's configuration asks (``test=workload
+period_ns=0.8``), and the command read the period back (``period_ns=0.8``).

Excerpt of the base's run on release 1.1's grid::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  power        4 of 4 items passed, 1030 s
    FAIL  ir           0 of 2 items passed, 1194 s
            fail drop/VDD: 2.1302 % (at most 2), 13.4 mV at u_resample.u_lane[0].u_kernel.u_macro (199.872, 91.008)
            fail drop/VSS: 2.0124 % (at most 2), 12.7 mV at u_resample.u_lane[0].u_kernel.u_macro (199.872, 91.008)
    SIGNOFF FAIL mld-base-1250 (not signed off): 29 passed; failed: ir, record

Power was 107.8 mW, 84.0 mW of it the SRAMs at the grade's figures (3.33
and 0.89 mW). Setup slack was +17.5 ps at SS, hold +9.4 ps at FF, and the
port registers lay within 9.1 ps of the mean clock arrival.

The drop
--------

The drop is local. Sorted by place, the worst instances of the VDD report
were the two kernel SRAMs (13.4 and 11.5 mV), the cells just above them
(6.8 mV), and then nothing over 5.4 mV (0.85%) anywhere on the die. The
kernel SRAMs stand in the band above the east end of the macro row, and
their current reaches the M9 supply pins through the M5 straps that cross
them and the via stacks between those straps and the M8 mesh. Run r09 had
already shown that the stacks set this drop (four rows of cuts against
six).

Two grids were tried on the same netlist, each through the whole layout
flow and then the ``power``, ``ir`` and ``drc`` checks:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Flow setup at SS after the last round
   * - Release 1.1's
     - 2.13%
     - 2.01%
     - +11.4 ps
   * - M5 straps at a 0.9 um pitch over the kernel SRAMs
     - 2.27%
     - 2.06%
     - +8.2 ps
   * - M8 straps of 0.8 um at a 5.4 um pitch, in place of 1.6 um at 10.8 um
     - 1.60%
     - 1.45%
     - -37.6 ps

Denser M5 over the kernel SRAMs made the drop worse: their own grid took
over the core grid's straps there, and the current still had to reach M8
through the same stacks. Halving the M8 straps' width and pitch keeps the
M8 metal and the M9 pins as they were and doubles the stacks. Each pair
still lies clear of the M6 pairs. The deck passed it in its 69 windows.

Timing after the new grid
-------------------------

With the denser M8 the flow's repair after the tree stopped at -56.8 ps
on paths from ``scan_en`` to the scan enables of the ``pclk`` flops, held
to the 800 ps crossing bound, and left functional paths at -25 ps::

    [INFO LPN-0116] The worst path runs from scan_en to u_apb.prdata\[9\]$_SDFFE_PP0P_/SE, with slack -56.457.

Those paths exist only in the flow, which leaves ``scan_en`` free so that
shift paths get hold repair. Sign-off holds the enable at 0 in functional
mode and times it in shift at 10 ns. The grade's functional constraints
therefore time the free enable for hold only (commit 6fa94c5), and the
flow's own figures recovered:

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS
     - Release 1.1's grid
     - New grid, enable timed for setup
     - New grid, enable for hold only
   * - After the tree
     - +2.9 ps
     - -56.8 ps
     - +14.7 ps
   * - After routing
     - +8.5 ps
     - -54.2 ps
     - +27.0 ps
   * - After the last ECO round
     - +11.4 ps
     - -37.6 ps
     - +29.6 ps

The same layout built in the working tree at commit 6fa94c5 equals the
trial's DEF byte for byte.

Sign-off on the new grid
------------------------

Both revisions were then laid out again at 6fa94c5 and run through the
whole command.

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - Static IR drop, VDD and VSS
     - 1.59%, 1.45%
     - 1.59%, 1.45%
   * - Setup at SS, hold at FF
     - +38.2 ps, +10.2 ps
     - +7.3 ps, +10.3 ps
   * - Power on the 800 ps workload
     - 107.7 mW (84.0 mW SRAMs)
     - 107.7 mW (84.0 mW SRAMs)
   * - Verdict
     - 30 checks pass; ``record`` fails, since the run was not recorded
     - 30 checks pass; ``record`` fails, since the run was not recorded

The SRAM paths of the base on release 1.1's grid, timed with the command's
SS parasitics and the 10% SRAM derate, kept 129.3 ps of setup at the SRAM
inputs and 183.5 ps on the reads, and 116.3 and 126.8 ps with the SRAM
derate raised to 1.36 (``scripts/path_groups.tcl`` with
``GROUPS_SRAM_DERATE``). Run r22 gives the final layouts' figures. These
rest on typical-only views and are estimates.

The bench at 800 ps
-------------------

The grade's design description first clocked the whole bench at 800 ps.
Two runs failed there, and ``make bench-800`` shows the same in the
simulator, while the other ten pass:

* ``test=registers``: the frame with every error expects ``ERRORS`` to read
  ``0x0F``, but at 800 ps its random samples clamp, and the design and the
  model both read ``0x1F``.
* ``test=saturation``: the sweep of a clearing write checks that the record,
  the beat and the APB accesses keep their core cycles from step to step.
  At 800 ps the ratio of ``pclk`` to ``clk`` is 12.5, and the accesses move
  by a cycle at eight of the offsets.

Both are assumptions of the bench about the clock ratio, not differences
between the design and the model. The bench is locked, so the grade keeps
its description's clock of 888 ps for function and runs only the power
workload at 800 ps. Both runs stay listed as misses.

The strip's last repair
-----------------------

The strip's worst path in that run, from ``u_slc_in.data[49]`` to the
detector square ``u_detect[1].u_unit.outer_q[15]``, kept +7.3 ps in
sign-off and +1.4 ps on the flow's own extraction, where the functional ECO
round repairs to a margin of 0. The grade's round now keeps 10 ps (commit
99e970d):

.. list-table::
   :header-rows: 1

   * - Flow setup at SS
     - Before the round
     - Margin 0
     - Margin 10 ps
   * - Base
     - +29.6 ps
     - +29.6 ps
     - +29.6 ps, the same DEF
   * - Strip
     - -7.2 ps
     - +1.4 ps
     - +13.3 ps

Releases 1.0 and 1.1 keep the margin of 0, and their layouts are unchanged.
