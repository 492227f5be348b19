Run r30: release 1.4 with the response word kept through a core reset
=====================================================================

Release 1.4's register file cleared ``ack_rdata`` and ``ack_err`` in the
core reset, whatever the state of the handshake. The bridge takes the
response word at the first ``pclk`` edge at which its synchronizer shows
the acknowledge, and sees the core reset only through a synchronizer of its
own, so a core reset that falls between about the first and the third
``pclk`` edge of a read's access phase cleared the word while the bridge was
taking it. The read then ended ``OKAY`` with 0x00000000. The bench's new
sweep (``tb/reset_read_bench.patch``, in ``test=reset_sweep``) cuts a read of
``ID`` with ``rst_n`` in quarter-``pclk`` steps over its first eight
``pclk`` cycles:

.. code-block:: text

   longest APB access 4 pclk cycles
   BENCH FAIL: 7 errors
   ERROR: build/power/src/tb/tb_mld.sv:141: 7 errors in test reset_sweep

The word is loaded only with the rise of ``ack``, so
``power/response_word_rtl.patch`` takes its two assignments out of the
reset branch, and a core reset leaves it as it is. With the patch, the
sweep passed at seeds 1 to 3 at 800 and 888 ps, every bench test passed at
800 ps in the simulator (``make bench-800 RELEASE=1.4``), and the four-state
reset check passed, in the working tree.

Both revisions were then laid out afresh: one clean clone of commit
a6b6ecf, with release 1.2's synthesis, release 1.4's base and release 1.3's
base, then release 1.3's strip and release 1.4's strip, each with
``THREADS=8``; ``make signoff RELEASE=1.4 SIGNOFF_ARGS=--record`` for the
base, and for the strip once its layouts were done; then ``signoff run
--release`` on both, in the same checkout. The layouts took 6.7 minutes
(base) and 5.7 minutes (strip), and ``make signoff`` 45 minutes (base) and 54 minutes (strip, which
builds release 1.1 again for its inputs check).

Start
-----

Release 1.3's finished layouts, built again in this checkout, have the
digests recorded with release 1.3:

.. code-block:: text

   base/final.def: OK
   strip/final.def: OK

Sign-off
--------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - ``make signoff`` (recording)
     - SIGNOFF PASS, 29 checks (faults 12 of 12); own checks: targets failed,
       in ``signoff/pending``
     - SIGNOFF PASS, 29 checks (faults 4 of 4); own checks: targets failed,
       in ``signoff/pending``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (faults 12 of 12, record 19 of 19)
     - SIGNOFF PASS, 30 checks (faults 5 of 5, record 19 of 19)
   * - Power in the window (goal 95.0 mW)
     - 90.49 mW (r29: 91.34 mW)
     - 90.83 mW (90.33 mW)
   * - Power over the whole run (``make power-whole``)
     - 65.34 mW (65.92 mW)
     - 65.64 mW (65.22 mW)
   * - Setup at SS, hold at FF
     - +20.5 ps, +9.2 ps (+23.3, +9.2)
     - +21.0 ps, +9.8 ps (+23.6, +10.0)
   * - Synthesized cells
     - 46,875 (46,639)
     - the base's netlist

The last lines of the two release runs:

.. code-block:: text

   base:  PASS  faults       12 of 12 items passed, 193 s
   base:  PASS  record       19 of 19 items passed, 0 s
   base:  SIGNOFF PASS mld-base-power: 30 passed; not applicable: lock, antenna, rebuilt, levels
   strip: PASS  faults       5 of 5 items passed, 516 s
   strip: PASS  record       19 of 19 items passed, 0 s
   strip: SIGNOFF PASS mld-strip-power: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone outside the project's own
folder, and the command counts it out. The bench's 16 items include the
new sweep. The mutants check kept the two survivors of release 1.3.1
(``u_resample.addr_low[0]`` and ``u_azimuth.fetched_word[24]``), whose
proofs stand in ``make formal``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Scan flush, scan-inserted and final netlists
     - pass, 8 chains of 1,363 or 1,364 flops
     - pass
   * - Four-state reset check
     - pass
     - pass
   * - Targets
     - FAIL: ``clk`` skew 31.1 ps at SS (30.0 ps at FF); every other row met
       (utilization 50.3%, SLVT 4.9% of the layout)
     - FAIL: ``clk`` skew 33.0 ps at SS and 34.2 ps at FF; every other row
       met (55.4%, 5.6%)
   * - Clock-tree check
     - pass, 47.0 ps at TT
     - pass, 55.9 ps at TT
   * - ``scan_en`` tree
     - pass: hold 36.8 ps at FF, slew 129.3 ps
     - pass: 46.7 ps, 144.5 ps
   * - Proofs
     - ``eq``, ``eq-place``, ``eq-final`` pass
     - ``eq-final``, ``refit-check`` pass
   * - Revision swap, bench at 800 ps, pins against release 1.1
     - pass
     - pass, with the pin comparison of both revisions and release 1.1's
       inputs
   * - Floorplan check, placed and finished, with the pool's reach
     - pass: 23.7 um and 41.3 um
     - pass: 22.6 um and 36.8 um
   * - Views read back at SS, TT and FF (``make views-readback``)
     - pass
     - pass

Clock tree
----------

The balance step ended at 29.4 ps at SS and 30.0 ps at FF on the base's
routed tree, and at 33.1 ps and 34.2 ps on the strip's, where it found no
cell that narrows the range. The targets check reads the finished base at
31.1 ps at SS, after the hold ECO. The skew row stays open in
``signoff/pending`` with the attempts of run records r28 and r29. The
base's clock slew, 67.3 ps at TT in run r29, reads 47.0 ps on this tree,
so that row is gone.

The early and late arrival of every ``clk`` register and macro clock pin of
both finished layouts, read the way the targets check reads them (derates
off, extracted), put the ends of the range in two places. At SS the
earliest pins hang mostly on ungated leaves, and in the base the latest on
leaves behind release 1.4's register-group gates (line bank 6's capture
gate, the resampler's head and next gates). The registers alone span
31.1 ps (base) and 30.5 ps (strip). At FF the registers span 26.6 and 27.3 ps, and the latest pins are
the clock pins of the resampler's macros (the lane kernels and line
buffers, behind their gates and ``clkbuf_macro`` buffers), up to 7 ps after
the latest register. A fix then has to pull in the gated register leaves at
SS and the resampler's macro branches at FF, which flavour moves alone did
not do. It was not tried in this run.

.. list-table::
   :header-rows: 1

   * - ``clk``, finished layout
     - r29 base
     - r30 base
     - r29 strip
     - r30 strip
   * - Skew at SS, FF (targets check)
     - 33.5, 31.0 ps
     - 31.1, 30.0 ps
     - 30.9, 23.3 ps
     - 33.0, 34.2 ps
   * - Mean arrival at SS (sign-off's clocks check)
     - 292.0 ps
     - 275.2 ps
     - 276.1 ps
     - 279.1 ps
   * - Worst slew at TT (clock-tree check)
     - 67.3 ps
     - 47.0 ps
     - 53.3 ps
     - 55.9 ps

Not run
-------

The older releases were not signed off again. Release 1.3.1 and the
releases before it keep the reset of the response word.
