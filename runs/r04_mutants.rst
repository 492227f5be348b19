Run r04: mutants and their two survivors
========================================

Once the bench passed, the mutants check joined CI (``make bench``). Its first
attempt failed before drawing a mutant: the workload run gave zeros on the
first output line of its second frame when the bench ran on the RTL as Yosys
reads it. The resampler wrote its column window through a variable part
select, ``window[{landing_slot, 2'b00} +: 4]``. Yosys reads it correctly, but
writes it back as a negative shift of a transposed vector, which Verilator
evaluates as if the base were 0, so only slot 0 of the window was ever written
in that build. The window is now written slot by slot with constant selects,
the same four load enables in hardware.

After that fix the check passed on commit 927dd5e:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 28
     - 26
   * - 20 in control logic
     - 20
     - 14

Fourteen further mutants were set aside by the command's own rule (idle RAM
pins, unused reads, scan mode) and redrawn.

The two survivors were examined, and neither can reach an output under legal
use, so no test can catch them:

* ``u_azimuth.fetched_word[24]`` inverted (``mld_azimuth.sv`` line 207). The
  register loads at the end of odd cycles and holds through its inverted
  output, so the mutated value is wrong only in the even cycle after a load.
  Its one reader, ``partial_sum``, is taken into ``result_word`` only from the
  odd-cycle copy, which is right again.
* ``u_resample.addr_low[0]`` stuck at 1 on its hold path
  (``mld_resample.sv`` line 378). It matters only from the second cycle of a
  group stalled in the address stage, and only for a group that spans five or
  more words. With two lanes and a step of at most 4 columns, which the
  geometry unit enforces, a group spans at most three.

Both arguments are kept as proofs that run with ``make formal``. Each places
the unit beside a copy that carries the mutant, made at run time by a patch
to the RTL, and shows every output of the pair equal under the rules above,
with a control that must fail (the same claim in odd cycles for the first,
the step rule removed for the second). Run r16 records them, with the
second repeated on the release 1.1 sources. The command's own proofs of
these two ran out of time on the whole design.
