Run r18: the saturation flag as an ECO on both released layouts
===============================================================

Release 1.1 adds ``ERRORS.SATURATION`` (bit 4), set when a resampler output
is clamped at 65535. It is a change of the specification (interface note,
section Errors, and the specification, section Resampler), made after RTL
freeze, so it comes as an ECO on the finished layouts of release 1.0. The
1.0 RTL (60cdb84) and its scripts stay as they are, and ``make`` still
builds the 1.0 databases first.

The change
----------

``eco/saturation_rtl.patch`` takes the lane's upper clamp (``above``) out
as ``saturated``, registers the OR of the valid lanes' clamps in the
resampler (``err_saturation``, one flop with the synchronous reset) and
feeds it to ``err_pulse[4]``. ``ERR_COUNT`` becomes 5, so the errors
register, its RW1C clear and its read gain bit 4 with the rules of the
other bits. The patched RTL, synthesized whole by the project's script,
gives 46,390 cells against 1.0's 46,112, and the equivalence checker proves
that netlist equal to the patched RTL (``make build/eco/eq.pass``:
EQUIVALENT, exit 0). It is the sign-off ``equiv`` reference of both changed
layouts.

The cone
--------

The ECO does not take the whole new netlist. ``eco/saturation_cone.sv``
writes the added logic once more on the released flops' inverted outputs
(every flop keeps its value on QN): each lane's clamp from its ``total``
register and the shift in ``round_tag``, the event with ``round_lanes``
and the core reset, the next state of ``errors[4]`` with the decode of a
clearing write, and a read term for bit 4. A read of ``ERRORS`` found bit 4
at 0 in 1.0, since no other register answers at that address, so the read
term is ORed into the next state of ``u_regs.ack_rdata[4]`` and nothing is
taken out. The cone is synthesized alone (``build/eco/saturation_cone.v``)
with the design's libraries, a fanout bound of 8 and 200 ps kept for wires
at the outputs. A first try with 60 ps kept missed by 63 ps once placed.

The cone has 235 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - INVx1
     - 59
   * - AO32x1
     - 43
   * - OA331x1
     - 21
   * - AO332x1
     - 12
   * - AO21x1
     - 11
   * - OR2x2, AO222x2
     - 9 each
   * - OR3x1
     - 8
   * - OA21x2, AO221x1
     - 7 each
   * - AND5x1, AND3x1
     - 6 each
   * - AND2x2, OA332x1, OA33x2, NOR2x1
     - 5 each
   * - AND4x1
     - 4
   * - AO331x1, OA211x2
     - 3 each
   * - NAND2x1, OR4x1
     - 2 each
   * - OR5x1, OAI21x1, AO22x1
     - 1 each

196 are RVT, 34 LVT and 5 SLVT. With a BUFx2 on each of the 53 released
nets that the cone reads at more than one pin, the two SDFHx1 flops and the
OR2x2 into the read register, the ECO adds 291 cells. The frozen goals in
``signoff/mld_eco.common.toml`` were set from these counts before the
recorded runs: 291 cells and up to 19 of repair (at most 310), none removed,
moved or resized, and at most 490 nets routed again (291 new, the 106
released nets that change pins and up to 55 that the router moves aside,
with room for repair).

Placement and connection
------------------------

``flow/eco_saturation.tcl`` reads the revision's released ``final.odb``,
adds the cells and nets, and places them:

* Each input buffer stands at the driver of the released net that it
  isolates, so the released net takes one pin and almost no wire. Without
  the buffers the repair resized 29 released cells and moved 4, since the
  cone hung up to 42 pins on the shift register's outputs.
* Each new flop starts at its neighbour: ``u_resample.err_saturation`` at
  ``round_lanes[0]``, ``u_regs.errors[4]`` at ``errors[3]``.
* Every other cell starts at the mean place of the cells it connects to,
  over 200 passes, with the released cells and the items above fixed.
* Fill comes out, every released cell is locked, and legalization puts the
  new cells in the nearest free sites, each within 7.1 um (base) and
  6.7 um (strip) of its intended place. The stage stops if a released cell
  moved.

Most of the cone lands between the resampler's pipeline registers and the
lane units, east of x = 120 um, and the errors bit and its decode beside
the register block near x = 70 um.

.. list-table::
   :header-rows: 1

   * - New flop
     - Clock
     - Scan
   * - ``u_resample.err_saturation``
     - leaf of ``round_lanes[0]`` (base ``clknet_leaf_258``, strip ``clknet_leaf_293``)
     - enters the chain just ahead of ``round_lanes[0]``, with its scan enable
   * - ``u_regs.errors[4]``
     - leaf of ``errors[3]`` (base ``clknet_leaf_56``, strip ``clknet_leaf_126``)
     - enters the chain just ahead of ``errors[3]``, with its scan enable

Only nets whose pins changed lose their wires. The incremental global route
lays their guides and the detailed router connects them, with no
violations. The ECO rounds of 1.0 (``flow/eco.tcl``) then repair each mode
on the layout's own extraction, with a hold margin of 5 ps, and with every
released cell and every net between released cells marked as not to be
touched, so repair works only on paths through the change. In a first run
without the nets marked, hold repair added 12 buffers in the strip on
released paths that the change does not touch (a pass-through data input,
an azimuth scan input).

The scan flush of the changed base netlist passes on all eight chains, now
1,357 to 1,359 flops long. The new flop's name keeps the escaped brackets of
the released names: created as ``u_regs.errors[4]``, the DEF gave a bare bus
bit and sign-off found the flop's five nets without parasitics.

Figures
-------

The flow's own extraction, before the ECO, after the cone, and after each
repair round:

.. list-table::
   :header-rows: 1

   * - Revision, stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - base, released
     - +48.5
     - +228.1
     - +26.3
     - +9.5
   * - base, cone added
     - -6.7
     - +228.1
     - +26.3
     - +9.5
   * - base, func round
     - +10.6
     - +228.1
     - +26.3
     - +9.5
   * - base, shift round (shift mode)
     - +656.8
     - +779.2
     - +26.3
     - +9.5
   * - strip, released
     - +13.8
     - +231.2
     - +27.1
     - +10.9
   * - strip, cone added
     - -37.8
     - +231.2
     - +27.1
     - +10.9
   * - strip, func round
     - +7.0
     - +231.2
     - +27.1
     - +10.9
   * - strip, shift round (shift mode)
     - +704.6
     - +802.3
     - +27.1
     - +10.9

The worst setup path after the func round is the new one, from
``round_tag[5]`` (the shift) through its isolation buffer and the clamp
logic to ``err_saturation``, in both revisions. The repair added no cell
in either revision. The frozen check's figures, by the DEFs: base and strip
291 cells added, none removed, moved or resized; 106 released nets with
changed pins in each, and 43 (base) and 53 (strip) released nets that the
router moved aside.

Sign-off of the working tree's layouts
--------------------------------------

Before the release run, the sign-off command ran on the working tree's
changed layouts with every check but those of the bench (design, bench,
coverage, mutants, gatesim) and the goals, which need the bench's figures.
Both ended with 24 checks passed and none failed, ``frozen`` included:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0 (r15)
     - Base 1.1
     - Strip 1.0 (r15)
     - Strip 1.1
   * - setup slack, SS
     - +76.2 ps
     - +33.5 ps
     - +16.0 ps
     - +15.9 ps
   * - hold slack, FF
     - +7.3 ps
     - +7.3 ps
     - +10.8 ps
     - +10.8 ps
   * - cells added, removed, moved, resized
     -
     - 291, 0, 0, 0
     -
     - 291, 0, 0, 0
   * - nets routed again (goal at most 490)
     -
     - 439
     -
     - 450
   * - static IR drop
     - 1.93%
     - 1.93%
     - 1.91%
     - 1.91%

The base's worst setup path is now the new one into ``err_saturation``. The
strip's stays the released path from ``lp_valid`` into the geometry unit,
so its new path has more than 15.9 ps. Hold at FF is released logic in both.

Equivalence
-----------

The project's own proofs (equivalence checker, ``scan_en`` held at 0, the
13 SRAMs compared at their pins, glitches not judged) each ended with:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Run
   * - 1.0 synthesized (``make eq``)
     - 1.0 RTL
     - CI on a clean clone of 7fdbcf8
   * - 1.0 after global placement (``make eq-place``)
     - 1.0 RTL
     - CI on a clean clone of 7fdbcf8
   * - 1.1 synthesized whole (``make build/eco/eq.pass``)
     - patched RTL
     - working tree
   * - 1.1 base final (``make eq-eco``)
     - patched RTL
     - working tree, the layout of this record
   * - 1.1 strip final (``make eq-eco VARIANT=strip``)
     - patched RTL
     - working tree, the layout of this record

These are full proofs. Sign-off's own ``rtl`` check, on the same final
netlists, proves all but 1,083 of its 34,884 compare points and rests those
(the detectors' cross products, ``u_detect[*].u_unit.cross_high_i``) on
20,000 random cycles, and says so in a note.

Verdicts
--------

In run r19, from one clean checkout of 7fdbcf8, both changed revisions end
SIGNOFF PASS under their own configurations, with ``frozen`` and the goals
met and every own check passing, under ``make signoff`` (30 checks each) and
``signoff run --release``. Their final DEFs equal this record's byte for
byte.

Notes
-----

* The patched bench runs the sustained workload at ``OUT_SHIFT`` 15. At
  14, the setting of release 1.0's bench, 1 of its 7,168 results clamps at
  the top (the largest is 68,500), which release 1.1 flags. Its size, data
  and rates are unchanged.
* Not checked: which of two adjacent steps of the bench's one-cycle sweep
  holds the collision of an event with a clearing write in one core cycle.
  One of them does, but the ports don't show which (interface note,
  section Errors, and the patched bench's saturation test).
