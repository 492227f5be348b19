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

![Base revision of release 1.1, signal metals drawn from its GDS](doc/images/final_eco_base.png)

## Targets and results

Release 1.1 is the design: release 1.0's two layouts with the flag
`ERRORS.SATURATION` added by ECO (specification, section Resampler, and
interface note, section Errors). Figures are from run r19: `make signoff`
of both revisions from one clean checkout of commit 7fdbcf8, with the
sign-off command recording, the project's own checks on the same layouts,
and then `signoff run --release` on both. The RTL is release 1.0's (commit
60cdb84) with `eco/saturation_rtl.patch`. Timing is at SS, 0.63 V, 100 C
with 5% OCV, hold also at FF. The block is flat, so there is no hierarchy to
time across levels.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; release run 31 | PASS, 30 checks; release run 31 | met |
| Core clock | 888 ps (1.126 GHz) | setup slack +33.5 ps | +15.9 ps | met |
| Hold | no negative slack at SS or FF | +7.3 ps (FF) | +10.8 ps (FF) | met |
| APB clock | 10 ns, asynchronous | slack, sdc, constrained and crossings pass | same | met |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, budgets as the specification's limits | port-register skew 7.9 ps (limit 44.4 ps) | 8.7 ps | met |
| Modes | func and shift | both timed at SS, TT and FF | same | met |
| Size | about 47,000 cells | 46,073 logic cells of release 1.0 and 291 of the ECO, at `LANES` = 2, 13 macros | same logic | met |
| Utilization | 50% base, 55% strip | 49.9% | 54.9% | met |
| Outline | area at most 32,600 um2, width 227.9 to 228.3 um, height 136.3 to 142.6 um | 228.096 x 142.560 um, 32,517 um2 | 228.096 x 136.350 um, 31,101 um2 | met |
| ECO | no released cell moved or removed; cells and nets no more than the cone needs (310 and 490) | 291 cells added, 0 moved, removed or resized, 439 nets routed again | 291, 0, 450 | met |
| Full scan | eight chains within 1% | 1,357 to 1,359 flops, flushed on the scan-inserted and the final netlist | same chains | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | same | met |
| SLVT share | at most 25% of cells | 6.4% of the layout | 8.4% | met |
| clk skew | 30 ps at each corner (specification, section Clock tree) | 27.2 ps at SS, 21.9 ps at FF | 28.1 ps, 24.7 ps | met |
| Clock slew | 60 ps at TT | 33.4 ps at registers | 34.1 ps | met |
| Static IR drop | at most 2% per rail | 1.93% (12.1 mV) | 1.91% | met, an estimate (typical-only SRAM views) |
| DRC | no marker beyond a stock block's | 0 in the 69 of the die's 345 windows that the deck ran on; 50,337 markers in 13 rules that stock blocks break too were not judged | 0 in 65 of 322 windows; 48,964 markers not judged | met, as the command judges it |
| LVS, routing, antennas | clean | pass (the kit has no antenna rules) | pass | met |
| Power | reported | 97.7 mW on the workload at SS, 75.8 mW of it the SRAMs | 97.8 mW | reported |
| Input rate | at least 4.0 samples a cycle | 4.0 | same RTL | met |
| Output rate | at least 1.0 samples a lane-cycle | 1.0022 | same RTL | met |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | same RTL | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100%; the two survivors are proven unable to reach an output (`make formal`) | same RTL | met |
| Equivalence | netlists equal to the RTL | the project's proofs are complete for the synthesized and placed 1.0 netlists and for both 1.1 final netlists (run record r18); sign-off's `equiv` passes, and its `rtl` check rests 1,083 of 34,884 compare points (the detectors' cross products) on random simulation | same | met |

## Exit criteria

| Criterion | Result | Shown by |
|---|---|---|
| Both revisions SIGNOFF PASS from the same scan-inserted netlist, shown equivalent | both PASS; the strip re-fits the base's final netlist, and both 1.1 layouts are their 1.0 layouts with the same ECO; `equiv` and `rtl` pass in both | run r19, `runs/signoff.csv`, `signoff/mld_strip.toml` |
| West, east and south pins unchanged, north pins moved only by the strip's depth | 645 west, 581 east, 102 south unchanged; 66 north 6.21 um lower, in order | run r19 (`pins-compare-final`), run record r14 |
| GDS, LEF abstract, timing model and pin file for each revision, with the re-fit's run records | `make views` writes them with constraints that stand alone, and `make views-readback` reads them back | `flow/views.tcl`, run records r14, r15 and r19 |

## Status

Release 1.1 is signed off: both changed revisions ended SIGNOFF PASS under
their own configurations (`signoff/mld_eco.toml`,
`signoff/mld_strip_eco.toml`), with `[frozen]` and the ECO's goals met and
every own check passing, under `make signoff` and then `signoff run
--release` in one clean checkout (run r19, figures from commit 7fdbcf8).
Release 1.0.1 is release 1.0 signed off the same way in one checkout of
831cb1f (run r17). Release 1.0 (run r15) held only in separate checkouts
for each revision: in one checkout the strip's planted pin fault was
rebuilt away.

Closed: the full-size RTL, frozen at commit 60cdb84 (specification, section
RTL freeze), and release 1.1's change as a patch to it; the testbench and
the patched testbench with coverage and mutants in CI, the slot proof and
the proofs behind the two surviving mutants; synthesis and its equivalence
proofs, the designed floorplan with scan insertion, placement, clock tree
with its balance on the routed tree, routing, fill, ECO and GDS of both
revisions; the saturation ECO on both released layouts; hand-off views with
constraints that stand alone, read back; the strip's re-fit under its own
sign-off configuration; the locked outline goals; own checks each seen to
fail on a planted fault; and `make signoff` with `signoff run --release` of
both revisions of release 1.1 in one clean checkout, recorded in
`runs/signoff.csv`.

Open:

- Hold at FF is met with +7.3 ps (base) and +10.8 ps (strip), on
  release 1.0 logic, and the strip's setup with +15.9 ps on the path
  from the north pin `lp_valid` (run record r14). The base's worst setup
  path is the ECO's own, at +33.5 ps. These are the thinnest margins.
- The bench sweeps a clearing write across a saturation event one core
  cycle at a time, and one of two adjacent steps holds the collision, but
  it can't tell which from the ports (run record r18).
- The mutants check draws little of the ECO's logic: over seeds 1 to 9 two
  mutants landed in the changed lines, both caught, and none in the errors
  register. At seed 6 the 1.0 bench misses the control bar, with nine
  survivors in 1.0 logic.
- The sustained workload clamps 1 of its 7,168 results at the top at
  `OUT_SHIFT` 14, the setting of release 1.0's bench, so the patched bench
  runs it at 15, with its size, data and rates unchanged (run record r18).
- DRC is judged by the command on 69 of the die's 345 windows, and the
  markers of the 13 rules that stock blocks break too are not judged.

Runs and their records are in [runs/](runs/); the figures of every run that
decided something are in `runs/runs.csv`.

## Building and testing

The project needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
SymbiYosys, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs `make ci`: the bench of release 1.0 and the patched bench of release
1.1, each with coverage and mutants through the sign-off command, the slot
proof and the mutant proofs, the four-state reset check of release 1.1,
synthesis and its equivalence proof, the floorplan and placement, the placed
netlist's equivalence proof, early sign-off on the placed layout, the
floorplan and scan check, the scan shift simulation and the targets check.
Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place VARIANT=base` | floorplan, scan insertion and placement (`VARIANT=strip` for the strip revision) |
| `make layout` | clock tree, routing, fill, ECO and GDS of release 1.0 |
| `make eco-saturation` | release 1.1's ECO on the finished 1.0 layout, into `build/eco/VARIANT` |
| `make eq-eco` | proves the changed layout's netlist equal to the patched RTL |
| `make views` | hand-off views: GDS, LEF abstract, pin file, netlist, and SPEF, Liberty and stand-alone constraints at SS, TT and FF |
| `make sim T=workload` | one bench run of release 1.0 in the four-state simulator |
| `make bench-eco` | the patched bench of release 1.1 through the sign-off command |
| `make formal` | the slot proof and the proofs behind the two surviving mutants |
| `make pins-compare` | pin comparison of the two revisions' floorplans |
| `make signoff` | every stage to the views, the sign-off command whole (`signoff/mld_eco.toml`, or `signoff/mld_strip_eco.toml` for the strip), then the scan flush on the scan-inserted and final netlists, the four-state reset check, the targets, the clock-tree check and, for the strip, the finished pins against the base; fails unless all pass. `SIGNOFF_ARGS=--record` has the command record its figures |
| `make views-readback` | reads the hand-off views back as an integrator would: the LEF abstract and each corner's Liberty at a small top, the pin file against the DEF, the netlist with its SPEF, and the port slacks under the written constraints against the layout's own |

`RELEASE=1.0` on any of these builds and judges release 1.0 instead
(`signoff/mld.toml` and `signoff/mld_strip.toml`); release 1.1 is the
default. `build/` holds every output and is never committed.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst), with the interface note
  [doc/interface.rst](doc/interface.rst)
- Design review table: [doc/design_review.rst](doc/design_review.rst)
- Floorplan notes: [doc/floorplan.rst](doc/floorplan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Run table and records: [runs/](runs/)
