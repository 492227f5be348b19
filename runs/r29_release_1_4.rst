Run r29: release 1.4 signed off from one clean checkout
=======================================================

One clean clone of commit 1dde83e, with ``make signoff RELEASE=1.4
SIGNOFF_ARGS=--record`` for the base and, once the base's layouts were
done, for the strip in the same checkout. Each build made release 1.2's
synthesis, release 1.4's layout of its revision, release 1.3's layout of
the revision by the sub-make that gives the ``[frozen]`` start, and then
ran the sign-off command and the own checks. The first sign-off runs of
both revisions ended SIGNOFF FAIL on their faults check alone (below). The
faults and two checks' options were mended in commit 487bde8, the clone was
fast-forwarded to it, and ``make signoff`` ran again in the same checkout.
It rebuilt no stage, since no stage's inputs had changed. The first
``signoff run --release`` of the base was stopped once it was seen that its
one release-only fault, a long clock wire under the clock-tree check,
could not pass on the clean base, whose clock-tree check stands open. That
fault moved to the strip in commit e8c21d3, and ``signoff run --release``
then ran on both revisions at that commit, in the same checkout. The
strip's passed. The base's failed on one fault: with the finished netlist
tied at one gate's enable, ``make eq-final`` found its stamp, written by
the own checks, newer than the stamp's inputs, which did not list that
netlist, and proved nothing. Commit 819fe06 lists it, as the metal
change's proof does. Pulling that commit also brought the clock-tree
script's new comment, so make ran that stage again in the checkout. Its
database came out unchanged, since the routing stage's stamp of it did not
change, and no later stage ran. The base's release run at 819fe06 was
stopped during its faults: the fault's copy of the project lacks the
layout databases, so make, now seeing the netlist as an input, set about
making the layout again there, which would have replaced the planted
netlist. Commit b746514 has the fault remove the proof's stamp and keep
the netlist from being remade, and the base's release run ran again at
that commit.

Start
-----

Release 1.3's finished layouts, built again in this checkout by the
sub-make, have the digests recorded with release 1.3:

.. code-block:: text

   base/final.def: OK
   strip/final.def: OK

Development layouts
-------------------

The working tree laid release 1.4 out twice before the clone, at commit
b388840 and then with the ``scan_en`` leaf step. What they showed:

- ``make scan-enable-tree`` failed on both finished revisions of b388840,
  with 184.9 ps (base) and 189.9 ps (strip) of slew at write-word flops of
  the line banks against the tree's 150 ps. Repair's hold buffers fill the
  channels between the line banks, and legalizing had pushed leaves 30 to
  40 um from the middle of their loads (three in the base, two in the
  strip), one of them into the next channel. An earlier reading of 179 ps had been put down to the macro
  gates' test enables, whose move to the nearest leaf did not mend it.
- A first step sized the leaves on the placed estimate before repair, with
  a target of 100 ps. There it stepped 344 of 567 leaves and read the worst
  routed leaf at only 101.7 ps, so the step moved to after repair, where
  the estimate read 126 to 212 ps on the seven bad leaves of the strip and
  122 ps or less on every other leaf. At a target of 120 ps it stepped 19
  leaves of the base and 4 of the strip. ``scan_en_tree_0_75`` of the base
  stays at 127.5 ps on the estimate as a BUFx16f, and the log names it.
- The step took hold from the pin at FF down from 24.1 to 17.5 ps in the
  routed base. The estimate after the step read 41.2 ps against the delay
  stage's target of 25 ps, so no delay cell was added.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` tree, finished layout
     - b388840 base
     - b388840 strip
     - r29 base
     - r29 strip
   * - Worst slew at SS (bound 150 ps)
     - 184.9 ps
     - 189.9 ps
     - 130.7 ps
     - 146.0 ps
   * - Hold from the pin at FF
     - 24.1 ps
     - 31.4 ps
     - 17.5 ps
     - 40.9 ps

Clock tree
----------

The targets check's ``clk`` skew (earliest early to latest late arrival,
OCV derates off):

.. list-table::
   :header-rows: 1

   * - Layout
     - Base, SS
     - Base, FF
     - Strip, SS
     - Strip, FF
   * - b388840
     - 30.1 ps
     - 27.7 ps
     - 31.3 ps (balance)
     - 26.0 ps (balance)
   * - r29
     - 33.5 ps
     - 31.0 ps
     - 30.9 ps
     - 23.3 ps

The balance ended at 33.3 ps in the r29 base, against 30.0 ps on b388840's
base, with the extreme-pin step finding no move at once. Both ends of the
range are held by flops behind the geometry gate: its subtree's leaves lie
12 ps apart, and a flavour move shifts a leaf by about 10 ps, which
overshoots either way. Each pin's early reading is 18 to 21 ps below its
late one, so the tree's own spread has about 10 ps. The target stays open
in ``signoff/pending`` with the attempts of run records r28 and r29.

The clock-tree check failed the r29 base in both modes on the inputs of
two leaf buffers, at 67.3 ps of slew at TT against 60 ps (77.3 ps at SS).
Their driver, ``clkbuf_6_2__f_clk_root8316``, is a BUFx8 in the fastest
flavour that feeds twelve leaves and the gates of line banks 0 and 1,
which hang on its net. A larger driver would have to be placed and its net
routed again, which the balance's flavour moves cannot do. The strip
passed. Sign-off's clocks and electrical checks passed in both.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - First ``make signoff`` (recording), 1dde83e
     - SIGNOFF FAIL: 29 passed, faults failed
     - SIGNOFF FAIL: 29 passed, faults failed
   * - ``make signoff`` (recording), 487bde8
     - SIGNOFF PASS, 30 checks (faults 12 of 12); own checks: targets and
       clock-tree check failed, both in ``signoff/pending``
     - SIGNOFF PASS, 30 checks (faults 4 of 4); own checks: targets
       failed, in ``signoff/pending``
   * - ``signoff run --release``
     - e8c21d3: SIGNOFF FAIL, faults 11 of 12; 819fe06: stopped in its
       faults; b746514: SIGNOFF PASS, 31 checks (faults 12 of 12, record 19 of 19)
     - e8c21d3: SIGNOFF PASS, 31 checks (faults 5 of 5 with the long clock
       wire, record 19 of 19)
   * - Power in the window (goal 95.0 mW)
     - 91.3 mW
     - 90.3 mW
   * - Setup at SS, hold at FF
     - +23.3 ps, +9.2 ps
     - +23.6 ps, +10.0 ps

The first runs' faults check failed on three entries whose command did not
pass on the clean copy, or did not fail on the fault:

- ``slvt_netlist_power`` ran the whole targets check, which fails on the
  open skew rows. It now judges the SLVT rows alone (``TARGETS_ONLY``).
- ``enable_tree_weakened_power`` timed the placed tree on its estimate,
  which reads 159.8 ps at one level-2 input (a 105 um level-3 net) on the
  clean layout. The fault now weakens the leaves, and the check judges the
  scan-enable pins alone (``TREE_SLEW_AT=loads``): 133.1 ps clean, 339.0 ps
  with the fault.
- ``strip_spare_pool_doubled_power`` doubled the pool, which left release
  1.4's netlist at 55.8% of the strip's rows, inside the 56% bound. The
  fault now adds three pools (56.5%).

Own checks
----------

The own checks of ``make signoff`` on the same layouts, in the run at
487bde8 (the first run's own checks, stopped partway when the faults were
mended, gave the same results as far as they went):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Scan flush, scan-inserted and final netlists
     - pass, 8 chains of 1,363 or 1,364 flops, 42 of 42 gates on ``scan_en``
     - pass
   * - Four-state reset check
     - pass
     - pass
   * - Targets
     - FAIL: ``clk`` skew 33.5 ps at SS and 31.0 ps at FF; every other row
       met (utilization 50.3%, SLVT 5.9% of the layout)
     - FAIL: ``clk`` skew 30.9 ps at SS; every other row met (55.4%, 5.1%)
   * - Clock-tree check
     - FAIL: 67.3 ps of slew at TT on two leaf inputs
     - pass, 53.3 ps at TT
   * - Floorplan check, placed and finished, with the pool's reach
     - pass: 23.5 um and 38.6 um
     - pass: 22.6 um and 36.8 um
   * - ``make scan-enable-tree``
     - pass: hold 17.5 ps at FF, slew 130.7 ps
     - pass: hold 40.9 ps, slew 146.0 ps
   * - ``make revision-swap`` from 0x02
     - pass
     - pass
   * - Pins against release 1.1's pin files (``pins-release``)
     - pass
     - pass; the two revisions' finished pins compared too
   * - Equivalence: synthesized, placed and final netlists
     - pass (``eq``, ``eq-place``, ``eq-final``)
     - pass (``eq-final``)
   * - Every bench test at 800 ps (``bench-800``)
     - 12 of 12
     - 12 of 12
   * - The strip's re-fit of the base's final netlist (``refit-check``)
     - -
     - pass
   * - Release 1.1's inputs of the grade (``release-1.1-inputs-check``)
     - -
     - pass, after release 1.1 was built in the same checkout

Release 1.4's power over the whole run came from ``make power-whole
RELEASE=1.4`` in the same checkout after the sign-off, and the views were
read back at SS, TT and FF by ``make views-readback RELEASE=1.4`` (every view of both revisions read back).

Power
-----

The power check of each recording run, in the window of the power limits
(7,100 to 9,000 ns of the workload at 800 ps, SS), against release 1.3.1's
in the same window (run record r28). Over the whole run, ``make
power-whole RELEASE=1.4`` on the same layouts against run r27's figures.

.. list-table::
   :header-rows: 1

   * - mW
     - Base, 1.3.1
     - Base, 1.4
     - Strip, 1.3.1
     - Strip, 1.4
   * - Window (``power_mw``, goal 95.0)
     - 121.72
     - 91.34
     - 121.48
     - 90.33
   * - Macros
     - 84.47
     - 56.40
     - 84.59
     - 56.41
   * - Sequential
     - 15.57
     - 13.71
     - 15.34
     - 13.47
   * - Combinational
     - 16.80
     - 16.17
     - 16.11
     - 16.13
   * - Clock tree
     - 4.87
     - 5.06
     - 5.44
     - 4.32
   * - Leakage (part of the above)
     - 2.14
     - 2.10
     - 2.02
     - 2.05
   * - Whole run
     - 108.18
     - 65.92
     - 108.17
     - 65.22

Over the whole run the base takes 65.92 mW (macros 44.47, sequential 9.09,
combinational 8.46, clock tree 3.91, leakage 2.17) and the strip 65.22 mW
(44.47, 8.92, 8.42, 3.41, 2.10).

Of the macros' 56.4 mW in the window, 38.4 mW are the limits' per-macro figures, which
the gates cannot touch, and 18.0 mW come from the kit's model, against
46.1 mW in release 1.3.1, so the macro gates took 28.1 mW. The sequential
figure fell by 1.9 mW, most of it the register groups below, and the
rebuilt clock trees moved by +0.2 mW (base) and -1.1 mW (strip).

By unit in the base's window, summed from ``power/instances.tsv`` by
``scripts/power_by_unit.py`` (the model's part of each macro only, as in
run record r28):

.. list-table::
   :header-rows: 1

   * - mW (instances)
     - Release 1.3.1
     - Release 1.4
   * - ``u_azimuth`` (nine macros)
     - 36.30
     - 11.25
   * - ``u_resample`` (four macros)
     - 18.97
     - 14.31
   * - Top level (combinational cells, clock tree, port buffers)
     - 21.70
     - 21.22
   * - ``u_passthru``
     - 1.64
     - 1.67
   * - ``u_range``
     - 1.30
     - 1.09
   * - ``u_geometry``
     - 0.88
     - 0.89
   * - ``u_detect`` (four)
     - 1.67
     - 1.65
   * - ``u_slc_in``, ``u_out``, ``u_regs``, ``u_apb``
     - 0.84
     - 0.84
   * - Sum
     - 83.30
     - 52.93

The register groups behind the new gates, in the base's window (``--by
register``):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Release 1.3.1 (mW)
     - Release 1.4 (mW)
   * - azimuth line-bank captures
     - 812
     - 1.12
     - 0.32
   * - azimuth sum-bank captures
     - 256
     - 0.42
     - 0.28
   * - ``u_range.cfg``
     - 176
     - 0.21
     - 0.00
   * - ``u_azimuth.frame_cfg``
     - 168
     - 0.20
     - 0.00
   * - ``u_azimuth.out_cfg``
     - 165
     - 0.20
     - 0.00
   * - ``u_resample.line_head``
     - 161
     - 0.19
     - 0.00
   * - ``u_resample.line_next``
     - 161
     - 0.19
     - 0.00

The groups left ungated load in most cycles of the window: the lanes' byte
products (1.12 mW), the pass-through's first stage (0.93 mW, behind its
gate already), the resampler window and the lanes' columns.

CI
--

``.ci/run`` on a clean clone of commit 6d3e52f with an empty HOME, beside
both revisions' release runs: 9 passed, 0 failed, in 416 s.

What was not checked
--------------------

- The two open targets (``clk`` skew in both revisions and the base's
  clock slew) stand in ``signoff/pending``. The skew had five tree changes
  across runs r28 and r29. The slew had none, since a larger driver needs
  the net routed again, which no stage after routing does.
- The ``scan_en`` tree fault of release 1.4 judges the scan-enable pins
  alone on the placed tree, so the estimate of the upper levels is not
  judged there. The routed tree is judged whole by ``make
  scan-enable-tree``.
- The SLVT fault judges the SLVT rows alone, so the targets check's other
  rows have no planted fault in release 1.4's configuration. They have
  none of their own in the older releases either, except the clock-gate
  rows (the scan check's fault).
- Release 1.3's sign-off was not run again after the change to
  ``flow/cts.tcl`` and ``flow/settings.tcl``. Its layouts, rebuilt by the
  sub-make, equal the recorded digests, which the sub-make checks.
- The older releases were not signed off again after release 1.4's
  changes to shared scripts.
