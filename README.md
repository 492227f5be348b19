# Gallegos-MLD

Gallegos-MLD is the multilook detector and ground-range resampler of a
spaceborne SAR image processor. It takes four complex int16 SLC samples a
cycle on a 128-bit AXI4-Stream, forms power, box-sums and decimates in range,
averages a sliding window of up to six azimuth lines, and resamples each line
from slant to ground range by cubic convolution, with positions from a
second-order recursion reloaded per line. Results leave as 16-bit power on a
64-bit AXI4-Stream. A 512-bit raw-echo bus crosses the block in two register
stages. The block is flat, in ASAP7, on a core clock of 888 ps (1.126 GHz)
with APB3 configuration on its own 100 MHz clock, and it is built in two
layout revisions: base, and strip on a shorter outline.

![Placed base revision](doc/images/place_base.png)

## Targets and results

Placement and CI figures are from commit 8b10ce4 (the run of `bash .ci/run` on
a clean clone, and the strip placement of the same netlist). Sign-off figures
are from the first whole run of the sign-off command on the routed base
(commit d577116, run r07). Timing is at SS, 0.63 V, 100 C with 5% OCV, and
hold also at FF. Neither revision is signed off: that run ended SIGNOFF FAIL
on DRC and on the missing run record. The DRC fault was then fixed in the
power grid (runs r08 and r09, drc and ir only), but no whole run has been made
on the fixed grid, and the strip revision is placed but not yet routed.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 888 ps (1.126 GHz) | sign-off setup slack +28.6 ps (func, SS); placed WNS +16.0 ps in the strip | met in the base |
| Hold | no negative slack at SS or FF | sign-off hold slack +16.2 ps (FF) | met in the base |
| APB clock | 10 ns, asynchronous | sign-off slack, sdc, constrained and crossings pass | met in the base |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, budgets as the specification's limits | sign-off sdc and clocks pass (port skew 10.8 ps) | met in the base |
| Modes | func and shift | both timed at SS, TT and FF; all slack items pass | met in the base |
| Size | about 47,000 cells | 46,073 logic cells at `LANES` = 2, 13 macros | met |
| Utilization | 50% base, 55% strip | 49.9% base, 54.9% strip | met |
| Full scan | eight chains within 1% | 1,357 to 1,358 flops, flushed in simulation | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | met |
| SLVT share | at most 25% of cells | 7.1% after synthesis, 7.4% after placement | met at placement |
| Static IR drop | at most 2% per rail | 1.93% (12.1 mV) on the committed grid (run r09), an estimate since the SRAM views are typical only | met in the base |
| DRC | no marker beyond a stock block's | 0 on the committed grid (run r09); 511 before the via stacks were capped (run r07) | met in the base |
| Input rate | at least 4.0 samples a cycle | 4.0 | met |
| Output rate | at least 1.0 samples a lane-cycle | 1.0022 | met |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | met |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists proved equal | met in the base |
| Pins | strip keeps west, east and south pins | 645 west, 581 east and 102 south pins unchanged; 66 north pins 6.210 um lower, in order | met at placement |

## Status

Closed at this commit: the full-size RTL, its testbench with coverage and
mutants, the slot proof, synthesis and its equivalence proof, the designed
floorplan with scan insertion and placement of both revisions within the
period, the clock tree, routing, fill, GDS and ECO stages of the base, and
the project's own checks (the floorplan and scan check, the scan flush, the
four-state reset check and the targets check). The first whole sign-off run on
the routed base passed 26 checks, among them timing in both modes at every
corner, IR drop, LVS, routing, power and gate-level simulation. The latest
layout (commit 6b7d124, run r10), with the capped grid and the clk tree rooted
at the die centre, passes the slack, routing, drc and ir checks (setup
+75.1 ps, hold +8.6 ps at FF, IR drop 1.93%).

Open: a whole sign-off run on the fixed grid with its run record, the strip revision's routing and sign-off,
the hand-off views (LEF abstract, Liberty, pin file, SPEF) and RTL freeze.
Each miss stands in `signoff/pending`. The flat design has no hierarchy, so
there is no flat timing across levels to check. The locked limits plan 94,000
cells, twice the requirements' 47,000; the netlist is sized to the
requirements, and the difference is listed in `signoff/pending`.

Runs and their records are in [runs/](runs/); the figures of every run that
decided something are in `runs/runs.csv`.

## Building and testing

The project needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
SymbiYosys, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs `make ci`: the bench with mutants through the sign-off command, the
slot proof, the four-state reset check, synthesis and its equivalence proof,
the floorplan and placement, the placed netlist's equivalence proof, early
sign-off on the placed layout, the floorplan and scan check, the scan shift
simulation and the targets check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place VARIANT=base` | floorplan, scan insertion and placement (`VARIANT=strip` for the strip revision) |
| `make layout` | clock tree, routing, fill, GDS |
| `make sim T=workload` | one bench run in the four-state simulator |
| `make pins-compare` | pin comparison of the two revisions |
| `make signoff` | the whole flow and the sign-off command on the final layout |

`build/` holds every output and is never committed.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst), with the interface note
  [doc/interface.rst](doc/interface.rst)
- Design review table: [doc/design_review.rst](doc/design_review.rst)
- Floorplan notes: [doc/floorplan.rst](doc/floorplan.rst)
- Run table and records: [runs/](runs/)
