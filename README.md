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

Figures are from run r15: `make signoff` of both revisions from a clean
checkout of commit 0417aaf (RTL of commit 60cdb84), with the sign-off command
recording, and the project's own checks on the same layouts. Timing is at
SS, 0.63 V, 100 C with 5% OCV, hold also at FF. The block is flat, so there
is no hierarchy to time across levels.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | met |
| Core clock | 888 ps (1.126 GHz) | setup slack +76.2 ps | +16.0 ps | met |
| Hold | no negative slack at SS or FF | +7.3 ps (FF) | +10.8 ps (FF) | met |
| APB clock | 10 ns, asynchronous | slack, sdc, constrained and crossings pass | same | met |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, budgets as the specification's limits | port-register skew 7.9 ps (limit 44.4 ps) | 8.8 ps | met |
| Modes | func and shift | both timed at SS, TT and FF | same | met |
| Size | about 47,000 cells | 46,073 logic cells at `LANES` = 2, 13 macros | same logic | met |
| Utilization | 50% base, 55% strip | 49.9% | 54.9% | met |
| Outline | area at most 32,600 um2, width 227.9 to 228.3 um, height 136.3 to 142.6 um | 228.096 x 142.560 um, 32,517 um2 | 228.096 x 136.350 um, 31,101 um2 | met |
| Full scan | eight chains within 1% | 1,357 to 1,358 flops, flushed on the scan-inserted and the final netlist | same chains | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | same | met |
| SLVT share | at most 25% of cells | 6.4% of the layout | 8.4% | met |
| clk skew | 30 ps at each corner (specification, section Clock tree) | 27.2 ps at SS, 21.9 ps at FF | 28.1 ps, 24.7 ps | met |
| Clock slew | 60 ps at TT | 33.4 ps at registers | 34.1 ps | met |
| Static IR drop | at most 2% per rail | 1.93% (12.1 mV) | 1.91% | met, an estimate (typical-only SRAM views) |
| DRC | no marker beyond a stock block's | 0 | 0 | met |
| LVS, routing, antennas | clean | pass (the kit has no antenna rules) | pass | met |
| Power | reported | 97.7 mW on the workload at SS, 75.8 mW of it the SRAMs | 97.7 mW | reported |
| Input rate | at least 4.0 samples a cycle | 4.0 | same RTL | met |
| Output rate | at least 1.0 samples a lane-cycle | 1.0022 | same RTL | met |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | same RTL | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | same RTL | met |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists | final netlist | met |

## Exit criteria

| Criterion | Result | Shown by |
|---|---|---|
| Both revisions SIGNOFF PASS from the same scan-inserted netlist, shown equivalent | both PASS; the strip re-fits the base's final netlist, and sign-off's `frozen` check finds only sizes and buffers changed; `equiv` and `rtl` pass in both | run r15, `runs/signoff.csv`, `signoff/mld_strip.toml` |
| West, east and south pins unchanged, north pins moved only by the strip's depth | 645 west, 581 east, 102 south unchanged; 66 north 6.21 um lower, in order | run r15 (`pins-compare-final`), run record r14 |
| GDS, LEF abstract, timing model and pin file for each revision, with the re-fit's run records | `make views` writes them, and `make views-readback` reads them back | `flow/views.tcl`, run records r14 and r15 |

## Status

Release 1.0 is signed off: after `make signoff`, `signoff run --release`
ended SIGNOFF PASS for both revisions, with nothing open (run r15, run
record "Run r15: sign-off and release 1.0 from clean checkouts"). The
figures above are from commit 0417aaf.

Closed: the full-size RTL, frozen at commit 60cdb84 (specification, section
RTL freeze), its testbench with coverage and mutants in CI, the slot proof,
synthesis and its equivalence proof, the designed floorplan with scan
insertion, placement, clock tree with its balance on the routed tree,
routing, fill, ECO and GDS of both revisions, their hand-off views read back
once, the strip's re-fit under its own sign-off configuration, the locked
outline goals, own checks each seen to fail on a planted fault, and `make
signoff` of both revisions from a clean checkout ending SIGNOFF PASS with
every own check passing (run r15), recorded in `runs/signoff.csv`.

Open:

- Hold at FF is met with +7.3 ps (base) and +10.8 ps (strip), and the
  strip's setup with +16.0 ps, on a path from the north pin `lp_valid`
  that also carries hold buffers (run record r14). These are the thinnest
  margins of the run.
- The hand-off constraints source the sign-off command's own procedures to
  find the register nearest the mean clock arrival, so an integrator needs
  that file to read them as they are (integration notes, section Views).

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
| `make signoff` | every stage to the views, the sign-off command whole (`signoff/mld.toml`, or `signoff/mld_strip.toml` for the strip), then the scan flush on the scan-inserted and final netlists, the four-state reset check, the targets, the clock-tree check and, for the strip, the finished pins against the base; fails unless all pass. `SIGNOFF_ARGS=--record` has the command record its figures |
| `make views-readback` | reads the hand-off views back as an integrator would: the LEF abstract and each corner's Liberty at a small top, the pin file against the DEF, the netlist with its SPEF |

`build/` holds every output and is never committed.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst), with the interface note
  [doc/interface.rst](doc/interface.rst)
- Design review table: [doc/design_review.rst](doc/design_review.rst)
- Floorplan notes: [doc/floorplan.rst](doc/floorplan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Run table and records: [runs/](runs/)
