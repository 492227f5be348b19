Gallegos-MLD interface
======================

This note gives everything that is seen at the ports and registers of
``mld_top``. A testbench written from it and from the arithmetic in the
specification (sections Data path and Geometry) must be able to predict every
output bit and every handshake outcome. Where two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 ps (888 ps in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Four SLC samples, lane 0 in bits 31:0 and first in range
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a range line
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - First beat of a frame
   * - ``lp_data``
     - in
     - 64
     - clk
     - Line-parameter beat
   * - ``lp_valid``, ``lp_ready``
     - in, out
     - 1, 1
     - clk
     - Valid and ready handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - Four 16-bit results, the first in bits 15:0
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of an output line
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - First beat of a frame's first output line
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 512, 1
     - clk
     - Raw-echo bus from the range compressor
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 512, 1
     - clk
     - The same bus two cycles later; the data holds its last valid value
       while ``pt_out_valid`` is low
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 1, 1, 1, 32
     - pclk
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains

Sample format
-------------

Each 32-bit slot of ``s_axis_tdata`` holds one complex sample, I in bits 15:0
and Q in bits 31:16, both two's complement. Slot 0 (bits 31:0) is the first
in range. A range line is ``LINE_SAMPLES / 4`` beats. The last beat of a line
carries ``s_axis_tlast``, and the first beat of a frame carries
``s_axis_tuser``.

Each output beat holds four results of 16 bits, unsigned. Result ``4b + j`` of
an output line is in bits ``16j + 15 : 16j`` of beat ``b``. An output line is
``OUT_COUNT / 4`` beats, and its last beat carries ``m_axis_tlast``.

Input stream rules
------------------

* Before the first frame after a core reset, and after a frame has ended by a
  reset, beats are accepted and dropped until a beat with ``s_axis_tuser``
  arrives at the start of a line. Every dropped beat sets ``ERRORS.FRAMING``.
* ``s_axis_tuser`` is read only on the first beat of a line. It starts a new
  frame there. A ``tuser`` on any other beat is ignored and sets
  ``ERRORS.FRAMING``.
* A line is exactly ``LINE_SAMPLES / 4`` beats long. If ``tlast`` comes early,
  the line is completed with zero samples, during which ``s_axis_tready`` is
  low, and ``ERRORS.LENGTH`` is set. If ``tlast`` has not come on the last
  beat, the line ends there anyway, the beats after it up to and including the
  next ``tlast`` are accepted and dropped, and ``ERRORS.LENGTH`` is set. A
  ``tuser`` on a dropped beat also sets ``ERRORS.FRAMING``. These beats are
  taken whatever ``CTRL.RUN`` is, and the input unit counts as busy until that
  ``tlast``. Later units therefore see only whole lines.
* ``s_axis_tready`` is low at the start of a line while ``CTRL.RUN`` is 0, and
  while both resampler line buffers are taken. Otherwise it is high at a line
  start, from the core cycle after ``RUN`` is 1 and a line buffer is free.
  Inside a line it is high except while a short line is padded. Before the
  first frame every beat counts as a line start.
* ``s_axis_tready`` may depend on ``s_axis_tvalid`` and ``s_axis_tuser`` at the
  start of a line. A master must not withdraw a beat once it is valid.

Line-parameter records
----------------------

A record is two beats on ``lp_data``. Beat 0 carries the Doppler-centroid
term, beat 1 the ellipsoid-height terms. They are added to the frame's base
values when the resampler starts the record's output line (specification,
section Geometry).

.. list-table::
   :header-rows: 1

   * - Bits
     - Beat 0
     - Beat 1
   * - 63
     - 0 (beat index)
     - 1 (beat index)
   * - 62
     - ``FIRST``, set on a frame's first record
     - 0
   * - 61:56
     - 0
     - 0
   * - 55:48
     - ``SEQ``, line sequence number
     - ``SEQ``, the same as beat 0
   * - 47:0
     - ``DP``, position offset, 48 bits, 32 fraction bits
     - ``DV`` in 47:24, step offset, 24 bits with 24 fraction bits; ``DA`` in
       23:0, step-change offset, 24 bits with 32 fraction bits

All fields are two's complement. The records of a frame carry consecutive
sequence numbers, modulo 256, starting at any value on the record with
``FIRST`` set. Records are assembled and matched to lines as follows.

* After a core reset, beats are dropped until a beat 0 arrives.
* A beat 0 is held and a beat 1 is awaited. A second beat 0 replaces the held
  one and sets ``ERRORS.RECORD``. A beat 1 whose ``SEQ`` differs from the held
  beat 0 drops both and sets ``ERRORS.RECORD``. A beat 1 with no beat 0 held
  is dropped and sets ``ERRORS.RECORD``.
* One complete record is held. ``lp_ready`` is low exactly while a complete
  record is held, and while the synchronized core reset is asserted.
* When the resampler starts the first output line of a frame, held records
  without ``FIRST`` are dropped, each setting ``ERRORS.RECORD``, until a
  record with ``FIRST`` arrives. It is used, and its ``SEQ`` becomes the
  frame's base sequence number.
* When the resampler starts output line ``m > 0`` of a frame, the expected
  number is the base plus ``m``, modulo 256. A held record whose number is
  behind the expected one (by 1 to 128) is dropped, setting ``ERRORS.RECORD``,
  and the next is awaited. A record with the expected number is used. A record
  ahead of it (by 1 to 127), or one with ``FIRST`` set, is kept for a later
  line, the line reuses the previous line's ``DP``, ``DV`` and ``DA``, and
  ``ERRORS.RECORD`` is set. A record with ``FIRST`` set is kept for the next
  frame, whatever its ``SEQ``.
* The resampler waits for a record at every line start, so records must be
  offered for every output line. With no record held, the line does not start.

Registers
---------

Registers are 32 bits wide and word aligned. Fields not listed read 0 and
ignore writes. An access to an address not listed answers ``PSLVERR`` and
changes nothing. A write to a read-only register is ignored without an error.
The staging registers (``LINE_SAMPLES`` to ``BASE_ACCEL_HI``) take effect only
through ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4C4402
     - 31:8 block identifier; 7:0 revision from tie cells, 0x02 (0x01 before release 1.3.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0: ``RUN``; 1: ``MASK_SATURATION`` (release 1.3.1)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x21 with two lanes
     - 0: ``IDLE``; 5:4 ``LANES``
   * - 0x00C
     - ``ERRORS``
     - RW1C
     - 0
     - 0: ``FRAMING``; 1: ``LENGTH``; 2: ``STEP``; 3: ``RECORD``; 4: ``SATURATION``
   * - 0x010
     - ``COMMIT``
     - WO
     - 
     - Any write commits the staging set; reads 0
   * - 0x014
     - ``LINE_SAMPLES``
     - RW
     - 2048
     - 13:0, samples per range line
   * - 0x018
     - ``DECIM``
     - RW
     - 2
     - 3:0, range decimation ``D``, 2 to 8
   * - 0x01C
     - ``RANGE_SHIFT``
     - RW
     - 0
     - 3:0, rounding right shift after the range sum
   * - 0x020
     - ``LOOKS``
     - RW
     - 1
     - 2:0, azimuth looks ``L``, 1 to 6
   * - 0x024
     - ``OUT_COUNT``
     - RW
     - 1024
     - 15:0, outputs per output line, a multiple of 4
   * - 0x028
     - ``OUT_SHIFT``
     - RW
     - 0
     - 4:0, extra right shift of the resampler sum
   * - 0x030, 0x034
     - ``BASE_POS_LO``, ``_HI``
     - RW
     - 0
     - Start position, 31:0 and 47:32
   * - 0x038, 0x03C
     - ``BASE_STEP_LO``, ``_HI``
     - RW
     - 0x0_00000000, 0x1
     - Step, 1.0 column at reset
   * - 0x040, 0x044
     - ``BASE_ACCEL_LO``, ``_HI``
     - RW
     - 0
     - Step change per output
   * - 0x800 + 8p
     - ``KERNEL_LO[p]``
     - WO
     - 
     - 10:0 tap 0, 22:11 tap 1; one holding register serves every phase, and ``KERNEL_HI[p]`` takes the last ``KERNEL_LO`` written, whatever its ``p``
   * - 0x804 + 8p
     - ``KERNEL_HI[p]``
     - WO
     - 
     - 11:0 tap 2, 22:12 tap 3; writes phase ``p`` of every lane's kernel

The ``_HI`` words of the 48-bit fields use bits 15:0. ``STATUS.IDLE`` is 1
when ``CTRL.RUN`` is 0 and no line is in any unit, from the input to the
output port. A record held at the line-parameter port does not count. With
``RUN`` at 0, ``IDLE`` reads 1 from the second core cycle after the last
output beat is taken, and at most 32 core cycles after the last beat (padding
included) of a line that gives no output line. Kernel addresses read 0
without an error.

Commit
~~~~~~

A write to ``COMMIT`` checks the staging set. It is valid when ``DECIM`` is 2
to 8, ``LOOKS`` is 1 to 6, ``LINE_SAMPLES`` is a multiple of ``4 * DECIM``,
``LINE_SAMPLES / DECIM`` is 24 to 1,024, and ``OUT_COUNT`` is a nonzero
multiple of 4. A valid set is copied to the committed set and the write
completes normally. An invalid set answers ``PSLVERR`` and the committed set
is unchanged. The reset values form a valid committed set.

A frame takes the committed set once, at its first accepted beat, and keeps it
to its last output line, whatever is committed later. A commit that completes
in the same core cycle as a frame's first beat is accepted is taken by the
next frame.

Kernel writes
~~~~~~~~~~~~~

A write to ``KERNEL_HI[p]`` writes phase ``p`` of every lane's kernel memory
with the held ``KERNEL_LO`` taps, if the engine is idle in that core cycle.
Otherwise it answers ``PSLVERR`` and no memory changes. The test of idleness
and the memory write happen in the same core cycle, so a frame can't start
between them. Writes to ``KERNEL_LO`` never fail. Kernel memories are not
reset. A resampler that runs with phases never written gives undefined
results.

Errors
~~~~~~

``ERRORS`` bits are set by the events below and cleared by writing 1. When an
event and a clearing write meet in one core cycle, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``FRAMING``
     - a beat is dropped while no frame is open, or ``tuser`` comes inside a line
   * - ``LENGTH``
     - a line is padded or cut
   * - ``STEP``
     - a line's first or last step lies outside (0, 4] columns
   * - ``RECORD``
     - a line-parameter beat or record is dropped, or a line reuses terms
   * - ``SATURATION``
     - a resampler output is clamped at 65535 (``r > 65535`` in the
       specification, section Resampler)

``FRAMING``, ``LENGTH``, and ``RECORD`` for a dropped beat, are set within
two core cycles of the beat that causes them. ``STEP``, and ``RECORD`` for a
line start, are set before that line's first output beat is presented.
``ERRORS`` is reset by ``rst_n`` with the rest of the core. ``SATURATION``
came with release 1.1, and in release 1.0 bit 4 reads 0.

Release 1.3.1 adds ``CTRL.MASK_SATURATION`` (bit 1, reset 0 by ``rst_n``).
While it is 1, a clamped result does not set ``ERRORS.SATURATION``. The clamp
itself, the other error bits and ``CTRL.RUN`` are unchanged, and a bit that is
already set stays set until it is cleared. The mask acts where the event
enters ``ERRORS``, so an event that reaches ``ERRORS`` in the core cycle of a
``CTRL`` write is judged by the mask's value before that write. A write to
``CTRL`` writes both bits. Clearing the mask does not bring back events that
were masked. In releases before 1.3.1, bit 1 of ``CTRL`` reads 0 and ignores
writes.

``SATURATION`` reads 1 from the core cycle in which the output beat that
carries the clamped sample is first presented with ``m_axis_tvalid`` high,
or earlier, so its latency to that beat is at most 0 core cycles. The bit is
set two core cycles after the resampler rounds the sample, and the beat can
be presented three cycles after the rounding at the earliest. With the
output port stalled the bit can lead its beat by many cycles. A read of
``ERRORS`` whose setup phase starts once that beat is presented always
returns the bit set. A clamped sample in the last beat of a frame is flagged
before ``STATUS.IDLE`` rises, because the resampler and the output packer
count as busy until that beat has left.

APB timing
~~~~~~~~~~

Every access is carried to the core clock and back, so ``pready`` rises a
bounded number of ``pclk`` cycles after the access phase starts, at most 8
when ``clk`` runs at 800 or 888 ps. A write takes effect in the core in the
cycle in which the core acknowledges it, before its ``pready`` rises. While
the core is in reset, as seen through its synchronizer in the ``pclk``
domain, an access answers ``PSLVERR`` within 4 ``pclk`` cycles of its access
phase, and an access already under way when the core reset is seen ends with
``PSLVERR`` within 4 ``pclk`` cycles of that.
Such an access may or may not have taken effect in the core before the reset,
and the core reset clears every register anyway. An access that ends with
``OKAY`` returns the register's value. In releases before 1.4 a core reset
clears the response word too, so a read cut by it between about the first and
third ``pclk`` edge of its access phase can end ``OKAY`` with 0x00000000. An access whose setup phase
sees the core in reset answers ``PSLVERR`` even if the core leaves reset before
its access phase.

Resets
------

Each reset pin is synchronized in its own domain in two stages and acts as a
synchronous reset, so it takes effect two cycles of its clock after the pin
falls and ends two cycles after it rises. Transfers accepted in those two
cycles are lost with the reset. While the synchronized reset is asserted, its
ports accept nothing: ``s_axis_tready``, ``lp_ready``, ``m_axis_tvalid`` and
``pt_out_valid`` are low for ``rst_n``, and ``pready`` is low for
``presetn``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 40 ns
     - Clears the core: registers to their reset values, every line, record
       and result in flight lost, pass-through valid cleared. APB accesses
       answer ``PSLVERR`` as above. The APB bridge keeps running.
   * - ``presetn``
     - 40 ns
     - Clears the bridge. An access in flight gets no response. The core keeps
       running on its committed set. An access whose request reached the core
       before the reset may complete there; the reset starts no access.

After ``presetn`` rises, the bridge leaves reset two ``pclk`` cycles later,
and an access that starts in the first cycle after that is served normally.
After ``rst_n`` rises, the bridge sees the core leave reset two or three
``pclk`` cycles later. An access that starts before then answers ``PSLVERR``,
and one that starts in the first cycle after is served normally.
