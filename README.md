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

![Finished base revision, signal metals drawn from the GDS](doc/images/final_base.png)

## Targets and results

Figures are from the whole sign-off runs of both revisions (run r11: RTL of
commit 60cdb84, layout scripts of commit 5647a6f), each of which ended
SIGNOFF PASS, and from the project's own checks on the same layouts. Timing
is at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. The block is flat, so
there is no hierarchy to time across levels.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 28 checks | met |
| Core clock | 888 ps (1.126 GHz) | setup slack +75.1 ps | +24.5 ps | met |
| Hold | no negative slack at SS or FF | +8.6 ps (FF) | +10.2 ps (FF) | met |
| APB clock | 10 ns, asynchronous | slack, sdc, constrained and crossings pass | same | met |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, budgets as the specification's limits | port-register skew 12.8 ps (limit 44.4 ps) | 12.4 ps | met |
| Modes | func and shift | both timed at SS, TT and FF | same | met |
| Size | about 47,000 cells | 46,073 logic cells at `LANES` = 2, 13 macros | same netlist | met |
| Utilization | 50% base, 55% strip | 49.9% | 54.9% | met |
| Full scan | eight chains within 1% | 1,357 to 1,358 flops, flushed on the scan-inserted and the final netlist | same chains | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | same | met |
| SLVT share | at most 25% of cells | 6.3% of the layout | 5.7% | met |
| clk skew (the tree's own bound) | 30 ps at each corner | 44.5 ps at SS, 24.0 ps at FF | 47.9 ps, 24.8 ps | open at SS |
| Clock slew | 60 ps at TT | 33.4 ps at registers | 32.5 ps | met |
| Static IR drop | at most 2% per rail | 1.93% (12.1 mV) | 1.92% | met, an estimate (typical-only SRAM views) |
| DRC | no marker beyond a stock block's | 0 | 0 | met |
| LVS, routing, antennas | clean | pass (the kit has no antenna rules) | pass | met |
| Power | reported | 97.5 mW on the workload at SS, 75.8 mW of it the SRAMs | 97.5 mW | reported |
| Input rate | at least 4.0 samples a cycle | 4.0 | same RTL | met |
| Output rate | at least 1.0 samples a lane-cycle | 1.0022 | same RTL | met |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | same RTL | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | same RTL | met |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists | final netlist | met |
| Pins | strip keeps west, east and south pins | - | 645 west, 581 east, 102 south unchanged; 66 north 6.21 um lower, in order | met |

## Status

Closed: the full-size RTL, frozen at commit 60cdb84 (specification, section
RTL freeze), its testbench with
coverage and mutants in CI, the slot proof, synthesis and its equivalence
proof, the designed floorplan with scan insertion, placement, clock tree,
routing, fill, ECO and GDS of both revisions, their hand-off views, and a
whole sign-off run of each revision ending SIGNOFF PASS, recorded in
`runs/signoff.csv`.

Open:

- clk skew at SS is over the 30 ps bound that the tree is built to (44.5 ps
  base, 47.9 ps strip, by the targets check), so `make signoff` fails on the
  targets check in both revisions (clean clone of commit 094e7b8, where both
  sign-off runs passed again). Sign-off's own clock checks pass. Run r12
  traced it to about 30 leaves under two level-5 buffers, late for the wire
  to them, and to the SRAM clock buffers; two balancing steps after the tree
  made it worse and were dropped.
- Hold at FF is met with under 11 ps of margin in both revisions, the
  thinnest figure of either run.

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
| `make layout` | clock tree, routing, fill, ECO and GDS |
| `make views` | hand-off views: GDS, LEF abstract, pin file, netlist, constraints, and SPEF and Liberty at SS, TT and FF |
| `make sim T=workload` | one bench run in the four-state simulator |
| `make pins-compare` | pin comparison of the two revisions |
| `make signoff` | every stage to the views, the sign-off command whole, then the scan flush on the scan-inserted and final netlists, the four-state reset check, the targets, the clock-tree check and, for the strip, the finished pins against the base; fails unless all pass |

`build/` holds every output and is never committed.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst), with the interface note
  [doc/interface.rst](doc/interface.rst)
- Design review table: [doc/design_review.rst](doc/design_review.rst)
- Floorplan notes: [doc/floorplan.rst](doc/floorplan.rst)
- Run table and records: [runs/](runs/)
