Run r02: first placement of the trial netlist
=============================================

The netlist of run r01 (two lanes) was placed on the designed floorplan of
both revisions, with scan flops swapped in after the floorplan and eight
chains stitched after a first global placement (``make VARIANT=base place``,
then ``VARIANT=strip``). Timing is at SS with scan flops, clock gates, 5% OCV
and the uncertainties in, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - 
     - base
     - strip
   * - Die (um)
     - 223.344 x 139.590
     - 223.344 x 133.650
   * - Scan-netlist cells over free rows
     - 49.9%
     - 55.1%
   * - Placed utilization with repair buffers
     - 53.0%
     - 58.5%
   * - Band and row density
     - 53.9% and 48.0%
     - 60.7% and 48.5%
   * - WNS and TNS at SS
     - -105.6 ps, -5.29 ns
     - -122.8 ps, -8.64 ns

Worst paths in the base placement::

    u_detect[3].u_unit.square_i[30]$_DFF_P_/D  required 820.71  arrival 926.35  slack -105.64
    u_detect[3].u_unit.square_i[29]$_DFF_P_/D  required 822.60  arrival 927.96  slack -105.35
    u_detect[3].u_unit.square_q[26]$_DFF_P_/D  required 820.76  arrival 918.81  slack  -98.05

Diagnosis:

* The detector forms a 16 by 16 square in one stage, and 73 to 80 endpoints
  fail there.
* The resampler lanes form 16 by 12 products in one stage (85 endpoints in
  the base, 128 in the strip).
* ``s_axis_tvalid`` and ``s_axis_tuser``, which arrive 355 ps into the cycle,
  drive the load enable of about 200 frame-setting flops.
* A few endpoints in the geometry unit's step-change path.

These are RTL pipelining faults, and the plan asks for them to be fixed in the
RTL, not left to repair. The strip revision (design review DR7) loses a
further 17 ps at 60.7% band density, which shows how little slack the strip
leaves.

The macro row fits only with its channels packed to 75%. At the planned 65%
the row needs 224.38 um against a core width of 222.26 um.
