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

FIGURES

## Status

STATUS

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
