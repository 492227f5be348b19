Run r24: the testbench at the grade's clock
===========================================

Two runs of release 1.1's bench failed at 800 ps on the bench's own
assumptions about the ratio of ``pclk`` to ``clk`` (run r21). Both changes
are release 1.1's, so they are in ``eco/saturation_bench.patch``, and
release 1.0's bench in ``tb/`` is unchanged. The patch still applies with
no offset or fuzz.

``test=registers``
------------------

The frame with every error expects ``ERRORS`` to read 0x0F. Its samples are
drawn after the APB accesses of the test, whose length in core cycles moves
with the ratio, so at 800 ps they came out large enough to clamp. The frame
now takes samples that can't clamp: seven bits, with no full-scale draws
(a stimulus setting, ``full_scale_percent``, is 0 for that frame). Four
such samples sum to at most 32,768, the range shift halves that, and the
kernel's taps sum to at most 1,152/1,024, so no result passes 18,432. The
same number of random draws is made, so the rest of the test is unchanged.
The check itself is as before: all five bits of ``ERRORS`` against the
model, which reads 0x0F.

``test=saturation``
-------------------

The sweep of a clearing write moves a clamped result one core cycle at a
time against the APB read and the clearing write of ``ERRORS``. It used to
fix the accesses at core cycles, which only holds at one ratio. The bench
now keeps a copy of the core's request synchronizer and works out, from the
clock edges, the core cycle in which the core will see each access's
request. Each step releases its record a set number of core cycles before
or after that cycle (the first steps and those at the read's latency bound
against the read, the clearing-write steps against the write). A reference
edge is passed over where a ``clk`` edge falls on a setup edge of ``pclk``,
since the order of events would then decide (once, at 820 ps).

The comparisons from step to step: the record and the beat in core cycles
from the release, as before; the four accesses in ``pclk`` edges from the
reference edge, where they were in core cycles; and, new, the cycle in
which the request is seen against each setup edge. The core-cycle position
of the access that the record is not placed against is no longer compared,
since that is the ratio itself; at 888 ps the new comparisons imply the old
ones. Added checks: the synchronizer copy against the worked-out cycles, the
release at the requested offset, and a failure where no usable reference
edge is found. The boundary lies at the same place at every period: the
write wins at offset -20 and the bit stays set at -19, from the cycle in
which the core sees the write's request (offsets 151 and 152 of the old
sweep at 888 ps).

A first version of the sweep hung in Verilator: ``$realtime * 1000.0`` came
out in whole nanoseconds there, and the edge search did not advance. Times
now go through one conversion of a stored real, and the search is bounded
and fails loudly.

Runs
----

In the simulator, with ``+period_ns``:

.. list-table::
   :header-rows: 1

   * - Tests
     - 0.888
     - 0.870
     - 0.850
     - 0.830
     - 0.815
     - 0.800
   * - The eleven tests of release 1.0, on its sources
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - The twelve tests of release 1.1, on its patched sources
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

Before the change, on release 1.1, ``test=registers`` failed at 0.850 and
0.800 ns and ``test=saturation`` at every period but 0.888 ns. Release 1.1's
tests also passed at 13 more periods in the simulator and at 7 periods in
Verilator, and ``make bench-800 RELEASE=1.2`` passes all 12.

The sign-off command's bench, coverage and mutants, with the same seeds:

.. list-table::
   :header-rows: 1

   * -
     - Lines
     - Branches
     - Mutants
     - In control logic
   * - Release 1.0, before and after
     - 99.8%
     - 99.3%
     - 28 of 30
     - 20 of 20
   * - Release 1.1, before and after
     - 99.8%
     - 99.3%
     - 28 of 30
     - 20 of 20

Every mutant's verdict is the same, the two survivors are those of run r16,
and the list of uncovered code is the same. All runs together take 1.3 s.

Planted faults
--------------

Each fault was planted in a copy and removed afterwards, and each fails at
888 ps and at 800 ps:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing line at 800 ps
   * - SATURATION set for every result
     - ``register 00c reads 0000001f, expected 0000000f``
   * - ``ERRORS.LENGTH`` dropped in the register file
     - ``register 00c reads 0000000d, expected 0000000f``
   * - The model sets SATURATION for every result
     - ``every error: the model's errors are 1f, the test expects 0f``
   * - The bridge raises every other request one ``pclk`` later
     - ``sweep at offset -25: requests seen in cycles 16722 and 16810, worked out as 16722 and 16797``
   * - The core takes every other access a cycle later
     - ``sweep at offset -19: the bit is kept, against the steps before``
   * - The record port takes every other record a cycle later
     - ``sweep at offset -26: the record, the beat or the accesses moved against the first step``
   * - SATURATION set six cycles late
     - ``sweep at offset -25: SATURATION reads 0 from a read that starts 0 cycles after the clamped beat``
   * - The sweep's first offset at -200
     - ``sweep at offset -200: the record was released at offset -113 from the read's request``

Left open
---------

* The sweep assumes that the bridge raises its request at the setup edge,
  as the RTL does. A trial copy with one more stage on the acknowledge
  synchronizer passed at 888 ps and failed at 800 ps, loudly.
* As in run r18, which of the two neighbouring steps holds the collision
  itself is not checked.
