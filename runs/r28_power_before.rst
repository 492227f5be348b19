Run r28: release 1.3.1's power while streaming, and release 1.4's first layouts
===============================================================================

The power check of the sign-off command ran alone (``--only power``) on
release 1.3.1's finished layouts of run r27, in r27's checkout, with
``signoff/mld_metal_window.toml``: release 1.3.1's files and the power
limits' window (7,100 to 9,000 ns of the workload at 800 ps). The
whole-run figures are those of run r27's recording runs. Units are summed
from each run's ``power/instances.tsv`` by ``scripts/power_by_unit.py``.
These are the "before" figures of release 1.4.

Release 1.3.1 by group
----------------------

.. list-table::
   :header-rows: 1

   * - mW
     - Base, window
     - Strip, window
     - Base, whole run
     - Strip, whole run
   * - Total (``power_mw``)
     - 121.72
     - 121.48
     - 108.18
     - 108.17
   * - Macros
     - 84.47
     - 84.59
     - 83.99
     - 84.02
   * - Sequential
     - 15.57
     - 15.34
     - 11.17
     - 11.04
   * - Combinational
     - 16.80
     - 16.11
     - 8.85
     - 8.42
   * - Clock tree
     - 4.87
     - 5.44
     - 4.17
     - 4.68
   * - Leakage (part of the above)
     - 2.14
     - 2.02
     - 2.25
     - 2.07

The macro figure holds the limits' per-macro figures (38.4 mW for the
thirteen macros, whatever their activity) and 46.1 mW from the kit's
memory model, which charges every clock edge.

Release 1.3.1 by unit
---------------------

The instance report carries the model's part of each macro, not the limits'
figures, so its units add up to 83.3 mW of the window's 121.7 mW. Synthesis
flattens the logic between registers, so combinational cells and the clock
tree fall under the top level, and only flops and macros keep their unit.

.. list-table::
   :header-rows: 1

   * - mW (instances)
     - Base, window
     - Strip, window
     - Base, whole run
     - Strip, whole run
   * - ``u_azimuth`` (nine macros)
     - 36.30
     - 36.36
     - 35.06
     - 35.09
   * - ``u_resample`` (four macros)
     - 18.97
     - 18.96
     - 16.66
     - 16.66
   * - Top level (combinational cells, clock tree, port buffers)
     - 21.70
     - 21.58
     - 13.05
     - 13.13
   * - ``u_passthru``
     - 1.64
     - 1.51
     - 1.63
     - 1.51
   * - ``u_range``
     - 1.30
     - 1.30
     - 1.04
     - 1.04
   * - ``u_geometry``
     - 0.88
     - 0.88
     - 0.44
     - 0.44
   * - ``u_detect`` (four)
     - 1.67
     - 1.67
     - 1.20
     - 1.21
   * - ``u_slc_in``, ``u_out``, ``u_regs``, ``u_apb``
     - 0.84
     - 0.80
     - 0.69
     - 0.68

Register groups in the base's window, from ``scripts/power_by_unit.py --by
register``, start the choice of release 1.4's register gates: the azimuth
line-bank captures 1.12 mW (812 flops), the lanes' byte products 1.12,
the pass-through's two stages 0.91 and 0.72 (already behind gates), the
lanes' columns 0.67, the resampler window 0.66, the sum-bank captures 0.42,
and the settings copies ``u_range.cfg``, ``u_azimuth.frame_cfg``,
``u_azimuth.out_cfg``, ``u_resample.line_head`` and ``line_next`` at 0.19
to 0.21 each.

Release 1.3.1's DRC markers
---------------------------

The base's markers in the rules that the command counts as stock rose from
56,188 (release 1.3) to 56,204. Release 1.3's base DRC was run again alone
(``--only drc`` on ``signoff/mld_spare.toml`` in r27's checkout), since
run r25 kept only its total. It gave 56,188 on the same 69 of 345 windows
that release 1.3.1's run drew. The 16 new markers lie in two rules, and
every one touches a wire of a net that the change rerouted:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.3
     - Release 1.3.1
     - Where
   * - M4.S.5 (short parallel run)
     - 1,729
     - 1,733
     - two pairs, the facing edges of new M4 stubs of ``net5053`` and
       ``_013817_`` beside held nets
   * - V5.M6.AUX.2
     - 15,384
     - 15,396
     - each box is the V5 cut of a new via on a changed net (``_041198_``,
       ``net5053``, ``_013817_``, ``_000261_``, ``metal_read_word_n``)

No other rule changed its count. 80 of the 917 new shapes lie in windows
that neither run judged, so markers there are not counted in either.

Release 1.4's first layouts
---------------------------

The power change was laid out in the working tree (``RELEASE=1.4``,
commits 0ac32ec to ee11d9e and the changes that followed them).
Synthesis gave 46,872 cells and 10,871 registers behind 42 clock gates (13
of them the macros'). The first finished base kept +16.2 ps of setup at SS
and +10.4 ps of hold at FF, and the strip +24.9 ps and +11.1 ps, from the
flow's own figures.

The base's window power on that first finished layout, from the command's
power check alone (``--only power,clocks``): 90.37 mW, of which macros
56.40, sequential 13.55, combinational 15.81 and clock tree 4.61 (leakage
2.02). The clock check passed, with 16.9 ps of skew.

The bench with coverage and mutants on release 1.4's sources (``make
bench-power``): 16 of 16 runs, lines 99.8% and branches 99.3%, mutants 28
of 30 and 20 of 20 in control, as release 1.3.1 with the same seeds. Two
drawn mutants fell in the new logic (a macro gate's enable stuck at 0, a
term of ``out_cfg``'s gate enable stuck at 0), and both were caught. The
survivors are release 1.3.1's two, each with its proof.

What these layouts showed, and what changed:

- The strip's first tree put the lane 0 kernel macro 52 ps ahead of the
  registers' mean. The macro hanging took the nearest buffer that drives a
  sequential cell as a leaf, and a buffer high in the tree that feeds only
  clock gates qualified. In release 1.4 a leaf must drive a flop.
- With that, the strip's tree still balanced to 30.8 ps at SS (30.2 at FF)
  on the targets check's measure, over its 30 ps bound, with that kernel
  macro the latest pin. Its gate stood at the macro's clock pin, so the
  tree's wire from the leaf's net to the gate hung on the leaf's parent. A
  step that was to feed late gates from the net above the leaf found none
  of them, since the macro's net is driven by its buffer by then; once
  mended, the estimate at the tree stage put the two choices on either side
  of the leaf's flops by about the same margin, so it was dropped. With the
  gate and buffer beside the leaf, as the plan has them, the base balanced
  to 29.8 ps and the strip to 30.4 ps at SS, the strip's range running from
  a flop behind the new ``out_cfg`` gate (its leaf in LVT) to a lane flop
  whose leaf was already SLVT. Letting the balance move cells one level
  further from the pins gave the base 29.9 ps, no better. The balance now
  ends with a step on the two extreme pins alone, in release 1.4.
- The assertions on read data, written with ``$past`` on one side only,
  passed in the four-state simulator and failed in the sign-off command's
  two-state one, which sampled ``$past`` of a flop that the same edge loads
  differently. Both sides now go through ``$past``. Each of the three
  assertions was then seen to fail on a bad copy of the RTL (a capture one
  cycle late, a landing held high, a select held high) in the workload test
  in the four-state simulator; the landing's was also seen to fail in the
  two-state one.
- The targets check counted a gate that clocks only a macro as a gate
  without a load, and the clock-tree check failed the gated macros in scan
  shift, where the timer passes no edge through a gate whose test enable is
  held at 1. A gate's load may now be a macro, and a gated macro is judged
  in the functional mode only, as the registers behind gates already were.
- The capture gates' enable and their clearing flops both carried the
  reset, so a mutant of either could not be caught. Only the clearing flop
  carries it now; synthesis then gave 46,652 cells.

The planted faults of the new checks were each seen to fail: the scan check
on a copy of the base's final netlist with one macro gate's test enable tied
low (``FAIL clock gate ... has its test enable on an undriven net``,
``CLOCK GATES 41 with the test enable on scan_en, 1 elsewhere``), and the
finished netlist's proof on a copy with that gate's enable tied low (no
proof, exit 2).
