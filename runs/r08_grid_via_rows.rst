Run r08: capping the grid's via stacks
======================================

Run r07 failed DRC on 511 markers, all at the stacked vias that bring the M8
mesh down to the M5 straps. Each stack was as tall as the 1.6 um M8 strap, so
its M6 pads broke the 0.64 um width limit of M6 and its M7 pads the V7
enclosure rule. We capped the stack at four rows of cuts
(``add_pdn_connect -layers {M5 M8} -max_rows 4``) and ran the layout again from
the floorplan, then the drc, ir and slack checks of the sign-off command.

.. list-table::
   :header-rows: 1

   * - 
     - r07 (full stacks)
     - r08 (four rows)
   * - DRC markers beyond a stock block's
     - 511
     - 0
   * - IR drop on VDD
     - 1.37%
     - 2.14%
   * - IR drop on VSS
     - 1.37%
     - 2.02%
   * - Setup slack at SS
     - +28.6 ps
     - +57.6 ps
   * - Hold slack at FF
     - +16.2 ps
     - +15.3 ps

Excerpt::

    FAIL  ir           0 of 2 items passed, 549 s
            fail drop/VDD: 2.1398 % (at most 2), 13.5 mV at u_resample.u_lane[0].u_kernel.u_macro (199.872, 91.008)
            fail drop/VSS: 2.0181 % (at most 2), 12.7 mV at u_resample.u_lane[0].u_kernel.u_macro (199.872, 91.008)
    PASS  drc          3 of 3 items passed, 572 s

Four rows of cuts clear DRC but leave too little via area between the mesh and
the straps, and the drop now peaks at the kernel memories above the line
buffers, which the plan feeds from the M5 straps alone. The deck ran on 69 of
345 windows, as the command samples a large die, so a clean DRC here covers
those windows. The capped grid is not committed. The next run tries six rows,
which keeps the M6 pads under 0.64 um, and more M5 to M8 connections over the
kernel memories if the drop is still over.
