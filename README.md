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

Figures are from commit 8b10ce4 (the run of `bash .ci/run` on a clean
clone, and the strip placement of the same netlist), except where a row names
another run. Timing is at SS, 0.63 V, 100 C with 5% OCV. Nothing below is
signed off: the whole sign-off command has not yet run on a routed layout.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock | 888 ps (1.126 GHz) | placed WNS +28.4 ps base and +16.0 ps strip, TNS 0, ideal clocks | met at placement; open after routing |
| APB clock | 10 ns, asynchronous | constraints pass early sign-off | open until sign-off |
| Uncertainty | setup 25 ps, hold 8 ps | in the constraints; early sign-off passes | open until sign-off |
| Port budgets | as the specification's limits | early sign-off (sdc, constrained, exceptions) passes | open until sign-off |
| Modes | func and shift | both constrained; early sign-off passes both | open until sign-off |
| Hold at FF | no negative slack | not measured on this netlist | open |
| Size | about 47,000 cells | 46,125 cells at `LANES` = 2, 13 macros | met |
| Utilization | 50% base, 55% strip | 49.9% base, 54.9% strip | met |
| Full scan | eight chains within 1% | 1,357 to 1,358 flops, flushed in simulation | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | met |
| SLVT share | at most 25% of cells | 7.1% after synthesis, 7.4% after placement | met at placement |
| Static IR drop | at most 2% per rail | not measured at sign-off | open |
| Input rate | at least 4.0 samples a cycle | 4.0 | met |
| Output rate | at least 1.0 samples a lane-cycle | 1.0022 | met |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | met |
| Equivalence | netlists equal to the RTL | synthesized and placed netlists proved equal | met to placement |
| Pins | strip keeps west, east and south pins | 645 west, 581 east and 102 south pins unchanged; 66 north pins 6.210 um lower, in order | met at placement |

## Status

Closed at this commit: the full-size RTL, its testbench with coverage and
mutants, the slot proof, synthesis and its equivalence proof, the designed
floorplan with scan insertion and placement of both revisions within the
period, early sign-off of the constraints, and the project's own checks (the
floorplan and scan check, the scan flush, the four-state reset check and the
targets check).

Open: the clock tree, routing, fill and GDS, the hand-off views, the ECO
stage, and the whole sign-off run on both revisions, so neither revision is
signed off. The first global route of the base overflowed beside the east
end of the macro row, where the pass-through's second stage and the east pins
meet; the run records say more. The flat design has no hierarchy, so there is
no flat timing across levels to check. The locked limits plan 94,000 cells,
twice the requirements' 47,000; the netlist is sized to the requirements, and
the difference is listed in `signoff/pending`.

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
