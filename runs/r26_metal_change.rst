Run r26: release 1.3.1's cone, binding and routing with the other nets held
===========================================================================

Release 1.3.1 adds ``CTRL.MASK_SATURATION`` and revision 0x02 to release
1.3's finished layouts in metal alone. The runs below were made in the
working tree that became the commits of release 1.3.1, with ``make eco
RELEASE=1.3.1`` (then ``VARIANT=strip``) on 8 threads. Release 1.3 was first
rebuilt in the same tree with the changed layout settings, and both final
DEFs came out with the recorded digests (d859eda0... and 9c53c42b...). The
whole change, from the start's check to the finished database, takes 3 to 4
minutes a revision, half of it the splice's comparison of every held net.

Start
-----

The GDS that release 1.3's build writes holds its write time in every
BGNLIB and BGNSTR record, so two streams of the same DEF differ in 538
bytes and a GDS digest can't be recorded. The writer now writes no time
stamp, and two streams give the same bytes. Release 1.3's GDS of run r25,
with its date fields zeroed, has exactly the digest of the GDS that the
changed writer streams from the same DEF, and the layer comparison finds no
difference. The recorded start (``flow/release_1.3/final_digests.txt``) is
therefore the DEF digests of run r25, which the rebuild of 8bc6904 gave as
well, and the GDS digests of the stream without time stamps.

Cone
----

The traced nets and their functions (``build/metal/base/cone.log``):

.. code-block:: text

   TRACED write_select_n: 1 nets, such as _041198_ (NAND2x1_ASAP7_75t_R _078465_.Y) at depth 1, function proved over all 32768 values of 15 inputs
   TRACED ctrl_word: 1 nets, such as _013989_ (AND3x1_ASAP7_75t_R _054244_.Y) at depth 2, function proved over all 32768 values of 15 inputs
   TRACED reset: 4 nets, such as net5053 (BUFx3_ASAP7_75t_R rebuffer5053.Y) at depth 2, ...: net5053 net5052 net4375 net4402
   TRACED read_access: 1 nets, such as _013817_ (INVx1_ASAP7_75t_R _054073_.Y) at depth 4, ...
   TRACED read_bit_n: _014030_ _014014_ _014017_ _014020_ _014026_ _014029_, the inverted read word bit 1: the change at any of them gives the patched D function on 8192 random values
   TRACED event_n: net2062, the inverted saturation event: ...

The cone is one ``SDFHx1`` and seven gates (two ``INVx1``, ``AOI22x1``,
``NOR2x1``, two ``NAND2x1``, ``AO22x1``), 31 pin connections on 21 nets, 7
of them new. The proof of the edited start netlist against the patched RTL
(``make cone-proof``) took under a minute. With the mask's flop under its
spare name the proof ended without an answer (exit 2: "no relation between
the registers was found"), and with the register's name in the proof's copy
it passed. A copy with the masked event's gate fed its first input twice
(``tests/faults/miswire_cone.tcl``) also ends with exit 2, which fails.

First layouts
-------------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - reset from the run cone (``net4375``, driver 78 um from the cluster)
     - splice refused: a new wire within the clock rule's spacing of
       ``clknet_2_1__f`` on M6
   * - 2
     - reset tap nearest the cluster (``net5053``, 21.8 um)
     - splice refused: read word bit 1 within the rule's spacing of the
       same trunk on M6; worst setup of the layout that would have resulted,
       +6.1 ps at SS on ``ack_rdata[1]`` (the flow's own extraction), against
       +25.5 ps in release 1.3
   * - 3
     - blockages grown by the clock rule's extra spacing on M4 to M7; split
       of read word bit 1 at the ``AND5`` input with the most setup slack
     - the router counted 1,545 markers, all between held wires and the
       new blockages, none on a changed net; spliced, 0 markers on the
       finished layout

Splitting read word bit 1 at the ``AND5``'s output put the cluster's
``AO22`` and a 35 um detour in series with the read path's worst arc (146.7
ps of slack on the start, 140 ps spent). At the ``AND5`` input with 198.6 ps
the worst path of the design is release 1.3's again:

.. list-table::
   :header-rows: 1

   * - Flow's own figures
     - Base, 1.3
     - Base, 1.3.1
     - Strip, 1.3
     - Strip, 1.3.1
   * - Setup at SS
     - +25.5 ps
     - +25.5 ps
     - +10.0 ps
     - +10.0 ps
   * - Hold at FF
     - +10.8 ps
     - +10.8 ps
     - +10.4 ps
     - +10.4 ps
   * - Router checker
     - 0
     - 0
     - 0
     - 0

Every other net keeps its metal: 66,804 held nets in the base and 68,181
in the strip come back unchanged, 18 nets are routed (the other 3 of the 21
keep only their driver), and no via is added to the design's via list.

Bench
-----

The bench change (``eco/mask_saturation_bench.patch``) adds no run, since
sign-off allows at most 12 and release 1.3 has 12; its checks run within
``test=saturation``. ``make bench-800 RELEASE=1.3.1`` passes 12 of 12 tests
at 800 ps, and every test passes at 888 ps. With the same seeds, sign-off's
bench, coverage and mutants on release 1.3.1's sources match release 1.3's:

.. list-table::
   :header-rows: 1

   * -
     - Release 1.3
     - Release 1.3.1
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Lines
     - 99.806% (1,031 of 1,033)
     - 99.807% (1,034 of 1,036)
   * - Branches
     - 99.309%
     - 99.309%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

No drawn mutant fell in the new lines, and the two survivors are release
1.3's. The bench's author saw the RTL patch before writing its tests. Six
hand-made variants of the new logic were each run against it, and each
failed it:

.. list-table::
   :header-rows: 1

   * - Variant of the RTL
     - First failing check
   * - release 1.3's RTL
     - ``register 000 reads 4d4c4401, expected 4d4c4402``
   * - mask applied after the write
     - ``mask sweep at offset -19: a write that sets the mask leaves SATURATION 0, expected 1``
   * - mask not reset
     - ``CTRL`` reads 0x2 after ``rst_n`` in traffic
   * - mask on every error bit
     - ``ERRORS`` reads 0x00, expected 0x0F
   * - mask not read back
     - ``CTRL`` readback
   * - mask written from bit 0, or of the other polarity
     - ``ERRORS`` reads 0x00, expected 0x10

The sweep's same-cycle case is shown at both clocks (``sweep: at 0.800 ns
the clamp meets the CTRL write in one core cycle at offset -19``). It rests
on a ``CTRL`` write and an ``ERRORS`` clear taking effect in the same core
cycle after their requests, which the ports show only as both ending on
the same ``pclk`` edges.

Development sign-off
--------------------

``make signoff RELEASE=1.3.1`` of both revisions in the working tree, on
the layouts above, without recording. Every check but two passed in both
revisions, and the figures equal release 1.3's:

.. code-block:: text

   SIGNOFF FAIL mld-base-metal (not signed off): 29 passed; failed: faults, record
   error bound_cell_unlisted: the command fails without the fault: ... build/metal/base/scan.v is missing
   error cone_miswired: the command prints 'EQ-METAL base: the finished netlist is not proved equal' without the fault too
   error run: runs/signoff.csv has no row for mld-base-metal: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - Setup at SS
     - +28.9 ps
     - +13.3 ps
   * - Hold at FF
     - +10.2 ps
     - +10.2 ps
   * - ``frozen``
     - 0 cells added, removed, moved or resized; 19 nets rerouted
     - the same
   * - Own checks
     - all passed
     - all passed

The floorplan check's fault found the base's scan-inserted netlist missing
in a copy that held only the built files, since the change's stages did
not make their copies of the start's placed files; the finished layout now
depends on them. The proof's failure message stood in the echoed command
line, so the fault's text was printed without the fault; the line is now
silent. The record needs the recording run (run r27). The own checks
passed: scan flush of both netlists, the four-state reset check, targets,
the clock-tree check, pins against release 1.1, the ``scan_en`` tree,
revision moves from 0x02, the final netlist's proof, the mask list and the
floorplan check on the placed and the finished layout.

Review
------

A reviewer with no part in the work read the plan, the scripts, the
documents and these layouts (design review, section Review of release
1.3.1's changes to its plan). Its findings led to the checks that compare
every net's metal with release 1.3's and that time the new paths, to start
checks on the DEF and netlist that the stages read, and to stricter mask
and binding checks.
