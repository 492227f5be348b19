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
