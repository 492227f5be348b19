Run r22: release 1.2, the 1.25 GHz grade, signed off from one clean checkout
==============================================================================

Both revisions of the grade were built and signed off in one clean clone,
started at commit 99e970d with an empty ``build/``, on 8 layout threads and
4 to 6 sign-off jobs, from 12:21 to 14:10 with other work on the machine:

.. code-block:: sh

   make signoff RELEASE=1.2 SIGNOFF_ARGS=--record
   make signoff RELEASE=1.2 VARIANT=strip SIGNOFF_ARGS=--record
   signoff run signoff/mld_1250.toml -j 4 --release --out build/signoff/release-1250-base
   signoff run signoff/mld_1250_strip.toml -j 6 --release --out build/signoff/release-1250-strip
   make views-readback RELEASE=1.2 [VARIANT=strip]

The base's run built release 1.1's base on the way (the reference of its
``[frozen]`` table), and the strip's runs built release 1.1's strip and the
views of both release 1.1 revisions (the check of the grade's inputs).

Two own checks failed in the strip's first run
----------------------------------------------

The command passed the strip (30 checks), and so did the scan flushes, the
four-state check, the clock-tree check and both pin comparisons. Two of the
project's checks failed on faults of their own:

* ``targets`` found 3 of 15 clock-gate test enables on ``scan_en``. The last
  repair had rebuilt the strip's ``scan_en`` tree with CKINVDCx20 cells in
  its inverter pairs, and the tracer took only ``INV*`` cells as inverters.
  With ``CKINV*`` too it finds 15 of 15, and an undriven test enable planted
  in a copy still fails it (commit fcaf0de).
* ``release-1.1-inputs-check`` compared the base's pin file before anything
  had written it, since it built only the strip's views. The sizing and the
  strip's pin file were equal to release 1.1's build. It now builds both
  revisions' views (commit caa0f06).

The clone was moved to caa0f06, which changes neither a layout input nor a
sign-off configuration, so make rebuilt nothing, and the strip's ``make
signoff`` ran again with every check passing. The base's run at 99e970d had
passed every own check already, and both release runs are at caa0f06.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks, every own check passed
     - SIGNOFF PASS, 30 checks, every own check passed (second run)
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks (faults 6 of 6, record 19 of 19)
     - SIGNOFF PASS, 31 checks (faults 2 of 2, record 19 of 19)
   * - Setup at SS, hold at FF
     - +38.2 ps, +10.2 ps
     - +15.8 ps, +10.3 ps
   * - Worst setup path at SS
     - a lane byte product (``u_lane[1].u_unit.byte_product``)
     - a lane sum (``u_lane[0].u_unit.sum_low``)
   * - Port registers from the mean clock arrival (window 40 ps)
     - 7.0 ps
     - 9.3 ps
   * - Mean ``clk`` arrival at SS, TT and FF
     - 248.3, 185.4, 150.6 ps
     - 268.3, 199.3, 161.3 ps
   * - ``clk`` skew at SS and FF (targets)
     - 27.9 ps, 25.7 ps
     - 26.7 ps, 25.0 ps
   * - Clock slew at TT, worst pin
     - 46.4 ps
     - 45.2 ps
   * - Static IR drop, VDD and VSS
     - 1.59%, 1.45%
     - 1.59%, 1.45%
   * - Power on the 800 ps workload
     - 107.7 mW, 84.0 mW of it the SRAMs
     - 107.7 mW
   * - DRC
     - 0 in 69 of 345 windows; 55,713 markers in 15 stock rules not judged
     - 0 in 65 of 322 windows; 54,231 markers in 15 stock rules not judged
   * - Cell area, utilization of the scan-inserted netlist
     - 8,895.5 um2, 50.4%
     - 8,859.1 um2, 55.5%
   * - ``make views-readback``
     - every view read back at SS, TT and FF; 2,764 port slacks in each
       mode and corner within 0.002 ps
     - every view read back at SS, TT and FF; 2,764 port slacks in each mode and corner within 0.001 ps

Excerpts::

    SIGNOFF PASS mld-base-1250: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff 1.2 base: the command and every own check passed
    SIGNOFF PASS mld-strip-1250: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff 1.2 strip: the command and every own check passed
    SIGNOFF PASS mld-base-1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS mld-strip-1250: 31 passed; not applicable: antenna, rebuilt, levels

SRAM paths
----------

Timed with the command's SS parasitics (``scripts/path_groups.tcl``), with
the SRAMs' 10% derate and with it raised to 1.36, the ratio of the tree's
delay at SS to TT. These rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * -
     - Base, 10%
     - Base, 1.36
     - Strip, 10%
     - Strip, 1.36
   * - Setup at the SRAM inputs
     - +132.9 ps
     - +119.9 ps
     - +130.7 ps
     - +117.7 ps
   * - SRAM reads
     - +188.2 ps
     - +131.5 ps
     - +212.2 ps
     - +155.5 ps

The same timing puts the strip's endpoints under 30 ps in four groups:
lane sums (+15.8 ps), detector squares (+19.2 ps), upper lane sums
(+21.3 ps) and lane byte products (+24.0 ps). The base has none under 30 ps.

Release 1.1 in the same checkout
--------------------------------

Release 1.1's two finished layouts, built in this clone on the way, equal
run r19's byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of ``final.def``
   * - Release 1.1 base (``build/eco/base``)
     - 1948fc5a4516e97b4e23007f1ccd145f
   * - Release 1.1 strip (``build/eco/strip``)
     - a989f4d1f8759492d9a4792c1b779ed2

Not run here
------------

Release 1.1's own sign-off was not run again in this clone. The figures of
``runs/signoff.csv`` for ``mld-base-1250`` and ``mld-strip-1250`` are this
run's.
