Run r15: hand-off views read back
=================================

We read the hand-off views of both revisions back as a chip integrator
would, with ``make views-readback VARIANT=base`` and ``VARIANT=strip`` at
``THREADS=4``, in the same clean environment as the sign-off run. The views
are those that ``make signoff`` of run r15 wrote into ``build/base/views``
and ``build/strip/views``, in two clean checkouts of commit 0417aaf, one for
each revision. The base was read in the base's checkout and the strip in
the strip's. The strip is the re-fit of the base's final netlist (run r14),
and both routed ``clk`` trees are balanced by threshold flavour (run r13).

Each revision holds ``mld_top.gds``, ``mld_top.lef``, ``mld_top.pins.csv``,
``mld_top.v``, ``mld_top_SS.lib``, ``mld_top_TT.lib``, ``mld_top_FF.lib``, a
SPEF file for each of the three corners, ``mld_func.sdc`` and
``mld_shift.sdc``. The two SDC files are byte for byte the committed
constraints.

Each revision takes five sessions of the layout tool, 6.7 s for the base and
5.6 s for the strip.

- One session a corner reads the kit's technology and cell LEFs, the block's
  LEF abstract, and the kit's and the block's Liberty of that corner. It
  writes a top that ties every port of one instance to a top port, places
  the block at (19.2, 19.2) um on a die 19.2 um larger on each side, fixes
  it, joins its supplies, gives the top's ports pins and runs pin access.
  It then times the block under its own functional constraints, first with
  ideal and then with propagated clocks.
- One session reads the final DEF and compares every signal pin with the
  pin file.
- One session times the netlist with the SS SPEF under the functional
  constraints.

Both targets ended with ``every view read back``, and no session failed. The
strip was read twice, with the same figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - LEF outline
     - 228.096 x 142.560 um
     - 228.096 x 136.350 um
   * - LEF pins and DEF pins that agree with the pin file
     - 1,394 and 1,394 of 1,394
     - 1,394 and 1,394 of 1,394
   * - Liberty pins with the LEF's name and direction, each corner
     - 1,394 of 1,394
     - 1,394 of 1,394
   * - Block pins with an access point, and on the top's tracks
     - 1,394 and 1,394
     - 1,394 and 1,394
   * - Model's ``clk`` insertion, SS
     - 253.98 to 281.64 ps
     - 241.34 to 269.94 ps
   * - Model's ``clk`` insertion, TT
     - 186.53 to 209.17 ps
     - 179.91 to 204.38 ps
   * - Model's ``clk`` insertion, FF
     - 148.81 to 171.00 ps
     - 145.04 to 169.95 ps
   * - Model's ``pclk`` insertion, SS / TT / FF
     - 267.20 to 277.93 / 192.82 to 200.20 / 150.51 to 156.21 ps
     - 270.34 to 282.68 / 196.10 to 205.45 / 153.62 to 161.33 ps
   * - Model's ``clk`` minimum period, SS / TT / FF
     - 817.22 / 593.00 / 478.84 ps
     - 872.79 / 624.29 / 494.16 ps
   * - Top with ideal clocks, worst setup, SS / TT / FF
     - +114.13 / +206.47 / +251.66 ps
     - +48.10 / +200.55 / +253.90 ps
   * - Top with ideal clocks, worst hold, SS / TT / FF
     - +71.42 / +46.64 / +33.99 ps
     - +83.35 / +61.47 / +45.90 ps
   * - Netlist instances, SRAMs among them
     - 59,428, 13
     - 61,936, 13
   * - Netlist and SPEF at SS, worst setup / hold
     - +70.78 / +26.29 ps
     - +13.83 / +27.12 ps
   * - SPEF drivers without parasitics
     - 467, none with a load
     - 467, none with a load

From the slow-corner sessions, the block at the top and then the netlist,
base:

::

    READBACK period: clk 817.22 ps in the model, +70.78 ps against the 888 ps period
    READBACK output: m_axis_tdata[0] arrives 459.18 ps late and 385.63 ps early
    READBACK input: s_axis_tdata[0] is required by 914.22 ps late and from 163.16 ps early
    READBACK slack: worst setup +70.78 ps, worst hold +26.29 ps at SS
    READBACK output: m_axis_tdata[0] arrives 458.72 ps late and 385.74 ps early
    READBACK input: s_axis_tdata[0] is required by 914.14 ps late and from 162.98 ps early

and strip:

::

    READBACK period: clk 872.79 ps in the model, +15.21 ps against the 888 ps period
    READBACK output: m_axis_tdata[0] arrives 443.83 ps late and 372.09 ps early
    READBACK slack: worst setup +13.83 ps, worst hold +27.12 ps at SS
    READBACK output: m_axis_tdata[0] arrives 443.38 ps late and 372.20 ps early

With propagated clocks the Liberty view at the top and the netlist with its
SPEF agree. At ``m_axis_tdata[0]``, ``prdata[0]``, ``s_axis_tdata[0]`` and
``paddr[2]``, late and early, the two differ by 1.17 ps at most in the base
and 1.08 ps in the strip. The agreement holds with the constraints' 5%
derate applied to the block's arcs at the top, so the Liberty views carry no
derate of their own.

In the base, the model's minimum period equals the netlist's worst setup
slack to the hundredth of a picosecond. In the strip it does not (+15.21
against +13.83 ps). To see why, we timed both netlists once more by hand,
with the same views, and listed the worst endpoints by group. The strip's
worst path starts at the input ``lp_valid`` and ends at
``u_geometry.record_dp[42]``, the port path of run r14. Its worst path
between registers ends at ``u_detect[3].u_unit.out_power[31]`` with
+15.21 ps, which is the model's figure. The model's minimum period covers
paths between registers only, and the port path is in its input arcs. The
base's worst path, into ``u_geometry.piece_high[20]``, runs between
registers.

Against sign-off's own extraction in run r15, the views' parasitics give
less setup slack at SS. The base's paths are the same. In the strip both
start at ``lp_valid`` and end in the same register, sign-off's at bit 43.

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Strip
   * - Sign-off, setup at SS
     - +76.2 ps
     - +16.0 ps
   * - Views read back, setup at SS
     - +70.78 ps
     - +13.83 ps
   * - Sign-off, hold at SS
     - +26.2 ps
     - +26.5 ps
   * - Views read back, hold at SS
     - +26.29 ps
     - +27.12 ps

Findings
--------

- The Liberty area is 24,106.73 um2 in the base and 24,167.03 um2 in the
  strip, close to the cells and SRAMs, while the outlines are 32,517.37 um2
  and 31,100.89 um2.
- The two SDC files source ``/opt/signoff/sdc.tcl``, which is not among the
  views.
- With ideal clocks, the top subtracts the model's earliest insertion at
  inputs and its latest at outputs. At SS the top then shows more slack at
  ``s_axis_tdata[0]`` and ``m_axis_tdata[0]`` than the netlist's budget
  check, by 34.2 and 24.0 ps in the base (303.45 against 269.27 ps and
  285.38 against 261.36 ps) and by 34.3 and 20.7 ps in the strip.
- The flow's stage report gives the base +48.5 ps of setup slack after the
  ECO, against +70.78 ps from the views. Its worst path starts at
  ``scan_en``, which the layout runs leave free and the views' constraints
  hold low. Its next path, into ``u_geometry.piece_high[20]``, reads
  +70.8 ps, as the views do.
- When the timing views were written, the log reported that path exceptions
  with ``-through`` or ``-to`` are left out. The reset pins' bound, given with
  ``-from``, is in the views.
- The SRAM derates of the block's constraints match no cell at the top and
  give eight warnings in each session of the block at the top.
- The three SPEF files of a revision list the same nets (65,500 in the base
  and 68,008 in the strip). Each net's total capacitance is the same in all
  three to within 0.000001 fF, since the kit's extraction rules have a
  single corner. As text they differ in at most 353 of about 3.2 million
  lines in the base and 466 of about 3.4 million in the strip.

Not read
--------

We opened each GDS once with KLayout's Python module and found one top
cell, ``mld_top``, the size of the LEF, holding 11 and 2 instances of the
two SRAM cells, which are empty. The GDS was not checked further. The shift
constraints were not read, and there is no timing view of scan shift. The
TT and FF SPEF files were not timed, but compared with the SS file net by
net by a short script. The netlist was timed at SS only, and the top was not
routed. The base views that the strip's checkout also wrote were not read.
