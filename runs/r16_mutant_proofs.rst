Run r16: kept proofs of the two surviving mutants
================================================

Run r04 left two mutants that no test can catch, and argued so with proofs
on instrumented copies of the azimuth unit and the resampler that were not
kept. The proofs now live in ``formal/`` and run with ``make formal``. Each
one places the unit beside a mutated copy of itself and shows that every
output of the pair is equal in every cycle, valid or not. The copy is the
unit's own RTL with a two-hunk patch from ``formal/`` (the module name and
the mutant), applied at run time to a copy in ``build/formal/mutants``, so
no RTL is duplicated in the repository. The mutants check describes the two
as follows:

.. code-block:: text

   rtl/mld_azimuth.sv:207: u_azimuth.fetched_word[24] inverted (Yosys's $dff, pin Q, bit 24 of 29)
   rtl/mld_resample.sv:378: u_resample.addr_low[0] stuck at 1 in 'if (addr_take) begin',
     in the logic of u_resample.addr_low (Yosys's $mux, pin A, bit 0 of 8)

The patches follow that reading. In the azimuth copy, the stored word is
read through an inversion of bit 24 and the hold path reloads that inverted
value. In the resampler copy, ``addr_low[0]`` loads 1 in every cycle in
which the address stage does not take a group.

Both units get the same inputs. The copy's macros, and the resampler's
lanes, are cut out and read those of the real unit. This is sound only while
every pin that drives them is the same in both, so each pin is asserted
equal. Both units start from zeros, as in the mutants check's own proofs.

The proofs
----------

``fetched_word`` leaves the azimuth inputs free. Its claim adds one internal
assertion to the output check: the partial sum, the one reader of
``fetched_word``, is equal whenever ``result_word`` takes it, at the end of
an even cycle with ``result_valid``. ABC's signal correspondence merges the
registers on which the two units agree, and property-directed reachability
proves the rest. The control makes the same assertion in odd cycles.

``addr_low`` assumes the step rule of the geometry unit for the two lanes of
a group: the second position lies more than 0 and at most 4 columns after
the first. The step between groups is left free. The checker states the
invariant that makes the claim inductive, and k-induction proves it:

* every register of the copy equals the real unit's, except ``addr_low[0]``
  while a group is held in the address stage and ``landing_slot`` while no
  read lands;
* the two queued columns of a group differ by at most 4, so a group spans at
  most three words (``addr_high - addr_low <= 2``);
* from the second cycle of a held group, its lowest word is still in the
  window (``addr_low + word_count >= next_word``), so neither unit restarts
  there and both read the same word.

The control removes the step rule and the three properties that rest on it.
``addr_low_eco`` and its control repeat the two runs on the release 1.1
sources that ``make eco-sources`` writes, with the saturation flag among the
compared outputs. A cover for each unit shows that the copy's register does
differ from the real one under the same rules.

Results
-------

The runs below were made on the working tree of commit 60f7f68, whose
``eco/`` holds the release 1.1 patches. The machine was shared with other
long runs, so the times are rough.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Verdict
     - Time
   * - ``fetched_word``
     - ABC signal correspondence, then PDR
     - PASS
     - 8 s
   * - ``fetched_word_odd`` (control)
     - ABC BMC, 16 steps
     - FAIL at step 7, ``same_partial_sum``
     - 6 s
   * - ``fetched_word_differs`` (cover)
     - smtbmc, Z3
     - reached at step 4
     - 1 s
   * - ``addr_low``
     - k-induction, depth 1, Z3
     - PASS
     - 13 s
   * - ``addr_low_free`` (control)
     - ABC BMC, 24 steps
     - FAIL at step 7, ``same_buffer_read``
     - 14 s
   * - ``addr_low_differs`` (cover)
     - smtbmc, Z3
     - reached at step 3
     - 1 s
   * - ``addr_low_eco``
     - k-induction, depth 1, Z3
     - PASS
     - 12 s
   * - ``addr_low_eco_free`` (control)
     - ABC BMC, 24 steps
     - FAIL at step 7, ``same_buffer_read``
     - 14 s
   * - ``addr_low_eco_differs`` (cover)
     - smtbmc, Z3
     - reached at step 3
     - 1 s

The verdict lines from ``build/formal``:

.. code-block:: text

   fetched_word:      summary: engine_0 (abc pdr) returned PASS
   fetched_word:      DONE (PASS, rc=0)
   fetched_word_odd:  summary:   failed assertion azimuth_mutant_check.same_partial_sum at azimuth_mutant_check.sv:104.5-105.78 step 7
   fetched_word_odd:  DONE (FAIL, rc=2)
   addr_low:          summary: successful proof by k-induction.
   addr_low:          DONE (PASS, rc=0)
   addr_low_free:     summary:   failed assertion resample_mutant_check.\line_buffer[0].same_buffer_read at resample_mutant_check.sv:137.7-138.114 step 7
   addr_low_free:     DONE (FAIL, rc=2)
   addr_low_eco:      summary: successful proof by k-induction.
   addr_low_eco:      DONE (PASS, rc=0)
   addr_low_eco_free: summary:   failed assertion resample_mutant_check.\line_buffer[0].same_buffer_read at resample_mutant_check.sv:137.7-138.114 step 7
   addr_low_eco_free: DONE (FAIL, rc=2)

The counterexample of ``addr_low_free`` holds a group that spans words 0 to
7 while the result queue has no credit. At its sixth read the real unit's
lowest word has left the window, so it restarts at word 0, while the copy,
whose ``addr_low`` now reads 1, goes on to word 5.

``make formal`` from an empty ``build/formal``, with the two slot proofs,
took 83 to 86 s on one core and 30 s with ``-j4``. CI runs it on one core.

.. list-table::
   :header-rows: 1

   * -
     - Run r04
     - Run r16
   * - Kept in the repository
     - no
     - ``formal/``, ``make formal``
   * - Mutated unit
     - instrumented copy, by hand
     - the RTL with a patch, at run time
   * - Claim
     - a shadow of the mutant agrees with its reader
     - every output of the pair equal in every cycle
   * - Release 1.1
     - not run
     - ``addr_low`` repeated on its sources

Cause and fix
-------------

The first pairing of the resampler compared the line buffers' pins in every
cycle, and property-directed reachability failed it at step 17 after
12.5 minutes. Both lanes of the held group lay right of the line, so there
was no read, and the real unit's idle read address was word 0 where the
copy's was word 1. A macro ignores its address while idle, and the mutants
check sets such a change aside, so address and data pins are now compared
only with their request.

With that fixed, property-directed reachability still did not finish the
resampler pair in the two to six minutes that we gave each of ten variants,
and it took 273 s for the azimuth pair. Relating two copies register by
register is slow for it. ABC's signal correspondence ahead of it brings the
azimuth proof to 8 s. For the resampler, the invariant above is written in
the checker, and k-induction proves it in about 13 s with Z3 (63 s with
Yices).

We checked that the runs can fail. With a mutant that is live (the azimuth
copy holding its stored value, so that bit 24 is wrong in every cycle, and
the resampler copy with ``addr_high[0]`` stuck at 0 on its hold path) in the
staged copies, ``fetched_word`` failed at step 6 and the induction of
``addr_low`` failed on ``same_state``, and make stopped at both. A control
that passed (the step rule kept, 3 steps), one that timed out and one that
did not elaborate each stopped make too.

Not checked
-----------

* Registers without a reset start at zero in both units, not from any equal
  state.
* The insides of the macros and the lanes are not part of the proofs, since
  both units share them.
* The resampler's invariant lists the unit's registers. A register added
  later and not listed makes the induction fail rather than pass.
* The lanes' pins are named through the unit's signals that drive them, and
  the macros' pins are the request, address and data ports of their
  wrappers. A pin added later and not compared would let the shared lane or
  macro hide a difference, so it must be added to the checker.
* The step rule is assumed here. The geometry unit's clamp is covered by the
  bench's ``steps`` test, not by a proof.
* The controls are bounded runs, and the covers reach one state each.
