Run r03: placed timing within the period
========================================

Run r02 missed setup at placement by 106 ps in the base and 123 ps in the
strip. The worst path of r02 after the detector had been split into three
stages still failed by 135 ps, and its report showed why::

    u_detect[3].u_unit.cross_low_i[0]$_DFF_P_/QN   89.1
    _079495_/CON (FAx1_ASAP7_75t_L)                152.9
    ...  sixteen FAx1 stages of a ripple carry ...
    _079556_/SN (FAx1_ASAP7_75t_R)                 916.5
    u_detect[3].u_unit.cross_sum[15]$_DFF_P_/D     933.3   slack -135.4

A 17-bit sum of four terms had been built as a ripple of full adders. The
synthesis estimate called it met, because synthesis trades all spare time for
area and keeps no margin of its own, and the wires and scan flops of the
placed design then took the last 100 ps. Two further causes sat in the
layout settings. The layout barred SLVT cells, so repair swapped the SLVT
cells of synthesis for slower ones (their share fell from 9.1% to 2.3%), and
placement ran no setup repair at all.

Fixes, all in one run:

* Synthesis works with a late derate 10% above the layout's (1.15 against
  1.05), so it builds adders for the time that placement leaves.
* The layout may use SLVT cells. Their share is held to the 25% limit by
  ``make targets``.
* Placement repairs setup after ``repair_design``, without pin swaps.
* The RTL of the same commit also stages the geometry step check, the
  azimuth sum and the output fill, and loads the input unit's frame settings
  through a clock gate, so the late port signals reach one enable pin instead
  of about 200 flop enables. The settings still load on the edge that accepts
  the frame's first beat, so the commit rule of the interface note holds (the
  message of commit 927dd5e says otherwise, wrongly).

.. list-table::
   :header-rows: 1

   * - 
     - r02 base
     - r03 base
     - r02 strip
     - r03 strip
   * - Cells after synthesis
     - 41,915
     - 46,394
     - 41,915
     - 46,394
   * - Registers
     - 9,628
     - 10,859
     - 9,628
     - 10,859
   * - SLVT share after synthesis
     - 7.3%
     - 6.1%
     - 7.3%
     - 6.1%
   * - WNS at SS
     - -105.6 ps
     - +16.7 ps
     - -122.8 ps
     - +11.8 ps
   * - TNS at SS
     - -5.29 ns
     - 0
     - -8.64 ns
     - 0

Setup repair after placement resized 11,474 cells, 7,819 of them by a
threshold-voltage swap, so the figures above include it. Before that repair
the same placement read WNS -42 to -52 ps over three placement seeds (TNS
-0.23 to -0.67 ns), with the detector's adders still the worst paths. That is
just outside 5% of the period at the flow's own seed, and repair closes the
rest by sizing alone.

The standard-cell area after synthesis grew from 6,286 to 6,901 um2, about
half of it from the extra pipeline registers and half from faster adders.
The die grew with it, since it is sized from the netlist. The sign-off
bench and mutants checks passed on this RTL before the run.

The larger netlist also settles the row's fit (design review DR7). The die is
now 228.096 x 142.560 um, the row needs 217.26 um at the planned channel
density of 65% against a core width of 227.02 um, and the strip is 6.21 um
deep. Band density is 54.9% in the base and 61.4% in the strip after repair.
