Run r25: release 1.3 signed off from one clean checkout
=======================================================

Both revisions of release 1.3 were built and signed off in one clean clone
of commit e564c1d with an empty ``build/``, on 8 layout threads and 4
sign-off jobs a run, from 20:10 to 22:10 with other work on the machine
(CI of commit b359a79 in another clone, then up to three sign-off runs at
once):

.. code-block:: sh

   make signoff RELEASE=1.3 SIGNOFF_ARGS=--record
   make views RELEASE=1.3 VARIANT=strip
   make eco RELEASE=1.2 VARIANT=strip
   make views-readback RELEASE=1.3 [VARIANT=strip]
   make signoff RELEASE=1.3 VARIANT=strip SIGNOFF_ARGS=--record
   signoff run signoff/mld_spare.toml -j 4 --release --out build/signoff/release-spare-base
   signoff run signoff/mld_spare_strip.toml -j 4 --release --out build/signoff/release-spare-strip

The base's run built release 1.2's synthesis (whose choices release 1.3's
synthesis follows) and release 1.2's finished base (the reference of its
``[frozen]`` table). A first start at b359a79 did not build that base,
because the Makefile named it after the variable that lists the sign-off's
inputs. It was stopped during placement and the clone moved to e564c1d,
which changes only that order. The floorplan check of both revisions on
their placed and finished layouts ran in the same clone by hand, since
``make signoff`` does not include it.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks, every own check passed
     - SIGNOFF PASS, 30 checks, every own check passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks (faults 11 of 11, record 19 of 19)
     - SIGNOFF PASS, 31 checks (faults 4 of 4, record 19 of 19)
   * - Setup at SS, hold at FF
     - +28.9 ps, +10.2 ps
     - +13.3 ps, +10.2 ps
   * - Worst setup path at SS
     - the pass-through input ``pt_in_data[100]`` into its first stage
     - a lane sum (``u_lane[1].u_unit.byte_sum[3][0]`` to ``sum_high[29]``)
   * - Port registers from the mean clock arrival (window 40 ps)
     - 7.4 ps
     - 7.4 ps
   * - Mean ``clk`` arrival at SS, TT and FF
     - 256.7, 190.1, 153.2 ps
     - 258.6, 193.5, 157.5 ps
   * - ``clk`` skew at SS and FF (targets)
     - 29.4 ps, 24.4 ps
     - 26.5 ps, 23.6 ps
   * - Clock slew at TT, worst pin (clock-tree check)
     - 42.7 ps
     - 46.3 ps
   * - Static IR drop, VDD and VSS
     - 1.59%, 1.45%
     - 1.59%, 1.45%
   * - Power on the 800 ps workload
     - 108.2 mW, 84.0 mW of it the SRAMs
     - 108.2 mW, 84.0 mW of it the SRAMs
   * - DRC
     - 0 in 69 of 345 windows; 56,188 markers in 14 stock rules not judged
     - 0 in 65 of 322 windows; 54,207 markers in 14 stock rules not judged
   * - SLVT share of the layout
     - 9.1% of 61,232 cells
     - 4.8% of 62,609 cells
   * - Bench, coverage, mutants at 800 ps
     - 16 of 16; 99.8% and 99.3%; 93.3% and 100%
     - the same RTL and bench
   * - ``make scan-enable-tree``
     - 8 levels, 703 cells; hold +39.3 ps at FF on 10,911 loads; slew
       138.9 ps; setup in shift +5.46 ns
     - 8 levels, 729 cells; hold +33.9 ps at FF on 10,911 loads; slew 138.8 ps; setup in shift +5.50 ns
   * - ``make revision-swap``
     - 0xFE and 0x03 proved
     - 0xFE and 0x03 proved
   * - Floorplan check, placed and finished
     - all passed; reach 23.7 um and 41.0 um (38.9 um finished); band
       55.2% and 59.0%
     - all passed; reach 22.6 um and 38.6 um (37.0 um finished); band
       62.3% and 65.6%
   * - ``make views-readback``
     - every view read back at SS, TT and FF; 2,764 port slacks in each
       mode and corner within 0.002 ps
     - every view read back at SS, TT and FF; within 0.001 ps

Every planted fault of the base's configuration was caught (10 of 10, and
11 of 11 with the one planted only at a release), among them the new ones: a spare gate swapped, the top grid row lowered, a
cut spare chain, the scan_en tree's top made of small buffers, and a
revision bit moved ahead of ``make revision-swap``. The strip's four (a spare gate swapped and a doubled pool, both on the floorplan check, and two pin moves) were caught too.

Excerpts::

    SIGNOFF PASS mld-base-spare: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff 1.3 base: the command and every own check passed
    SIGNOFF PASS mld-strip-spare: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff 1.3 strip: the command and every own check passed
    SIGNOFF PASS mld-base-spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mld-strip-spare: 31 passed; not applicable: antenna, rebuilt, levels
    PASS scan_en tree: hold 39.3 ps at FF on all 10911 loads, slew at most 138.9 ps of 150.0
    PASS scan_en tree: hold 33.9 ps at FF on all 10911 loads, slew at most 138.8 ps of 150.0
    REVISION mask ff: moved netlist equal to the RTL with the changed revision
    REVISION mask 02: moved netlist equal to the RTL with the changed revision

SRAM paths
----------

Timed with the command's SS parasitics (``scripts/path_groups.tcl``), with
the SRAMs' 10% derate and with it raised to 1.36. These rest on
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * -
     - Base, 10%
     - Base, 1.36
   * - Setup at the SRAM inputs
     - +234.3 ps
     - +221.3 ps
   * - SRAM reads
     - +166.1 ps
     - +109.5 ps

Release 1.2 in the same checkout
--------------------------------

Release 1.2's two finished layouts, built in this clone, equal run r22's
(commit a9985f6's) byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of ``final.def``
   * - Release 1.2 base
     - ef187b8b41d3de2559244c1878f6ce96
   * - Release 1.2 strip
     - c67a1443641c894e3e458ac7155bb8b4

Release 1.1's two finished layouts, built in the same clone for the check
of the grade's inputs (``release-1.1-inputs-check``), equal run r19's too
(base 1948fc5a4516e97b4e23007f1ccd145f, strip
a989f4d1f8759492d9a4792c1b779ed2).

Not run
-------

* Release 1.2's sign-off was not run again with the changed bench. Its
  bench is release 1.1's files, whose sign-off bench, coverage and mutants
  pass in CI, and ``make bench-800 RELEASE=1.2`` passes all 12 runs.
* The strip's SRAM paths were not timed apart.
