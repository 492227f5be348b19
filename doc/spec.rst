Gallegos-MLD specification
==========================

Gallegos-MLD turns complex SLC samples into multilooked ground-range power.
Samples arrive four per cycle on a 128-bit AXI4-Stream from the west. Four
detector lanes form power, a range unit box-sums and decimates by ``D`` = 2 to
8, and an azimuth unit keeps a running sum over a sliding window of ``L`` = 1
to 6 lines. A cubic-convolution resampler then maps each line from slant to
ground range, with positions from a second-order recursion that is reloaded
per line from a line-parameter port. Results leave as 16-bit power on a 64-bit
AXI4-Stream to the east. A 512-bit raw-echo bus crosses the block from west to
east through two register stages. The block is flat, in ASAP7, on one core
clock of 800 ps (888 ps in releases 1.0 and 1.1), with APB3 configuration on
its own 100 MHz clock.

What is seen at the ports and registers is given in the Gallegos-MLD
interface note. This document gives the arithmetic, the units and their
timing, the clocks and resets, and the floorplan.

Data path
---------

The arithmetic below is bit exact. The reference model of the testbench
follows it step by step.

Detector
~~~~~~~~

Each sample gives ``P = I*I + Q*Q`` as a 32-bit unsigned number. The largest
value, ``2 * 32768^2 = 2^31``, fits.

Range
~~~~~

A line of ``N = LINE_SAMPLES`` powers gives ``C = N / D`` columns. Column
``c`` is the sum of powers ``c*D`` to ``c*D + D - 1``, shifted right with
rounding and saturated::

    sum    = P[c*D] + ... + P[c*D + D - 1]            (35 bits)
    col[c] = min(2^29 - 1, (sum + half) >> RANGE_SHIFT)
    half   = RANGE_SHIFT > 0 ? 2^(RANGE_SHIFT - 1) : 0

``N`` is a multiple of ``4*D``, so ``C`` is a multiple of 4 and every line
fills whole words of four columns. ``C`` lies in 24 to 1,024.

Azimuth multilook
~~~~~~~~~~~~~~~~~

Lines are numbered ``n = 0, 1, ...`` from the start of each frame. The running
sum of column ``c`` after line ``n`` is::

    S[n][c] = S[n-1][c] + col[n][c] - col[n-L][c]

with ``S[-1][c] = 0`` and ``col[n-L][c] = 0`` for ``n < L``. It is exact in 32
bits, since ``6 * (2^29 - 1) < 2^32``. Lines ``n >= L - 1`` each give one
output line, whose input is ``x[c] = S[n][c]``. A frame of ``M`` input lines
therefore gives ``M - L + 1`` output lines, or none if ``M < L``. A new frame
starts a new window, and lines of the previous frame do not enter it.

Resampler
~~~~~~~~~

Output ``j`` of an output line (``j = 0`` to ``OUT_COUNT - 1``) is taken at
slant position ``p[j]``, a 48-bit two's-complement number with 32 fraction
bits (section Geometry). Its integer part ``k = p[j] >>> 32`` and phase
``f = p[j][31:27]`` give::

    acc = t0[f]*x[e(k-1)] + t1[f]*x[e(k)] + t2[f]*x[e(k+1)] + t3[f]*x[e(k+2)]
    e(i) = min(max(i, 0), C - 1)

The taps are signed, with 10 fraction bits: ``t0`` and ``t3`` have 11 bits and
``t1`` and ``t2`` have 12. ``x`` is unsigned, so ``acc`` is a signed sum of at
most 47 bits. The result is::

    s      = 10 + OUT_SHIFT
    r      = (acc + 2^(s-1)) >>> s
    out[j] = r < 0 ? 0 : min(r, 65535)

An output with ``r > 65535`` is clamped at the top and sets
``ERRORS.SATURATION``, which tells software that ``OUT_SHIFT`` is too small
for the scene. The clamp at 0 is normal, since the kernels' negative lobes
give it on ordinary data, and sets no bit. An output that is exactly 65535
without the clamp sets nothing either.

A kernel word in memory holds ``t0`` in bits 10:0, ``t1`` in 22:11, ``t2`` in
34:23 and ``t3`` in 45:35.

Geometry
~~~~~~~~

The frame's committed set gives ``BASE_POS``, ``BASE_STEP`` and
``BASE_ACCEL``, each 48 bits with 32 fraction bits. The record used by an
output line (interface note, section Line-parameter records) gives ``DP``,
``DV`` and ``DA``. At the start of the line::

    p0 = BASE_POS + DP                         (modulo 2^48)
    v0 = BASE_STEP + (sign-extended DV << 8)   (modulo 2^48)
    a  = BASE_ACCEL + sign-extended DA         (modulo 2^48)

The step must lie in (0, 4] columns, that is ``0 < v <= 2^34``. If ``v0`` is
outside, it is clamped to ``1`` (``v0 <= 0``) or to ``2^34`` (``v0 > 2^34``),
and ``ERRORS.STEP`` is set. The step of the last output is then
``v0 + (OUT_COUNT - 1) * a``, worked out exactly, without wrap. If it lies
outside (0, 2^34], ``a`` is taken as 0 for the whole line and ``ERRORS.STEP``
is set. Because the step is linear in ``j``, every step of the line is then
legal. The positions are::

    p[0] = p0,  v[0] = v0
    p[j+1] = p[j] + v[j]
    v[j+1] = v[j] + a

all modulo ``2^48``. A line ends after ``OUT_COUNT`` outputs, never on its
position. Positions left of column 0 or right of column ``C - 1`` use the edge
column through ``e(i)``. A position that wraps past ``2^47 - 1`` is legal and
is read as the negative number it becomes.

With ``LANES`` lanes the recursion advances ``LANES`` outputs a cycle. Lane
``i`` takes output ``LANES*m + i`` in cycle ``m``, at ``p + i*v + i*(i-1)/2*a``,
and the loop closes in one cycle::

    p += LANES*v + LANES*(LANES-1)/2*a
    v += LANES*a

At two lanes the share ``i*(i-1)/2`` is 0 for both lanes, so only a build
of three lanes shows it at the ports. The bench therefore also runs at
three lanes, with curved lines whose step change moves a position by a third
of a kernel phase or more (README, section Building and testing).

Output packing
~~~~~~~~~~~~~~

Results are packed four to a beat in output order. ``OUT_COUNT`` is a multiple
of 4, so every output line ends on a whole beat.

Frames and settings
-------------------

Software writes the staging registers and then ``COMMIT``. A frame takes the
committed set at its first accepted input beat, and the set travels with the
frame. Each unit keeps its own copy and loads it from the unit before it when
the frame-start flag reaches it. Each resampler line buffer keeps the copy of
the line it holds, and the geometry unit loads the line's copy when the line
starts. A commit made while a frame is under way therefore changes nothing
until the next frame, and the previous frame's last lines finish with their
own settings.

``CTRL.RUN`` starts and stops the input at line boundaries. With ``RUN`` at 0,
a line already started is taken in whole, and no new line starts. The engine
is idle when ``RUN`` is 0 and every unit is empty. Kernels can be written only
then.

Throughput
----------

At ``D >= 2`` the input takes one beat (four samples) a cycle, and the range
unit gives one word of four columns every ``D`` cycles at most, so at most one
every two cycles. That is the design rate of the azimuth unit.

Each resampler lane gives one result a cycle while the step is at most
``4/LANES`` columns, since one line-buffer word of four columns is read a
cycle. A larger step stalls the lanes for the extra reads.

The two line buffers give the resampler one input line time for each output
line. An input line takes ``T_in = D*C/4`` cycles. The resampler takes
``T_out = ceil(OUT_COUNT/LANES) + R`` cycles for an output line, where ``R``,
its start-up and drain time, was measured at 9 cycles with two lanes (run
``test=slow_output``). A line's buffer is free again only after its last word
has also passed the input, detector, range and azimuth pipelines and the
resampler has released it, about 22 cycles in all, so the input runs at four
samples a cycle when

    ceil(OUT_COUNT/LANES) + 32 <= D*C/4

and the step is at most ``4/LANES`` columns. The 32 cycles are those 22
rounded up, with room for the window's extra reads at a line start. When
``T_out > T_in`` the input is held at line starts and runs at
``4 * T_in / T_out`` samples a cycle on average. The workload (1,024 columns
at D = 2, 896 outputs, two lanes) meets the condition with 32 cycles to
spare. With ``LANES = 1`` the output count at full rate is about half that of
two lanes.

Size and lane count
-------------------

The resampler lanes move the size most. The whole RTL was synthesized at each
lane count at the slow corner, with registers kept (run r03):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Macros
   * - 1
     - 37,522
     - 9,841
     - 12
   * - 2
     - 46,394
     - 10,859
     - 13
   * - 3
     - 56,610
     - 11,825
     - 14

Two lanes come nearest the planned 47,000 cells, so ``LANES`` is 2. With one
lane the output count at full input rate would halve (section Throughput).

The planned size is the estimate of about 47,000 cells, and the design meets
it at two lanes. The locked limits hold a ceiling, not the plan: their
``cells`` setting is 94,000, twice the estimate, because synthesis settings
alone (adder mapping, Vt order, area or delay scripts) moved the count of one
RTL by about half. The size check lets synthesis give up to 1.5 times that
setting, and the netlist of two lanes lies far below it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input
     - ``mld_slc_in``
     - Skid buffer, line and frame framing, length rule, line-buffer credits
   * - Detector
     - ``mld_detect`` x 4
     - ``I*I + Q*Q``, three stages
   * - Range
     - ``mld_range``
     - Box sum over ``D``, rounding shift, saturation, packing of four columns
   * - Azimuth
     - ``mld_azimuth``
     - Line store (7 banks), column sums (2 banks), running sum
   * - Resampler
     - ``mld_resample``, ``mld_resample_lane`` x ``LANES``
     - Line buffers (2 banks), column window, cubic convolution, kernel memory
       per lane
   * - Geometry
     - ``mld_geometry``
     - Record port, step checks, position recursion
   * - Output
     - ``mld_out``
     - Packing of four results a beat, skid buffer
   * - Pass-through
     - ``mld_passthru``
     - Two register stages of 513 bits
   * - Configuration
     - ``mld_apb`` (pclk), ``mld_regs`` (clk)
     - APB bridge, request and acknowledge handshake, registers, commit
   * - Wrappers
     - ``mld_sram_256x128``, ``mld_sram_32x46``, ``mld_clock_gate``,
       ``mld_sync``, ``mld_reset_sync``
     - Every macro, clock gate and synchronizer

Flags between units
~~~~~~~~~~~~~~~~~~~

Data moves between units with a valid bit and two flags: ``sof`` marks the
first beat or word of a frame, and ``eol`` the last of a line. Each unit
passes on its copy of the frame settings as ``cfg_out``, and the next unit
loads it when ``sof`` arrives. There is no back-pressure inside the data path
from the input to the line buffers. The input unit starts a line that will
give an output line only when it holds a line-buffer credit. There are two
credits, one for each line buffer, and the resampler returns one
(``buf_release``) when it has read the last word of a buffer.

Input unit
~~~~~~~~~~

The input unit registers ``s_axis_tready`` and decides it from the port
signals of the cycle before, which the line-start rules need, so it holds no
skid buffer. It counts beats in a line and lines in a frame, applies the rules
of the interface note, and emits one beat a cycle at most with ``sof`` and
``eol``. It captures the committed set at the frame's first beat. A line
``n >= L - 1`` of the frame takes a credit when it starts, and no line starts
while both credits are taken, whether it needs one or not. Padding beats of a
short line are zero samples.

Azimuth unit
~~~~~~~~~~~~

Line ``n`` of a frame is written to line bank ``n mod 7``, while the line that
leaves the window, ``n - L``, is read from bank ``(n - L) mod 7``. The column
sums live in two sum banks that swap at each line: line ``n`` reads
``S[n-1]`` from one and writes ``S[n]`` to the other.

The banks are single-port. At a line end the tail of line ``n`` still writes
the sum bank (and, at ``L = 1``, the line bank) that the head of line
``n+1`` reads. Every bank therefore has fixed slots. Reads issue on even
cycles and writes on odd cycles of a free-running cycle counter. A holding
register moves a word that arrives on an odd cycle to the next even cycle.
Bank selects travel with each word through the pipeline, so a line change
never switches a word in flight. The column-sum loop, from the sum bank's read
to the write-back into the other bank, takes five cycles. The next line
rereads word ``k`` no sooner than ``12 + 2k`` cycles after the read, so the
write always lands first. Each bank wrapper asserts that it never gets a read
and a write in one cycle, and a formal proof shows this for any pattern of
input words.

The bank selects change at each line end and drive the address and data
registers of nine macros. They are held in one register copy per macro, so
that the select does not fan out across the die.

Resampler
~~~~~~~~~

The azimuth unit writes output line ``n`` into the line buffer that is being
filled, while the resampler reads the other one. A full buffer is started when
the geometry unit has a record for it. The resampler keeps a window of four
line-buffer words (16 columns), enough for ``LANES`` outputs at a step of 4
at the worst alignment, and reads one word ahead a cycle while the lanes need
it. Each lane takes its four taps from the window, reads its kernel memory at
the phase, multiplies and adds over several stages, and rounds and saturates.
Kernel memories are written only while the engine is idle.

Geometry unit
~~~~~~~~~~~~~

The geometry unit assembles and matches records, works out ``p0``, ``v0`` and
``a`` and the two step checks at each line start, then runs the recursion,
one step of ``LANES`` outputs a cycle while the resampler takes positions. The
check of the last step uses a 16 by 48 bit product and takes a few cycles at
line start, which are part of ``R``.

Configuration
~~~~~~~~~~~~~

The APB bridge runs on ``pclk``. It turns each access into a four-phase
request and acknowledge handshake to the register file on ``clk``. The
request and its address and data are held stable from the request's rise to
the acknowledge's rise, and the response word is held from the acknowledge's
rise until the request falls. The response word is loaded only with the
acknowledge's rise and is left out of the core reset, because the bridge can
be taking it when a core reset clears the acknowledge. The core takes a request only after it has seen
it low once since its own reset, and only while the APB side is out of reset.
The bridge raises a request only while it sees the acknowledge low.

Clocks, resets and test
-----------------------

* ``clk`` has one tree rooted at the middle of the die (section Clock
  tree). ``pclk`` clocks only the APB bridge, its synchronizers and its half
  of the handshake, near the south edge.
* Clock gates (``mld_clock_gate``, one ICG cell with its test enable on
  ``scan_en``) sit on the pass-through stages, each resampler lane, the
  geometry recursion, the staging and committed sets of the register file,
  the input unit's frame settings and the write word of each line bank. The
  last two also keep the late port signals and the launch enable off the
  enable pins of hundreds of flops.
* Crossings between ``clk`` and ``pclk`` are the request and acknowledge
  bits through two-stage synchronizers, the held request and response words,
  and the reset synchronizers. Nothing else crosses.
* Each reset is synchronized in its own domain and used as a synchronous
  reset, since no ASAP7 scan flop has an asynchronous set or reset. Each is
  also synchronized into the other domain. The minimum length of 40 ns for
  both covers two stages of synchronization in the other domain
  (``2 * 10 ns``) plus one ``pclk`` period for the pin's phase, with margin,
  so that the bridge always sees a core reset and the core always sees the
  request fall.
* Full scan in eight chains balanced within 1%. Mux-D scan flops replace the
  plain ones after the floorplan and are stitched by location after the first
  global placement. Chain 7 carries the ``pclk`` flops at its tail behind a
  lockup latch. In shift mode both clocks run at 10 ns in phase.

Clock tree
----------

The ``clk`` tree is built to a skew of at most 30 ps and an insertion delay
of at most 300 ps, both at the slow corner (SS, maximum RC). Skew here is the
spread of the clock arrival over every register and SRAM clock pin of one
clock, from the earliest early arrival to the latest late one, with the
on-chip variation derates taken off. The timing checks carry those derates
themselves. The figures below are from the base layout of run r13, which
repeats run r11.

The bound comes from what the tree has to protect:

* Port budgets. The constraints refer every port delay to the mean clock
  arrival at the registers, and sign-off holds each port register within 5%
  of the period (44.4 ps) of that mean. A port register can lie anywhere in
  the spread, so the spread must stay under 44.4 ps. A bound of 30 ps keeps
  a third of it for what routing and the port buffers add after the tree is
  built.
* Hold at FF with the 8 ps uncertainty. The shortest paths are scan hops from
  one flop's output to the next flop's scan input, with a clock-to-output of
  26.8 ps and a hold time of 8.0 ps at FF. Such a hop holds without a buffer
  while the skew between its two flops is under about 11 ps. The tree's
  delays at FF are 0.59 of those at SS (insertion 172 against 290 ps), so
  30 ps at SS is about 18 ps at FF, and a hop between distant leaves needs at
  most one small hold buffer. Hops within a leaf see almost no skew.
* SRAM windows. The SRAMs have typical timing views only, which the
  constraints derate by 10% at every corner. Their 50 ps hold time becomes
  55 ps, which needs hold buffers at every SRAM input whatever the skew, and
  their setup and read paths had 112.8 and 286.5 ps of slack at SS. The SRAM
  clock pins hang on buffers of their own beside a leaf, so they see a
  leaf's latency and set no tighter bound than the flops.
* The sum loop. The timer finds no path from a sum bank's output to a sum
  bank's input, since the running sum is registered between the two, so no
  SRAM-to-SRAM path limits the skew.

The insertion delay bound protects the chip. The 5% derates on the early
and the late side make a clock path of length ``L`` that the chip does not
share with the block read ``0.1 L`` of extra skew at the chip's checks into
the block's ports, 30 ps at 300 ps.

Two effects set the skew that a layout reaches. The timer reads every clock
pin earlier in the early analysis than in the late one, even with the
derates off, because the cell library gives each input pin a range of
capacitance (0.30 to 0.43 fF at a flop's clock pin) and the early analysis
takes the low end. That is about 4% of the insertion delay, 11 ps at SS.
The rest is the tree's own spread of late arrivals, 33 ps after routing in
run r13, which the tree builder estimates at 17 ps on its wire model. The
flow therefore balances the routed tree on its extracted delays, by moving
tree cells between the R, L and SL flavours, which changes no wire. The
balance aims at a window of 26 ps, 4 ps inside the bound, for what the ECO
adds. In run r13 it took the base from 44.5 to 27.2 ps at SS and from 24.0
to 21.9 ps at FF.

Floorplan
---------

The floorplan, with its derivation, is in the floorplan notes. In short, the
eleven 256x128 macros form one row along the south edge of the core, in pairs
that face each other across channels, with the logic band above them running
west to east in data-flow order.

RTL freeze
----------

The RTL is frozen at commit 60cdb84, its last change, from which every
layout of both revisions is built. Coverage joined CI at the freeze: every
landing runs the bench with its coverage and mutants through the sign-off
command. From the freeze on, a change to the RTL needs a reason from a
sign-off report, a review or a failing test, given in its commit message and
in a run record.

Speed grade of 1.25 GHz
-----------------------

Release 1.2 is a faster grade of both revisions: the function of release 1.1
at a core clock of 800 ps. It drops in for release 1.1, so each revision
keeps release 1.1's outline, ports, and the layer, place and order of every
pin, taken from release 1.1's pin files. The 1.125 GHz grade stays as
released. The grade is laid out afresh from release 1.1's sources,
synthesized whole at 800 ps, and both of its revisions come from its one
scan-inserted netlist, the strip as a re-fit of the grade base's final
netlist.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 800 ps in functional mode. ``pclk`` stays at 10 ns, and both
clocks run at 10 ns in scan shift. Uncertainty (25 ps setup, 8 ps hold) and
the derates (5%, and 10% on the SRAMs) are those of the 1.125 GHz grade.
Each core-clock port budget keeps its share of the period:

.. list-table::
   :header-rows: 1

   * - Port group
     - 1.125 GHz
     - 1.25 GHz
     - Share of the period
   * - SLC and line-parameter inputs, ``m_axis_tready``, scan inputs
     - 355 ps
     - 320 ps
     - 40%
   * - Pass-through input
     - 480 ps
     - 432 ps
     - 54%
   * - Result outputs, ``s_axis_tready``, ``lp_ready``, scan outputs
     - 400 ps
     - 360 ps
     - 45%
   * - Pass-through output
     - 445 ps
     - 401 ps
     - 50%
   * - APB
     - 5 ns on ``pclk``
     - 5 ns on ``pclk``
     - 50%

The reset pins and the two clock crossings keep their bound of one core
period, now 800 ps, with the reasons of the 1.125 GHz grade. The grade adds
no timing exception to the sign-off constraints. The layout flow's own
setting for ``scan_en`` is given below.

Clock tree
~~~~~~~~~~

Sign-off holds each port register within 5% of the period of the mean clock
arrival, 40 ps at 800 ps. The skew bound stays at 30 ps, which keeps 10 ps
of the window for what routing and the port buffers add once the tree is
built. In the grade's sign-off the port registers lie within 7.0 ps (base)
and 9.3 ps (strip) of the mean. Hold at FF does not depend on the period,
so the reasoning of the section Clock tree above holds, with the skew at FF
held to the same 30 ps. The insertion delay bound stays at 300 ps. The
grade's tree is built and balanced as in release 1.1. Figures at SS from the
targets check (OCV derates off), for the layouts of run r22:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` insertion, release 1.1
     - ``clk`` insertion, grade
     - Skew at SS and FF, grade
   * - Base
     - 254.0 to 281.2 ps
     - 232.9 to 260.8 ps
     - 27.9 and 25.7 ps
   * - Strip
     - 241.3 to 269.5 ps
     - 253.5 to 280.2 ps
     - 26.7 and 25.0 ps

The base's tree lands about 21 ps earlier than release 1.1's and the
strip's about 11 ps later. The integration notes give the insertion at each
corner for a chip that balances to it.

Utilization and band density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 800 ps gives 46,801 standard cells of 6,946.8 um2 at SS,
1.2% more area than at 888 ps (46,112 cells, 6,864.4 um2), with 8.3% of the
cells SLVT. Scan insertion brings the cells to 7,739 um2. In the fixed
outline that is 50.4% of the base's 15,344 um2 of rows and 55.5% of the
strip's 13,934 um2, so the utilization targets of 50% and 55% hold within
their tolerance of 1%. The band above the macro row is the dense region:

.. list-table::
   :header-rows: 1

   * - Band density
     - Placement
     - Routing
     - Ceiling
   * - Base
     - 54.9%
     - 57.0%
     - 72%
   * - Strip
     - 61.6%
     - 64.2%
     - 72%

The ceiling of 72% is the floorplan check's, from the floorplan notes. The
growth from placement to routing (repair, tree and hold buffers) is 2.1 and
2.6 points, within the 12 points that the floorplan allows for it.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power comes from the workload run at 800 ps. The SRAM figures of the
specification's limits scale with the access rate, so each 256x128 SRAM
takes 3.33 mW and each 32x46 SRAM 0.89 mW, against 3.0 and 0.8 mW at
888 ps. These rest on typical-only SRAM views and are estimates, as are the
drops that follow from them.

Static IR drop is held to 2% of the supply on each rail. On release 1.1's
grid the grade base drops 2.13% on VDD and 2.01% on VSS, both at the lane 0
kernel SRAM, which stands in the band and draws its current through the
few via stacks between the M5 straps and the M8 mesh. The rest of the die
stays under 1.1%. The grade's M8 straps are therefore half as wide (0.8 um)
at half the pitch (5.4 um), which doubles those stacks and leaves M8's
metal and the M9 supply pins as they were. On this grid both revisions drop
1.59% on VDD and 1.45% on VSS, at 107.7 mW on the workload, 84.0 mW of it
the SRAMs (run r21).

Floorplan, clock tree and RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the M8 straps, the grade changes none of them. The macro row,
the channels and the strip depth are release 1.1's, from the base's sizing,
and the pins are placed from release 1.1's pin files. The first placements
at 800 ps met the clock in both revisions (base +14.0 ps, strip +0.5 ps, run
r20), with the position recursion at +16.9 ps in the base and +26.2 ps in
the strip, so the recursion stays a one-cycle loop with its present
arithmetic. On the grade's grid the placements kept +13.2 ps and +12.8 ps.

The layout flow leaves ``scan_en`` free so that shift paths get hold
repair. At 800 ps its paths to the ``pclk`` flops were held to the
crossing's bound and led the repair after the tree, so in that flow the
enable is timed for hold only. Sign-off holds it by case analysis in both
modes (0 in functional mode, 1 in scan shift), so its own paths are timed
only in the layout flow. The last repair of the flow keeps 10 ps of
setup margin on the flow's own extraction, which reads a few ps worse than
sign-off's, for the strip's detector squares in its denser band.

Spare cells and a metal-programmable revision
---------------------------------------------

Release 1.3 is the 1.25 GHz grade again, with base layers that a later
metal-only change can reuse. Both revisions carry a pool of spare cells and
a revision field in tie cells, and the testbench passes at the grade's own
clock. Release 1.3 drops in for release 1.2: outline, ports, and the layer,
place and order of every pin are release 1.2's, which are release 1.1's.
Its sources are release 1.2's with one RTL change, the revision field, and
both revisions come from its one scan-inserted netlist. The change that
uses the spares is not part of release 1.3.

Revision field
~~~~~~~~~~~~~~

``ID`` reads 0x4D4C4401 as before. Bits 7:0 are the revision, 0x01. Each
revision bit has its own pair of tie cells (``TIEHIx1`` and ``TIELOx1``) in
``mld_revision``, and takes the output of the one that gives its value. The
other cell's output is open. A metal-only change can so set any revision
by moving each bit's connection within its pair. The cells carry
``dont_touch`` through synthesis and layout, and each pair is placed and
fixed beside the read logic that its bit feeds, within 10 um. Equivalence
proves the netlist of release 1.3 equal to both release 1.3's RTL and
release 1.2's, so the field changes no function.

Change classes
~~~~~~~~~~~~~~

The pool is sized by the late fixes that this block is likely to need:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - A register bit with its APB read path
     - one scan flop and about eight gates: the write select and data mux
       (``AO22``, ``INV``, ``NAND2``), a synchronous reset (``NOR2``), the read
       select into the read word (``AOI22`` or ``OAI22``, ``NAND2``), a buffer
   * - A changed qualifier on a handshake
     - two to four gates (``NAND2``, ``NOR2``, ``INV``, ``AOI22``)
   * - A status bit that ORs existing flags
     - four to six gates (``NOR2``, ``NAND2``, ``OAI22``, ``INV``)
   * - A constant
     - a tie swap

The largest change, a register bit, sets the size of a cluster, which holds
it whole.

Spare pool
~~~~~~~~~~

A cluster holds 14 cells of 1.560 um2, all RVT, taken from the functions
that the grade's netlist uses most (inverters, ``NOR2``, ``OAI22``, ``XOR2``
and ``NAND2`` lead after the flops and adders):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``SDFHx1`` (scan flop)
     - 1
     - 0.365
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
   * - ``INVx1``
     - 2
     - 0.087
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
   * - ``XOR2x1``
     - 1
     - 0.175
   * - ``AO22x1``
     - 1
     - 0.131
   * - ``BUFx2``
     - 1
     - 0.073
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 0.087

Every input of a spare gate and the flop's ``D`` are tied to the cluster's
``TIELO``, and the gates' outputs are open. The ``TIEHI`` serves a tie swap.
Spare gates, ties and their nets carry ``dont_touch``, and every spare cell
is fixed where it is placed. The spare flops stay free of ``dont_touch``,
since the tree builder does not take such a flop as a sink.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Reach
   * - Band
     - a grid of 3 rows by 9 columns over the band of each revision
     - every register of the band within 25 um of a whole cluster and
       within 50 um of a second (Manhattan, to the far corner of the
       cluster's box)
   * - Channels and east column
     - one at the middle of each of the five channels and the east column
     - one whole cluster in each
   * - APB bridge
     - two ``SDFHx1`` on ``pclk`` with a ``TIEHI`` and a ``TIELO``
     - beside the bridge's flops

The pool is 33 clusters and the ``pclk`` pair, 466 cells of 52.30 um2. With
the revision field's 16 tie cells (0.70 um2) it takes 53.00 um2, within the
budget of 60 um2. The floorplan notes derive the budget and the grid.

Clocks and scan of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 33 cluster flops are sinks of the ``clk`` tree and are stitched into the
chains with the other flops, so that a flop taken by a change stays on a
chain. The eight chains hold 1,362 flops each.
The two ``pclk`` flops are sinks of the ``pclk`` tree and lie on chain 7's
``pclk`` part, behind its lockup latch. A fix in the APB bridge that needs a
state bit takes one of them, since a ``clk`` flop would make an
unsynchronized crossing, and a ``clk`` flop moved to ``pclk`` in metal would
sit in a ``clk`` part of a chain without a lockup latch.

The strip re-fits the base's final netlist with the pool in it. The spare
gates are marked ``dont_touch`` before the re-fit removes its buffers, so the
spare buffers stay, and the pool is placed and fixed on the strip's own
grid.

Scan-enable tree
~~~~~~~~~~~~~~~~

``scan_en`` leaves the tester with the clock edge, so every scan-enable pin
must see it change later than its clock arrives, plus hold and uncertainty.
In release 1.2 the enable had a tree built for slew and fanout, quicker
than the clock tree at its near pins, and hold repair added the difference
as chains inside it: 31 levels and 575 cells in the strip, with a slew of
246 ps at SS. In release 1.3 the tree is planned:

* Once the clock gates stand where they stay, the enable's earlier buffers
  are removed and a tree of even levels is built on its 10,908 loads. Loads
  are split in halves until each group holds at most 24 pins within 30 um
  (half perimeter) for a ``BUFx4`` leaf, and the levels above take eight
  and then four loads each (``BUFx8``, ``BUFx12f``, ``BUFx16f``). A
  ``BUFx16f`` at the pin drives the top. The tree's nets carry
  ``dont_touch``, so repair adds nothing on them.
* Its latency is planned against the clock tree's insertion at FF. The
  tester drives the enable from the clocks' source edges, so the flow times
  it from a launch at 0 ps at the pin, on ``clk`` and on ``pclk``, against
  every scan-enable pin's own clock arrival. After the clock tree is built,
  a delay stage of ``HB4xp67`` cells between the pin's driver and the tree
  brings the worst hold from ``scan_en`` at FF to at least 25 ps before
  repair. It takes one cell in each revision.
* Its slew is held to 150 ps at SS at every pin that it drives, against the
  library's limit of 320 ps. Setup is timed in scan shift, with the enable
  arriving 40% into the 10 ns period.
* The port budgets still count from the mean clock arrival. The enable's own
  paths are the only ones timed from the pin's edge.

What changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ID`` bits 7:0 come from tie cells. Their value and the register map are
  release 1.2's.
* The pool and the revision field add 53.00 um2 of cells (0.4 points of the
  strip's utilization) and 482 cells, counted in leakage, power, the
  grid's current map and IR drop, and the SLVT share.
* The scan chains are 35 flops longer in all (1,362 flops each), and chain
  7 carries the two ``pclk`` spares.
* The ``scan_en`` tree is planned as above.
* Synthesis builds release 1.3 like release 1.2 from the choices that
  release 1.2's synthesis wrote. Without them the small change of the text
  gave a netlist 1,796 cells and 126 um2 larger.
* The design description clocks the bench at 800 ps, so sign-off runs every
  test at the grade's clock.


Saturation mask as a metal-only change (release 1.3.1)
------------------------------------------------------

Release 1.3.1 adds ``CTRL.MASK_SATURATION`` and sets the revision to 0x02,
in metal alone, on release 1.3's finished layout of each revision. Ground
processing of ship and harbour scenes sees the resampler clamp on strong
point targets in most frames, and the payload software treats any set bit
of ``ERRORS`` as a frame fault. The clamp stays, and its flag becomes
maskable. Releases 1.0 to 1.3 stay as released.

Function
~~~~~~~~

``CTRL`` bit 1 is ``MASK_SATURATION``, read and write, reset to 0 by
``rst_n``. While it is 1, a clamped result does not set
``ERRORS.SATURATION``. The clamp, the other error bits and ``CTRL.RUN`` are
unchanged, and a write to ``CTRL`` writes both bits. The mask acts where the
event enters ``ERRORS``, so an event that reaches ``ERRORS`` in the core
cycle of a ``CTRL`` write is judged by the mask's value before the write.
``ID`` reads 0x4D4C4402. The RTL change is a patch on release 1.3's
sources, which stay as they are.

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layers of release 1.3 are kept. Every cell, fill and tap cells
included, keeps its master, place and orientation, and no cell is added,
removed or sized. The change may only connect spare cells of the pool,
split existing nets at their loads, move revision bits to the other tie of
their pair, and route the nets whose pins change. Every other net keeps its
wires, clock nets included. The supply grid on M8 and M9 and its vias do not
change, and no new signal wire uses M1. A GDS layer below M1's routing that
differs from release 1.3's fails the change.

The cone
~~~~~~~~

The new logic is written on nets that the released netlist already has,
found by tracing back from the D pins of ``u_regs.run``,
``u_regs.ack_rdata[1]`` and ``u_regs.errors[4]`` and taking the net with
the wanted function:

.. list-table::
   :header-rows: 1

   * - Traced net
     - Function
   * - write select, inverted
     - not (``state`` is EXEC and ``req_write`` and the word is ``CTRL``)
   * - ``CTRL`` decode
     - ``req_addr[11:2]`` is ``CTRL``'s word
   * - read access
     - ``state`` is EXEC and not ``req_write``
   * - reset
     - the core reset (``rst``)
   * - read word bit 1, inverted
     - one input of the ``AND5`` that forms the complement of bit 1 of the
       word that ``ack_rdata`` takes, or its output
   * - saturation event
     - the resampler's saturation event, at the point where it enters
       ``ERRORS`` bit 4 (inverted)

The mask is held in a spare ``SDFHx1``, whose only output is ``QN``, so
the cone reads the mask inverted. It is one flop and seven gates, one
cluster's worth:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``SDFHx1``
     - the mask register, D from ``NOR2`` below
   * - ``INVx1``
     - write select, from its traced complement
   * - ``AOI22x1``
     - the hold or write mux: write select and request data bit 1, or its
       complement and the mask
   * - ``INVx1``, ``NOR2x1``
     - the mux inverted, then cleared by the core reset
   * - ``NAND2x1``
     - ``CTRL`` read decode from the read access and the ``CTRL`` decode
   * - ``AO22x1``
     - read word bit 1: the traced inverted bit, ANDed with the read decode
       or the inverted mask
   * - ``NAND2x1``
     - the masked saturation event, inverted, in place of the traced one

The functions of the write select, the ``CTRL`` decode, the read access
and the reset are proved over every value of their 15 inputs. The two
points where a net is split are found by simulation on random values, and
the cone as a whole, on those nets, is proved equal to the patched RTL
before the layout is touched.

Power while streaming (release 1.4)
-----------------------------------

The processor carries two of these blocks, one per polarization, and both
stream at full rate for the whole of a datatake. The payload's power budget
therefore has to carry the block's power while it streams, not its average
over a run that is mostly configuration. Release 1.4 is release 1.3.1's
function at lower power in that state, as a drop-in for release 1.3.1 in
both revisions. Releases 1.0 to 1.3.1 stay as released.

What software sees
~~~~~~~~~~~~~~~~~~

Nothing changes for software. Every register behaves as in release 1.3.1,
``CTRL.MASK_SATURATION`` included, and ``ID`` reads 0x4D4C4402, because
its revision byte names the function that software sees. The revision
field stays programmable in metal on release 1.4's base layers, from its
tie cells at 0x02. Outline, ports, and the layer, place and order of every
pin are release 1.3's in each revision. The sources are release 1.3.1's
with two patches of their own, the macro clock gates and the register
clock gates.

The imaging window
~~~~~~~~~~~~~~~~~~

Power is judged on the workload at 800 ps between 7,100 and 9,000 ns,
cycles 8,875 to 11,250. That lies after the first output beat (cycle
8,826) and before the last input beat (cycle 11,346), so input runs at
four samples a cycle and both resampler lanes work. Cycles 0 to 7,250 of
the run are APB configuration and line records with the datapath idle,
which is why the whole-run figure (108.2 mW for release 1.3.1) is lower
than the window's (121.7 mW). The stimulus' timing does not depend on the
seed. The goal is at most 95.0 mW in the window at SS in both revisions.

Macro clock gates
~~~~~~~~~~~~~~~~~

The kit's memory model charges 1.345 pJ on every clock edge whether
``ce_in`` is high or not, 3.36 mW a macro at 800 ps. In the window the
line banks are enabled in 11 to 20% of cycles, the sum banks in 50%, the
line buffers in 48% and the kernel memories in 89%. Each of the 13 memory
wrappers therefore clocks its macro through an integrated clock gate,
enabled by the same request that drives ``ce_in`` (``rd_en | wr_en``), with
the test enable on ``scan_en``. The limits' per-macro figures (3.33 and
0.89 mW) are added to each macro whatever its activity, so they stay in
the figure. A gate adds no cycle, so the column-sum loop keeps its timing.

Behind a closed gate a macro holds its last read data, where the kit's
model gives unknown data after an idle cycle. Every reader takes read data
only in the cycle after its own read, and assertions check it where each
reader loads:

.. list-table::
   :header-rows: 1

   * - Reader
     - Assertion
   * - azimuth line and sum banks, at the capture
     - ``read_done`` follows a read of that bank with no write
   * - resampler window, at the landing
     - ``landing`` follows a read of the buffer that ``landing_buf`` names
   * - resampler lanes, at the select stage
     - ``select_lanes[i]`` follows a fetch of lane ``i``'s kernel

A lane loads its weights on every tick of its own clock, line ends
included, where no fetch came before, and never uses them there, so its
check sits at the select stage and not at the load.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Register groups that load rarely, or that load a value only to clear it,
get a clock gate of their own where one enable covers the whole group. The
choice comes from release 1.3.1's instance power in the window:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Window power in release 1.3.1 (mW)
     - Gate enable
   * - azimuth line-bank captures (7)
     - 812
     - 1.12
     - a read landing, and the clearing cycle after it or after a reset cycle
   * - azimuth sum-bank captures (2)
     - 256
     - 0.42
     - as the line banks
   * - ``u_range.cfg``
     - 176
     - 0.21
     - first beat of a frame
   * - ``u_azimuth.frame_cfg``
     - 168
     - 0.20
     - first beat of a frame
   * - ``u_azimuth.out_cfg``
     - 165
     - 0.20
     - first output word of a frame
   * - ``u_resample.line_head``
     - 161
     - 0.19
     - a line record taken or moved up
   * - ``u_resample.line_next``
     - 161
     - 0.19
     - a line record arriving

A capture register cleared in every other cycle so that the banks merge by
OR. Behind its gate it is clocked only to load a read and to clear in the
cycle after, and from the second cycle of a reset to the first after it,
so it still holds zero whenever its bank is not read. Gating these groups
is worth about 2 mW of clock-pin power. Larger groups that load in most
cycles of the window (the resampler window and results, the lanes'
products, the pass-through stages, which already have gates) were left as
they were.

Test
~~~~

Every clock gate's test enable is ``scan_en``, so scan shift opens every
gate and each flop behind one shifts. Shift is timed as before. The scan
check counts the gates whose test enable is anything other than
``scan_en`` through buffers, and fails on one. A gate that synthesis might
infer comes with its test enable on a tie cell. The scan swap connects any
such test enable to ``scan_en``, and in release 1.4 it finds none, since
every gate is written in the RTL.
