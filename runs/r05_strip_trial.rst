Run r05: strip trial through detailed placement
===============================================

The strip outline was placed from the base's scan-inserted netlist of commit
8b10ce4 (``make VARIANT=strip place`` after the base), through global and
detailed placement, to see early what the strip costs (design review DR7).

.. list-table::
   :header-rows: 1

   * - 
     - base
     - strip
   * - Die (um)
     - 228.096 x 142.560
     - 228.096 x 136.350
   * - Scan-netlist cells over rows
     - 49.9%
     - 54.9%
   * - Band density after repair
     - 54.8%
     - 60.8%
   * - Row density after repair
     - 45.0%
     - 49.6%
   * - Legalization displacement, average and largest
     - 0.5 um and 42.8 um
     - 0.5 um and 42.7 um
   * - WNS and TNS at SS, ideal clocks
     - +28.4 ps, 0
     - +16.0 ps, 0

The strip loses 12.4 ps of slack at placement and packs the band to 60.8%,
close to the 60% that the plan foresaw before repair. Legalization moved cells
no further than in the base, so the band still has room. The floorplan check
passed on the strip, and the pin comparison found the 645 west, 581 east and
102 south pins unchanged and the 66 north pins 6.210 um lower in the same
order. The strip has not been routed yet.
