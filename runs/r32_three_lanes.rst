Run r32: the bench at three lanes
=================================

The design is built with two resampler lanes. Lane ``i`` of ``LANES`` starts
at ``p + i*v + i*(i-1)/2*a`` (specification, section Geometry), and the
geometry unit holds the share ``i*(i-1)/2`` as a constant per lane. A fault
that takes it as ``i*(i-1)/3`` passed every test in CI. At two lanes both
forms give 0 for lanes 0 and 1, so no output of the design as built can show
it. At three lanes lane 2's share is 1 against 0, and lane 2's position is
off by one step change ``a``.

Hand runs
---------

These ran in the working tree on release 1.4's sources, with ``LANES`` set
in a copy of the package, in the simulator at seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Eleven tests of the bench (all but ``test=saturation``), three lanes,
       888 ps, clean and with the fault
     - all pass in both: the bench's step changes are 2.0e-7 column
       (``test=workload``), 2.0e-6 and -4.0e-6 (``test=frames``) and 1/4096
       (``test=steps``), against 1/32 column for one kernel phase
   * - ``make bench-lanes RELEASE=1.4`` on a copy of the tree with the fault,
       800 ps
     - every test of the bench passes at three lanes; the lane bench fails
       at three lanes and passes at two
   * - Lane bench at three lanes, seeds 2 to 6, clean and with the fault
     - clean: no error at any seed; with the fault: fails at every seed
   * - Every test of the bench and the lane bench at one lane, 800 ps
     - all pass but ``test=workload``: input rate 2.8794 samples a cycle,
       below 4, as the specification's section Throughput foresees for one
       lane
   * - ``make bench-lanes`` with no bench test, and with the package's
       ``LANES`` line respaced
     - both fail: "no bench test", "no single LANES setting in the
       package"

The lane bench (``tests/lanes/tb_lanes.sv``) drives the block's ports with
four curved frames of three lines each, step changes of 3/128, -5/128,
0.0107 and -0.0171 column (0.34 to 1.25 kernel phases), starts and steps
that keep every step of each line in (0, 4] columns, and record offsets of
up to two columns per line. It compares every output beat with the bench's
reference model and ends on ``ERRORS`` as the model has it, with no framing,
length, step or record error and no clamped line. The locked bench is not
changed.

Clean clone
-----------

One clean clone of commit 35d00a9, with an empty HOME and ``THREADS=8``,
built release 1.2's synthesis and release 1.4's base with release 1.3's
base beneath it, whose layouts kept their recorded digests, and ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/mld_power.toml --only faults``
     - faults 13 of 13, the lane fault among them, 506 s
   * - ``make bench-lanes RELEASE=1.4``
     - pass
   * - ``make signoff RELEASE=1.4 VARIANT=base SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks (faults 13 of 13), and every own check passed,
       ``bench-lanes`` among them; 47 min
   * - ``signoff run signoff/mld_power.toml --release``
     - SIGNOFF PASS, 30 checks (faults 13 of 13, record 19 of 19), 32 min
   * - Figures recorded by the command
     - equal to run r31's in every row (setup +35.3 ps, hold +10.5 ps,
       90.18 mW in the window)

Not run
-------

The strip's layout, ``make signoff`` and release run. The strip's configuration gained only the
own check ``bench-lanes``, which is the same for both revisions, and its
figures stay those of run r31. The lane count of one was not made a check.

CI passed 10 of 10 steps in 4.2 minutes on a clean clone of commit 3b79653
with an empty HOME, beside the base's release run.
