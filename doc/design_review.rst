Gallegos-MLD design review
==========================

The plan was reviewed twice by reviewers who had only the requirements and the
plan. Each finding below was worked through against the plan and the kit's
views before the fix went into the specification. The last column names the
bench run, proof or layout run that shows the fix. Bench runs are named by
their plusargs (for example ``test=workload``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Single-port line and sum banks. At D = 2, L = 6 and 24-column lines
       back to back, with a four-cycle sum loop, the next line reads the sum
       bank in the cycles in which the previous line writes it. No fixed loop
       length avoids it for every D, and tvalid bubbles move the clash.
     - high
     - Design rate of one word every two cycles. Reads on even cycles and
       writes on odd cycles of every bank, a holding register to align
       arrivals, a five-cycle loop, bank selects carried with each word.
     - Assertion in each bank wrapper; unbounded proof of the slot schedule
       (``make formal``); runs ``test=azimuth_d2``, ``test=azimuth_d34``
   * - DR2
     - One-sided resets. A core reset during a write hangs the bus, a short
       core reset replays a held write, an APB reset alone starts a spurious
       core access, and ready stays high for two cycles after the reset pin
       falls.
     - high
     - Each reset synchronized into both domains, a four-phase handshake that
       the core joins only after seeing the request low, ``PSLVERR`` for every
       access during or cut by a core reset, ready low while the synchronized
       reset is asserted, minimum lengths of 40 ns derived in the
       specification.
     - Runs ``test=resets`` and ``test=reset_sweep``
   * - DR3
     - One frame-start switch of the settings. Frame F's last output line is
       resampled with frame F+1's geometry, beats of frame F in the range
       pipeline take F+1's decimation, and a 48-bit field written in two
       accesses can tear.
     - high
     - Staging set and commit register, settings carried with the frame-start
       flag from unit to unit and kept per line buffer, ``PSLVERR`` for kernel
       writes while the engine is not idle.
     - Run ``test=frames``
   * - DR4
     - Steps above the window's reach stall the lanes for ever, steps at or
       below zero move positions behind the window, and taps outside the line
       read stale words.
     - high
     - Output lines end on their count, steps outside (0, 4] columns are
       clamped with a sticky error, a window of four words, edge columns for
       taps outside the line.
     - Run ``test=steps``, with the watchdog
   * - DR5
     - Line-parameter records without framing. A core reset between the two
       beats of a record shifts every later record by one beat.
     - medium
     - Beat index and sequence number in every beat, beats dropped after a
       reset until a beat 0, sequence checks with a sticky error.
     - Run ``test=records``
   * - DR6
     - Input rate depends on the output count per line. At D = 2, 1,024
       columns, two lanes and 1,138 outputs the input runs at 3.6 samples a
       cycle.
     - medium
     - The specification states the full-rate condition. The workload meets
       it, and a second sustained run shows the back-pressure below it.
     - Runs ``test=workload`` and ``test=slow_output``
   * - DR7
     - The strip revision packs the logic band to about 60% before repair.
     - high
     - Density budgeted by region for both revisions, bank address and data
       registers in the channels, the row's fit confirmed at the first
       synthesis, a strip trial through detailed placement.
     - Floorplan check on the placed layout; strip trial in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - A commit during a frame, before its first output line, changes the
       geometry and output count of that frame's later lines.
     - high
     - The committed set is captured once at the frame's first beat and
       handed from unit to unit, and each line buffer keeps its line's copy.
     - Run ``test=frames``
   * - SR2
     - The step change can take the step out of (0, 4] inside a line, where
       the start check does not look.
     - high
     - The last step of the line is checked too. An illegal last step sets
       the step change to 0 for the line and sets ``ERRORS.STEP``.
     - Run ``test=steps``
   * - SR3
     - At D = 2 a line that ends in a half-filled word exceeds the azimuth
       unit's rate and loses a word or the input rate.
     - medium
     - ``LINE_SAMPLES`` must be a multiple of ``4 * D``. A commit with any
       other value answers ``PSLVERR``.
     - Run ``test=registers``
   * - SR4
     - A kernel write accepted on a stale idle bit in the APB domain reaches
       the memory while a lane reads it.
     - high
     - Idleness is tested in the core cycle of the memory write, and the
       refusal returns with the acknowledge.
     - Run ``test=frames``
   * - SR5
     - After a core reset, a leftover record shifts the geometry of every
       later line.
     - medium
     - A flag on a frame's first record. At frame start records are dropped
       until it arrives, older records are dropped and newer ones kept, with
       the previous terms reused meanwhile.
     - Run ``test=records``
   * - SR6
     - One short input line corrupts the running sums for the rest of the
       frame.
     - high
     - The input unit pads a short line with zero samples, cuts a long one,
       and sets ``ERRORS.LENGTH``.
     - Run ``test=stream``

Speed grade review
------------------

The plan of the 1.25 GHz grade was reviewed with the requirements and the
grade's limits before work on it began. Every finding stands and is covered
as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The starting figures left out the strip. Moved to 800 ps, release
       1.1's strip fails 233 endpoints (worst -70 ps), with the position
       recursion, which must stay one cycle, 51 ps short.
     - high
     - Both revisions' figures in the plan. The recursion keeps its latency,
       and its arithmetic or placement changes if it misses.
     - Run r20: placed timing of both revisions at 800 ps by register group,
       the recursion at +16.9 ps (base) and +26.2 ps (strip) with no change;
       ``make formal`` and the bench on the grade's unchanged RTL
   * - G2
     - Drop-in held the pins' shapes and order, not their coordinates, and
       said nothing of the clock's insertion delay, which every interface
       path at chip level sees.
     - high
     - Release 1.1's pin files are inputs of the grade and are compared by
       layer and coordinate. The insertion stays within the bound and is
       given beside release 1.1's.
     - Base ``[frozen]`` ports, pins, pin order and outline against release
       1.1's base; ``make pins-release`` on both revisions (pins and die);
       integration notes, section 1.25 GHz grade
   * - G3
     - The bench clocks at 888 ps unless told otherwise, so power and IR
       drop would come from 1.125 GHz activity with the SRAMs at 1.25 GHz.
     - medium
     - The power workload runs with ``+period_ns=0.8``, and the grid is
       sized again on the grade's netlist and activity.
     - ``power`` and ``ir`` of both grade configurations (run r21), with the
       workload's period in ``[power]``
   * - G4
     - Growth of the netlist and its repair at 800 ps lands in a fixed
       outline, above the utilization that the floorplan check holds.
     - medium
     - Utilization stated from the grade's first synthesis, with a ceiling
       on the strip band after repair.
     - Floorplan check of the grade's placed layouts in CI (50.4% and
       55.5%); band density 65.3% of the 72% ceiling after routing (run r20)
   * - G5
     - The SRAM paths keep about 25 ps at 800 ps, on typical-only views.
     - medium
     - SRAM setup and read slacks listed apart in the records, as
       estimates. The column-sum loop stays at 5 cycles.
     - Sign-off ``slack`` at SS and FF; SRAM paths in run r22 (+132.9 ps
       setup and +188.2 ps read at SS in the base, estimates)
   * - G6
     - A loaded step of 3.5 columns with a step change of 1/256 passes 4
       after 128 outputs.
     - not a fault
     - None. The step of the last output is checked at load, as the
       section Geometry states.
     - Run ``test=steps``, on the grade's RTL
   * - G7
     - Only ``signoff/mld_1250.toml`` is bound to the grade's limits by
       name, so the strip could run under other limits.
     - low
     - The strip's configuration includes ``signoff/mld_1250.limits.toml``.
     - ``signoff/mld_1250_strip.toml``; the strip's sign-off in run r21

Review of the grade's specification
-----------------------------------

The grade's section of the specification, its constraints and its limits
were then reviewed on their own, with the requirements, the floorplan notes
and the integration notes, apart from their writing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - Release 1.1 dropped 1.93% on VDD at the lane 0 kernel SRAM. At 800 ps
       the same grid drops about 2.14%, over the limit of 2%.
     - high
     - The grade's own grid, sized on its netlist and the 800 ps workload
       (section Power and IR drop).
     - ``ir`` of both grade revisions; run r21 (2.13% on release 1.1's grid,
       then the grade's grid)
   * - GR2
     - The strip's path from ``lp_valid`` to the record registers had
       +16.0 ps in release 1.1. With the input budget at 320 ps it could end
       near -37 ps, and a re-fit may only size and buffer.
     - high
     - Layout the grade afresh from a netlist synthesized at 800 ps, and
       time the ``lp_*`` paths at SS with the tree built.
     - Strip sign-off ``slack`` and ``clocks``: +15.8 ps at SS in run r22,
       on a lane sum, not on the ``lp_*`` paths; the ``lp_*`` record
       registers were not among the endpoints under 30 ps at placement
       (run r20)
   * - GR3
     - Keeping the share of the period takes 48 and 44 ps from the chip's
       side of the pass-through bus, which is mostly wire.
     - medium
     - Not taken in the block: the budgets are the specification's limits
       of the grade. The integration notes give the new budgets beside
       release 1.1's.
     - Integration notes, section 1.25 GHz grade
   * - GR4
     - The grade's tree moves the mean insertion delay, so a chip balanced
       to release 1.1 loses part of its input budget and of its hold
       margin, and only SS figures were given.
     - medium
     - The insertion of both revisions at SS, TT and FF, read back from the
       views, beside release 1.1's, with the mean shift.
     - ``make views-readback`` at SS, TT and FF; integration notes, section
       1.25 GHz grade
   * - GR5
     - The SRAM setup margin at 800 ps could be smaller than the error of a
       typical-only view, since the tree is 1.36 times slower at SS than at
       TT.
     - medium
     - The SRAM slacks given apart, as estimates, and timed again with
       the SRAM derate at 1.36.
     - Run r22: at SS with the 10% derate, SRAM input setup +132.9 ps
       (base) and +130.7 ps (strip), reads +188.2 and +212.2 ps; at 1.36,
       +119.9, +117.7, +131.5 and +155.5 ps (``scripts/path_groups.tcl``)
   * - GR6
     - The tree misses its balance aim of 26 ps, and the margin of the
       port registers in the 40 ps window was not measured.
     - medium
     - Quote sign-off's port skew, and hold the tree to the 30 ps bound.
     - Sign-off ``clocks``: port registers within 7.0 ps (base) and 9.3 ps
       (strip) of the mean, run r22; targets check of skew at SS and FF
   * - GR7
     - The hold argument scales skew from SS to FF by 0.59, where release
       1.1 measured 0.80 and 0.88.
     - low
     - Report FF skew against the same 30 ps bound, and hold at FF from
       sign-off.
     - Targets check at FF (25.7 ps base, 25.0 ps strip, run r22); sign-off
       ``slack`` hold at FF in both modes
   * - GR8
     - The bench runs function at 888 ps, so the clock ratio of the reset
       and crossing tests at 800 ps is never simulated.
     - low
     - Run every test of the bench at 800 ps as well.
     - ``make bench-800``: 10 of 12 runs passed at 800 ps in release 1.2.
       ``test=registers`` and ``test=saturation`` failed on their own timing
       assumptions; the design agreed with the model at every register read.
       Both tests were made independent of the clock ratio (run r24), and
       all 12 pass; release 1.3's sign-off runs every test at 800 ps
   * - GR9
     - The strip's sign-off compares logic and pin order with the grade
       base only, and the limits allow any height from 136.3 to 142.6 um.
     - low
     - Compare each grade revision's pin file and die exactly with release
       1.1's, in ``make signoff``.
     - ``make pins-release`` on both revisions, with a planted fault for
       each, and seen to fail on a lowered die (run r20)
   * - GR10
     - A request word from ``pclk`` must settle within the crossing bound,
       now 800 ps.
     - not a fault
     - None. The core loads the word two core cycles after it samples the
       request, and the reverse direction has a ``pclk`` period.
     - Sign-off ``constrained`` and ``crossings``; ``test=resets``

Spare cells review
------------------

The plan of release 1.3 was reviewed with the requirements, the grade's
limits and release 1.2's layouts before work on it began. Every finding
stands and is covered as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The strip stands at 55.54% before spares (7,739 um2 of cells in
       13,934 um2 of rows), so 56% leaves 64 um2. 35 clusters of 14 cells
       with two ``SDFHx1`` each take 56 um2 and 40 take 64 um2, before the
       revision field.
     - high
     - Pool and revision field at most 60 um2, derived from the cell mix in
       the floorplan notes; one flop a cluster.
     - Floorplan check: the pool's area (53.00 um2) against 60 um2, and the
       strip's scan-inserted netlist (55.92%) against 56%, with a planted
       fault (a doubled pool puts the strip above 56%); run r25
   * - S2
     - Two register-bit changes need about 20 cells. A register at the
       south end of channel 0 is about 80 um from the band, so only its own
       channel's cluster is in reach, and 20-cell clusters everywhere put
       the strip at 56.06%.
     - high
     - Reach by region: in the band one whole cluster within 25 um and a
       second within 50 um; one whole cluster in each channel.
     - Floorplan check in both revisions: the mix of every cluster, a whole
       cluster in each channel and the east column, and the reach of every
       band register (planted faults: a swapped spare gate, a lowered grid
       row)
   * - S3
     - The ``pclk`` domain had no spare flop. A state bit in the APB
       bridge would take a ``clk`` spare, an unsynchronized crossing, or a
       ``clk`` spare moved to ``pclk`` in metal inside a ``clk`` part of a
       chain, which misses shift hold by the ``clk`` insertion at FF.
     - medium
     - Two spare scan flops on ``pclk`` beside the bridge, on chain 7's
       ``pclk`` part behind its lockup latch.
     - Scan flush through every chain of both netlists (a cut spare chain
       fails it); floorplan check counts the ``pclk`` spares and that chain
       7's ``pclk`` flops follow its latch; sign-off ``crossings``
   * - S4
     - With ``scan_en`` launched at 0 ps, every scan-enable pin needs it
       after the ``clk`` insertion plus hold, about 150 to 170 ps at FF. A
       tree for slew and fanout is quicker at its near pins, and repair puts
       the delay back as chains (release 1.2's strip: 31 levels, 575 cells).
     - medium
     - A planned tree of even levels under ``dont_touch``, with a delay
       stage at the root sized from the clock tree's FF insertion, and its
       slew checked at SS.
     - ``make scan-enable-tree`` on both finished revisions (levels,
       latency, hold at FF, slew at SS), with a planted fault. Sign-off
       holds ``scan_en`` by case analysis in both modes, so its paths are
       timed only by the flow and this check.
   * - S5
     - The re-fit reads the base's final netlist with no fixed status or
       ``dont_touch``, removes buffers and places afresh, so tie-only spares
       are pulled onto their ties and spare buffers may go. ``[frozen]``
       logic lets buffers differ, so nothing would catch it.
     - medium
     - Mark the spares before buffer removal, and place and fix them on the
       strip's own grid.
     - Floorplan check of the strip: 33 whole clusters with their buffers,
       fixed, in reach; planted fault on the strip's layout; run r25

Review of release 1.3's changes to its plan
-------------------------------------------

Release 1.3 departs from its plan in places: the ``scan_en`` tree is built
anew in even levels, synthesis follows release 1.2's choices, clusters lie
in two rows, and the tree's slew has a bound of its own. Its first layouts
and documents were reviewed again against the plan, apart from the work on
them. The rows below give the findings and how each is covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - The enable was timed from the mean clock arrival, not from the pin
       as the tester drives it. From the pin the first base held -5.8 ps at
       FF, and the delay stage, sized on the other model, had no cell.
     - high
     - Time the enable from a launch at 0 ps at the pin, in the tree stage
       and in the check.
     - ``make scan-enable-tree`` on both revisions: +39.3 ps (base) and
       +33.9 ps (strip) at FF with one ``HB4xp67`` in each (run r23);
       release 1.2's -110.4 and -123.7 ps listed in the README
   * - SR2
     - The check timed 10,821 of 10,908 loads (not the ``pclk`` ones), no
       check timed setup, and the tree stage kept the last path group's
       slack rather than the worst.
     - medium
     - Time the enable on both clocks, fail unless every load is timed, time
       setup in scan shift, take the worst slack.
     - ``make scan-enable-tree``: 10,911 of 10,911 loads, setup +5.46 ns in
       shift at SS; a planted fault (small buffers at the tree's top)
   * - SR3
     - No passing sign-off of release 1.3 existed.
     - high
     - Sign-off of both revisions from one clean checkout.
     - Run r25
   * - SR4
     - Equivalence took each used revision tie as a constant, so a metal
       change of the field was not proved; bits 0 and 5 feed AO332 gates.
     - medium
     - Move the bits in a copy of the finished netlist and prove it against
       the RTL with the changed revision.
     - ``make revision-swap`` (0xFE and 0x03) in both revisions, with a
       planted fault that moves bit 1 ahead of it
   * - SR5
     - Reach was measured to a cluster's middle, and nothing limited how far
       a cluster's cells spread.
     - low
     - Measure to the far corner of the cluster's box; the band grid
       becomes 3 x 9.
     - Floorplan check: 23.7 um (base) and 22.6 um (strip)
   * - SR6
     - The planned tree costs more than release 1.2's repaired one, and
       band density after routing was never checked.
     - low
     - Report the tree's area; the floorplan check leaves fill and decap
       out of its densities, so it holds on a finished layout.
     - Run r23 (87.2 and 90.8 um2; band 59.0% and 65.6% after routing)
   * - SR7
     - The strip's 56% rests on synthesis following release 1.2's choices,
       and nothing stopped a run that did not.
     - low
     - Synthesis stops unless every operator follows the choices; the
       floorplan notes state the dependence.
     - ``make synth RELEASE=1.3``; floorplan check at 56%
   * - SR8
     - The integration notes gave release 1.1's chain lengths and no spare
       list, and the floorplan notes gave every channel 5.4 um of rows.
     - low
     - Bring both up to release 1.3.
     - Integration notes, section Release 1.3; floorplan notes, section
       Spare pool

Metal-only change review
------------------------

The plan of release 1.3.1 was reviewed with the requirements, the whole
plan and a fresh build of release 1.3's base before work on it began. Every
finding stands and is covered as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Rebuilt from register outputs alone, as release 1.1's cone was, the
       ``CTRL`` write select ANDs 14 inputs, and the change needs about 20
       two-input steps, three clusters.
     - high
     - Build the cone on the released netlist's own nets, traced back from
       the D pins of ``u_regs.run``, ``ack_rdata[1]`` and ``errors[4]``,
       each with the function it must have in the proof.
     - ``make cone-proof``: each traced net's function proved over all
       values of its 15 inputs, the edited start netlist proved equal to the
       patched RTL; one flop and seven gates bound in each revision (run
       records r26 and r27)
   * - M2
     - The cluster nearest the ``CTRL`` register in release 1.3's base,
       ``b0_02``, leaves 100 of the band's registers up to 32.5 um from a
       whole cluster once it is used, and the floorplan check fails any
       spare gate that drives a net or leaves its tie.
     - high
     - Take the nearest cluster whose use leaves every band register in
       reach; the floorplan check reads the binding file and measures reach
       over the clusters still whole.
     - ``scripts/metal_binding.tcl`` (``b0_02`` refused with 100 registers
       out of reach, ``b1_03`` taken in the base, ``b1_02`` in the strip);
       the floorplan check of both changed layouts, with a planted fault (a
       bound cell left out of the binding file)
   * - M3
     - Runs r22 and r25 recorded the DEF digests of releases 1.1 and 1.2
       only, and ``RELEASE=1.3.1`` would otherwise have built another start
       (without release 1.2's choices synthesis gives 1,796 more cells).
     - medium
     - Record release 1.3's DEF and GDS digests, build the start by a
       sub-make with ``RELEASE=1.3``, and stop the change when its start
       differs.
     - ``flow/release_1.3/final_digests.txt`` and the start check of every
       ``make signoff RELEASE=1.3.1``, with a planted fault (a changed
       start); run r27
   * - M4
     - Release 1.1's incremental route moved 43 (base) and 53 (strip)
       released nets that it did not touch, clock trunks among them, and
       ``clock_tree`` compares cells, places and sinks, not wires.
     - medium
     - Route the changed nets in a scratch design in which every other net
       is a special net of its own wires, and splice only their wiring back.
     - The splice's comparison of every held net's metal; sign-off
       ``frozen`` with ``nets_rerouted`` against its goal in both revisions
       (run r27)

Review of release 1.3.1's changes to its plan
---------------------------------------------

Release 1.3.1 departs from its plan in places: the reset is tapped wherever
a net of its function stands nearest the cluster, read word bit 1 is split
at the ``AND5`` input with the most setup slack, the proofs read a copy in
which the mask's flop carries the register's name, the scratch route keeps
the clock rule's spacing by blockages, and the GDS carries no time stamp. The
change and its documents were reviewed against the plan by a reviewer with
no part in the work, from the development layouts of run r26. None of the
departures was found wrong. The rows below give the other findings and how
each is covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR1
     - The goal on ``nets_rerouted`` was 22 for 21 changed nets, of which
       19 get new wires, so up to three other nets could move unseen. The
       splice compared the held nets with a DEF written from the database,
       not with the start whose digest was checked.
     - medium
     - Goal at 21; a check of its own compares every net's metal in the
       finished DEF with release 1.3's.
     - ``make compare-wiring``, with a planted fault (one held wire 36 nm
       longer); sign-off ``goals`` (19 of at most 21); run r27
   * - MR2
     - The start check covered the DEF and GDS, while the stages read the
       database and the netlist.
     - medium
     - The rewiring and the slack stage read the checked DEF; the netlist's
       digest is recorded and checked too.
     - The start check, with a planted fault (a changed start); run r27
   * - MR3
     - The integration notes promised a mask list from ``make views``, the
       development base's spare list lacked the new column, and the timing
       section was unfinished.
     - medium
     - The notes name ``make changed-masks``; figures come from the clean
       run.
     - Integration notes, section Release 1.3.1; run r27
   * - MR4
     - The development layouts were built before the last changes to the
       scripts, and the slack figures quoted came from a rerun outside the
       build.
     - medium
     - Sign off from one clean checkout and quote its logs.
     - Run r27
   * - MR5
     - The new paths' timing check had never failed, and it also judged the
       whole design, which is sign-off's.
     - medium
     - The check judges the paths into the changed pins and into and out
       of the mask's flop only, at SS, TT and FF in both modes.
     - ``make metal-timing``, with a planted fault (an impossible minimum
       delay on the mask's next state)
   * - MR6
     - The mask list took M1 and the supply layers (V7 to M9) as metal
       that may change.
     - low
     - Fail on M1, V7, M8, V8, M9 and V9 as on a base layer.
     - ``make changed-masks``: 12 layers differ, M2 to M7 and V1 to V6
   * - MR7
     - The floorplan check took the binding file on trust: a bound cell of
       another cluster would have passed.
     - low
     - Fail a bound cell outside the named cluster, or one that drives
       nothing; apply the binding to the finished layout only.
     - Floorplan check of both finished layouts, with a planted fault (a
       bound cell left out of the binding file)
   * - MR8
     - Three statements of the documents were not true of the code: the
       traced read net, the proof of every traced net, and the ``AND5``'s
       terms.
     - low
     - Reworded.
     - Specification, section Saturation mask as a metal-only change;
       floorplan notes, section Metal-only change
   * - MR9
     - The bench's author saw the RTL patch before writing the tests, the
       same-cycle expectation rests on ``CTRL`` and ``ERRORS`` writes taking
       effect in one core cycle, and no drawn mutant fell in the new logic.
     - low
     - Six hand-made variants of the new lines run against the bench; the
       weakness stays listed.
     - Run record r26 (every variant caught); README, section Status

Power recovery review
---------------------

The plan of release 1.4 was reviewed with the requirements, the whole plan,
release 1.3.1's sources and scripts, a fresh build of release 1.3.1's base
and two power runs on it (the whole workload and the imaging window) before
work on it began. Every finding stands and is covered as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock-tree step takes each macro's clock net off the pin before
       the tree is built and looks for that net's leaves afterwards. Behind
       a gate that net is the gate's output, with no leaves, so the step
       stops. A bare ICGx1 into the 25 fF pin gives about 357 ps of slew at
       SS and moves the pin's arrival by tens of ps against a 30 ps bound.
     - high
     - The gate is hung with its macro: its clock input leaves the net
       before the tree is built, and afterwards the gate is placed beside
       the nearest leaf that clocks flops and fed from the net that drives
       that leaf, with the BUFx8 macro buffer beside it, between gate and
       pin. Arrival and slew at each gated macro and each gate enable's
       slack are read after the tree, before routing.
     - ``cts_func_macro_gates.rpt`` of each revision; the clock-tree check
       (slew at every clock pin, each macro's arrival against the mean) and
       the targets check's skew at SS and FF in both revisions (run records
       r28, r29 and r31). In run r31 the gated macros sat within 8.6 ps
       (base) and 12.3 ps (strip) of the mean arrival at every corner, and
       the skew read 29.3 and 26.9 ps at SS, 25.4 and 26.5 ps at FF
   * - P2
     - Gates that synthesis infers come with their test enable on a tie
       cell, and the scan swap connects only flops, so a flop behind such a
       gate would not shift. Sign-off holds ``scan_en`` at 0 and would not
       see it.
     - high
     - Every register gate is written in the RTL on ``scan_en``. After the
       scan swap any test enable on a tie joins ``scan_en``, and the scan
       check counts the gates whose test enable is anything else.
     - The scan flush of the scan-inserted and final netlists (42 of 42
       gates on ``scan_en``), with a planted fault (one macro gate's test
       enable tied low); the targets check's row of test enables
   * - P3
     - The line buffers' read enable passes an add, a compare and a mux
       (136 ps of slack at the macro in release 1.3.1), and a gate hung at
       the lane gates' depth, 128 ps ahead of the macro pin, would leave it
       about -12 ps.
     - medium
     - The macro gates hang one level above the leaves, and each gate
       enable's setup slack at SS is read after the tree, before routing.
     - ``cts_func_macro_gates.rpt`` of each revision (run r31: 44.3 ps in
       the base and 42.6 ps in the strip at worst, on the line buffers),
       and setup at SS in both modes in sign-off (run r31)
   * - P4
     - Macro gating alone saves 27.72 mW in the window, 94.0 mW left,
       against a plan that said register gating was needed; the 1 mW left
       is about twice the drift between two layouts of one netlist.
     - low
     - Macro gating is the measure and register gating, about 3 mW, the
       margin, in both revisions. The goal stays 95.0 mW.
     - Power by group and by unit, before (run r28) and after (run r29)
   * - P5
     - The wrapper cannot see when a reader samples read data, and the
       lanes load kernel data on every tick of their clock, line ends with
       no read before included, so a check in the wrapper would fire on
       correct RTL.
     - low
     - Assertions where each reader loads: ``read_done`` in the azimuth
       banks, the landing of the line buffers, and ``select_lanes`` in the
       lanes.
     - The locked bench with the assertions on, every test at 800 ps in
       both simulators; each assertion seen to fail on a bad copy of the RTL
       (run r28)

Review of release 1.4's changes to its plan
-------------------------------------------

Release 1.4 departs from its plan in places: the register gates are
written in the RTL rather than inferred, each macro gate stands beside its
leaf with the macro buffer, a leaf must clock a flop, the clock-tree check
judges gated macros in the functional mode only, the read-data assertions
sample both sides through ``$past``, a ``scan_en`` leaf steps up a size
where repair has pushed it away from its flops, and CI takes release 1.4
alone. The change, its development layouts and its documents were reviewed
against the plan by a reviewer with no part in the work. It proved the
gated capture register equal to release 1.3.1's after any reset, and found
the other departures sound but for rows PR1 to PR10. The ``scan_en`` leaf
step, which came later, had a review of its own by another reviewer with
no part in it, who timed the stepped leaves against BUFx4 leaves on the
base's placed clock tree, found the guards that keep it out of release
1.3's layout sound, and raised rows PR11 to PR15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - A clean ``make signoff RELEASE=1.4`` had no rule for release 1.3's
       finished DEF, the ``[frozen]`` start of both configurations.
     - high
     - A sub-make builds release 1.3's revision, and its DEF is checked
       against the digests recorded with release 1.3.
     - Run r29, from one clean checkout
   * - PR2
     - Neither the gate at the macro pin (30.8 ps) nor the gate beside the
       leaf (30.4 ps) met the 30 ps bound in the strip, and a feed step
       that should have moved gates up the tree found none of them. The
       strip's earliest pin is behind the new ``out_cfg`` gate.
     - medium
     - The gate stands beside the leaf, as the plan has it, and is fed from
       the net that drives the leaf, so that the balance can slow its branch
       to meet the registers. The balance on the routed tree takes one more
       step in release 1.4: a cell above the earliest pin moves slower, or
       one above the latest faster, while that narrows the range at SS. The
       ``scan_en`` tree is judged on the finished layout.
     - The targets check's skew at SS and FF and ``make scan-enable-tree``
       on both finished revisions (run r31)
   * - PR3
     - With the gate beside the leaf, the line buffers' gate enables keep
       22.3 ps (base) and 9.7 ps (strip) at the clock tree's estimate,
       against the 80 to 103 ps that a draft of P3's cover cited.
     - medium
     - The enables stay combinational: they are positive at every stage
       (64.9 and 55.7 ps once routed), and registering the read request a
       cycle earlier would change the line buffers' schedule. P3's cover
       gives the figures of the released layouts.
     - ``cts_func_macro_gates.rpt`` and sign-off's setup at SS (run r29)
   * - PR4
     - The strip's configuration freezes it against release 1.3's strip, so
       nothing showed that it is a re-fit of release 1.4's base.
     - medium
     - ``make refit-check`` runs sign-off's frozen check of the strip
       against the base's final netlist (``logic``, ``pin_order``) in the
       strip's ``make signoff``.
     - Run r29
   * - PR5
     - The capture gate's enable and its clearing flop both carried the
       reset, so a mutant of either could not be caught.
     - low
     - Only the clearing flop carries the reset; the gate opens from the
       second reset cycle on. A start from random values is not in the
       locked bench, and stays listed.
     - The bench at 800 ps, coverage and mutants (run r29); README, section
       Status
   * - PR6
     - The clock gate's simulation model takes an unknown enable as an
       edge, so the four-state reset check cannot see a gate that the reset
       fails to open.
     - low
     - Listed as a limit of the four-state check.
     - README, section Status
   * - PR7
     - Two of the three read-data assertions were seen to fail on a bad
       copy in the four-state simulator only; all three sit beside the lines
       they check.
     - low
     - The reviewer saw the landing assertion fail in the two-state
       simulator too; the rest stays listed.
     - Run record r28
   * - PR8
     - CI no longer runs the older releases, while the change edits scripts
       that they share.
     - low
     - Their steps run in their own ``make signoff``. The reviewer ran the
       new scan check on six netlists of older releases, and each passed.
     - README, section Building and testing
   * - PR9
     - The clock-tree check in scan shift measures nothing behind a gate,
       the new branches of that check have no planted fault, and the scan
       swap's repair of a tied test enable has not met a tie.
     - low
     - Listed; the functional mode judges every gated pin, and the scan
       check fails a test enable on a tie (planted fault).
     - README, section Status
   * - PR10
     - Review rows, the run record's draft and the specification described
       code that had since changed.
     - low
     - Rewritten from the released code and run r29.
     - This document, run records r28 and r29
   * - PR11
     - The ``scan_en`` leaves step up after the root's delay stage was
       sized, so hold from the pin at FF falls unseen: on the placed
       estimate from 47.9 to 41.2 ps at worst, and in the routed base of a
       development layout from 24.1 to 17.5 ps.
     - medium
     - Hold from the pin is timed again after the step, and the delay stage
       grows at the root while it is below its 25 ps target. The
       clock-tree log gives both figures.
     - ``make scan-enable-tree`` (hold at FF from the pin) on both finished
       revisions, run r29
   * - PR12
     - A leaf whose loads lie in three channels misses the slew target even
       as a BUFx16f (``scan_en_tree_0_75`` of the base, 207.9 ps as a BUFx4
       and 127.5 ps as a BUFx16f on the estimate), and the step passed it
       without a word.
     - medium
     - The step names a leaf that stays above the target. Moving its far
       loads to other leaves was left, since the routed check bounds the
       slew and read 130.7 ps at worst in the development base.
     - ``make scan-enable-tree`` (slew) on both finished revisions, run r29
   * - PR13
     - The notes and comments gave the figures of the strip's first layout
       as the step's, while the base stepped 19 leaves, eight of them in
       the channels.
     - low
     - Rewritten from run r29's logs of both revisions.
     - Floorplan notes, section Clock gates and the tree; run record r29
   * - PR14
     - The step, the run that called for it and release 1.4's ``scan_en``
       margin were not recorded.
     - low
     - Listed among the departures above; the failing layouts and the
       step's effect are in run record r29, and the margin is in the
       integration notes.
     - Run record r29; integration notes, section Release 1.4
   * - PR15
     - Release 1.4's power over the whole run came from a configuration run
       by hand, on a layout that predates the step.
     - low
     - ``make power-whole RELEASE=1.4`` and ``make power-window
       RELEASE=1.3.1`` run both comparisons for either revision.
     - Run r29
