# Gallegos-MLD

Gallegos-MLD is the multilook detector and ground-range resampler of a
spaceborne SAR image processor. It takes four complex int16 SLC samples a
cycle on a 128-bit AXI4-Stream, forms power, box-sums and decimates in range,
averages a sliding window of up to six azimuth lines, and resamples each line
from slant to ground range by cubic convolution, with positions from a
second-order recursion reloaded per line. Results leave as 16-bit power on a
64-bit AXI4-Stream. A 512-bit raw-echo bus crosses the block in two register
stages. The block is flat, in ASAP7, with APB3 configuration on its own 100 MHz
clock, and it is built in two layout revisions: base, and strip on a
shorter outline. Release 1.1 runs its core clock at 888 ps (1.126 GHz), and
release 1.2 is a grade of the same function at 800 ps (1.25 GHz), a drop-in
for release 1.1 in the same outlines and on the same pins. Release 1.3 is
the 1.25 GHz grade again with a pool of spare cells and a revision field
that a metal-only change can reuse, a drop-in for release 1.2. Release 1.3.1
is the first such change: a maskable saturation flag and revision 0x02,
made in metal alone on release 1.3's base layers. Release 1.4 is release
1.3.1's function laid out afresh at lower power while the block streams,
with each memory's clock behind a gate and the register handshake's
response word kept through a core reset, a drop-in for release 1.3.1.

## Release 1.4: power while streaming

![Base revision of release 1.4 (run r31), drawn from its final DEF as release 1.3's picture is, with the 27 clock gates that it adds in green: the 13 macro gates, each beside the clock-tree leaf nearest its macro, and the 14 gates of the new register groups](doc/images/floorplan_power_base.png)

Release 1.4 is release 1.3.1's function with each of the 13 macros clocked
through a gate in its wrapper, enabled by the request that drives its
`ce_in`, and seven register groups behind gates of their own, all with
their test enable on `scan_en` (specification, section Power while
streaming; floorplan notes, section Clock gates and the tree). The response
word of the register handshake stays out of the core reset, so a read cut
by a core reset ends with `PSLVERR` or with the register's value
(specification, section Configuration). The changes are three patches in
`power/` on release 1.3.1's sources, and the bench takes
`tb/reset_read_bench.patch` on release 1.3.1's. Both revisions are laid out
afresh in release 1.3's outlines and on its pins, with a fresh spare pool
and the revision field's ties at 0x02. Power is judged in the imaging
window of the workload at 800 ps (7,100 to 9,000 ns), where the block
streams. Figures are from run r31: one clean clone of commit 608c09e built
both revisions, and `make signoff RELEASE=1.4` and then `signoff run
--release` ran in it on both (`signoff/mld_power.toml`,
`signoff/mld_power_strip.toml`), with the sign-off command recording and
the project's own checks on the same layouts. Release 1.3.1's figures are
from runs r27 and r28. Timing is at SS, 0.63 V, 100 C with 5% OCV, hold
also at FF.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 (faults 13 of 13, record 19 of 19; run r32) | PASS, 29 checks; release run PASS, 30 (faults 5 of 5, record 19 of 19; run r31) | met |
| Power in the imaging window | `power_mw` at most 95.0 mW, 7,100 to 9,000 ns of the workload at 800 ps, SS | 90.2 mW (release 1.3.1: 121.7 mW) | 90.6 mW (121.5 mW) | met, an estimate |
| Power over the whole run | reported | 65.1 mW (release 1.3.1: 108.2 mW) | 65.4 mW (108.2 mW) | reported, an estimate |
| Macros' share | reported | 56.4 mW in the window (release 1.3.1: 84.5 mW), estimates from the kit's typical-only memory model, which charges every clock edge whether or not the memory is enabled, and the limits' per-macro figures | 56.4 mW (84.6 mW) | reported |
| Function | release 1.3.1's, `ID` 0x4D4C4402, the response word kept through a core reset | 16 of 16 bench items in sign-off at 800 ps, with the read of `ID` cut by the core reset at 32 moments in `test=reset_sweep`; every test at 800 ps in the simulator (`make bench-800`); every test and the lane bench at three lanes in the simulator (`make bench-lanes`, since run r31: CI and run r32); synthesized, placed and final netlists proved (`make eq`, `eq-place`, `eq-final`); sign-off's `equiv` and `rtl` pass | same RTL; final netlist proved | met |
| Drop-in | release 1.3's outline, ports, pins and pin order | `[frozen]` against release 1.3's base passes; 1,394 pins equal release 1.1's pin file | `[frozen]` against release 1.3's strip passes; re-fit of the base's final netlist (`make refit-check`); pins equal release 1.1's strip | met |
| Macro clocks | each of the 13 behind a gate on its request, test enable on `scan_en` | 13 of 13; 42 gates, 56.3% of 10,906 flops behind one, every test enable on `scan_en` (targets check, scan check on both netlists) | the same | met |
| Core clock | 800 ps (1.25 GHz) | setup slack +35.3 ps | +26.1 ps | met |
| Hold | no negative slack at SS or FF | +10.5 ps (FF) | +6.7 ps (FF) | met |
| Coverage and mutants | release 1.3.1's or better, same seeds | 99.8% of lines and 99.3% of branches; mutants 93.3% and 100% in control, as release 1.3.1 | same RTL | met |
| Utilization | base at most 51%, strip at most 56% | 50.3% | 55.4% | met |
| SLVT share | at most 25% of cells | 4.9% of the layout | 7.6% | met |
| Spare pool | reach 25 um and 50 um in the band, a whole cluster in each channel | 33 whole clusters and two `pclk` flops, 53.00 um2 with the revision field; band registers within 23.7 um and 41.3 um of a whole cluster; every channel holds one | the same pool on its own grid; 22.6 um and 38.5 um | met |
| Revision field | 0x02 from tie cells, settable in metal | moved netlists proved at other values (`make revision-swap`) | the same | met |
| Full scan | eight chains within 1% | 1,363 or 1,364 flops each, flushed on the scan-inserted and the final netlist | same chains | met |
| scan_en tree | hold at FF from the pin, slew at most 150 ps at SS | 8 levels, 691 cells; hold +46.2 ps at FF, slew 128.2 ps | 707 cells; +54.4 ps, 124.7 ps | met |
| clk skew | 30 ps at each corner | 29.3 ps at SS, 25.4 ps at FF | 26.9 ps, 26.5 ps | met |
| clk insertion | 300 ps at SS | mean 277.4 ps in sign-off's clocks check (release 1.3.1: 256.7 ps); latest pin 290.7 ps with the derates off (targets check) | 271.3 ps (258.6 ps); 285.3 ps | met |
| Clock slew | 60 ps at TT | 45.4 ps | 56.2 ps | met |
| Static IR drop | at most 2% per rail | 1.48% (VDD), 1.35% (VSS) | 1.48%, 1.35% | met, an estimate |
| DRC | no marker beyond a stock block's | 0 in 69 of 345 windows; 58,045 markers in 14 rules that stock blocks break too not judged (56,204 in release 1.3.1) | 0 in 65 of 322 windows; 54,407 in 13 rules not judged (54,207) | met, as the command judges it |
| Views | as release 1.3.1's, read back at SS, TT and FF | GDS, LEF abstract, pin file, netlist, spare list, and SPEF, Liberty and stand-alone constraints at SS, TT and FF; every view read back (`make views-readback`) | the same | met |

## Release 1.3.1: saturation mask in metal

![Release 1.3.1's change in the base: the spare cluster b1_03 that it took, its cells numbered by role, and the 18 nets that it routed, over release 1.3's cells and faint wiring, drawn from the finished DEF; above, the whole window of the change, below, the cluster](doc/images/metal_change_base.png)

Release 1.3.1 adds `CTRL.MASK_SATURATION` (bit 1) and sets `ID`'s revision
to 0x02 in metal alone, on release 1.3's finished layout of each revision
(specification, section Saturation mask as a metal-only change; floorplan
notes, section Metal-only change). Its RTL and bench changes are patches in
`eco/` on release 1.3's sources. A sub-make builds release 1.3, and the
change stops unless the start's DEF, netlist and GDS have the digests
recorded with release 1.3 (`flow/release_1.3/final_digests.txt`). The cone
is traced on the released netlist, bound to one spare cluster and proved
against the patched RTL before the layout is touched, and its nets are
routed with every other net held as fixed metal. Figures are from run r27:
`make signoff RELEASE=1.3.1` of both revisions in one clean clone of commit
a7dda8a, with the sign-off command recording and the project's own checks
on the same layouts, then `signoff run --release` on both
(`signoff/mld_metal.toml`, `signoff/mld_metal_strip.toml`). Timing is at SS,
0.63 V, 100 C with 5% OCV, hold also at FF.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; release run PASS, 31 | PASS, 30 checks; release run PASS, 31 | met |
| Metal only | nothing placed, sized, added or removed; base layers, ports, pins, pin order, outline and clock tree frozen against release 1.3 | 0 cells added, removed, moved or resized; every `[frozen]` item passes; 12 GDS layers differ from release 1.3's (M2 to M7, V1 to V6), no base layer, M1 or supply layer (`make changed-masks`) | the same | met |
| Other nets held | `nets_rerouted` at most the 21 nets that the cone changes | 19 nets rerouted; every other net's metal equal to release 1.3's (`make compare-wiring`) | 19; the same | met |
| Start | release 1.3's recorded DEF, netlist and GDS digests | rebuilt in the same checkout, all three equal | all three equal | met |
| Function | `CTRL.MASK_SATURATION`, `ID` 0x4D4C4402 | 16 of 16 bench items in sign-off at 800 ps, 12 of 12 runs in the simulator; cone proved before the layout was touched (`make cone-proof`), finished netlist proved (`make eq-metal`); sign-off's `equiv` and `rtl` pass | same RTL; both proofs pass | met |
| One cluster | the flop and seven gates in one cluster, reach kept | `b1_03`; band registers within 23.9 um and 38.9 um of a whole cluster (23.7 and 38.9 um on release 1.3's finished layout) | `b1_02`; 22.8 um and 37.0 um (22.6 and 37.0 um) | met |
| Core clock | 800 ps (1.25 GHz) | setup slack +28.9 ps, as release 1.3 | +13.3 ps, as release 1.3 | met |
| Hold | no negative slack at SS or FF | +10.2 ps (FF) | +10.2 ps (FF) | met |
| New paths | no negative slack at SS, TT and FF in both modes | setup +87.4 ps at SS, hold +31.1 ps at FF (`make metal-timing`); no hold repair | +119.9 ps, +25.3 ps | met |
| Coverage and mutants | release 1.3's or better, same seeds | 99.8% and 99.3%; 93.3% and 100% | same RTL | met |
| Power and IR drop | reported; at most 2% per rail | 108.2 mW on the workload at 800 ps; 1.59% | 108.2 mW; 1.59% | met, estimates as in release 1.3 |
| Views | as release 1.3's, with the spares that the change took and the mask list | written by `make signoff`; read back at SS, TT and FF (`make views-readback`) | the same | met |
| DRC | no marker beyond a stock block's | 0 in the windows judged; 56,204 markers in rules that stock blocks break too not judged (56,188 in release 1.3) | 0; 54,207 not judged | met, as the command judges it |

![Base revision of release 1.3: the eleven 256x128 SRAMs along the south edge (blue), the two kernel SRAMs (orange), standard cells in the band and the channels (grey), the M5 to M7 routes, and in green the 33 spare clusters on the band's 3 x 9 grid and in the channels, the two pclk spare flops by the APB bridge and the revision field's tie cells, drawn from its DEF](doc/images/floorplan_spare_base.png)

## Release 1.3: spare cells and a metal-programmable revision

Release 1.3 takes release 1.2's sources with the revision byte of `ID` from
tie cells (`spare/revision_rtl.patch`) and lays both revisions out in
release 1.2's outlines and on its pins, with 33 spare clusters and two
`pclk` spare flops, and a planned `scan_en` tree (specification, section
Spare cells and a metal-programmable revision; floorplan notes, sections
Spare pool and Scan-enable tree). Figures are from run r25: `make signoff
RELEASE=1.3` of both revisions in one clean clone of commit e564c1d, with
the sign-off command recording and the project's own checks on the same
layouts, then `signoff run --release` on both (`signoff/mld_spare.toml`,
`signoff/mld_spare_strip.toml`). Timing is at SS, 0.63 V, 100 C with 5%
OCV, hold also at FF.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; release run 31 | PASS, 30 checks; release run 31 | met |
| Core clock | 800 ps (1.25 GHz) | setup slack +28.9 ps | +13.3 ps | met |
| Hold | no negative slack at SS or FF | +10.2 ps (FF) | +10.2 ps (FF) | met |
| Bench at the grade's clock | every test at 800 ps | 16 of 16 items in sign-off at 800 ps, 12 of 12 runs in the simulator (`make bench-800 RELEASE=1.3`) | same RTL | met |
| Drop-in | release 1.2's outline, ports and pins | 228.096 x 142.560 um; ports, pins, pin order and outline frozen against release 1.2's base; 1,394 pins equal release 1.1's (and 1.2's) pin file | 228.096 x 136.350 um; re-fit of release 1.3's base final netlist, logic and pin order frozen against it; 1,394 pins equal release 1.1's strip | met |
| Spare pool | at most 60 um2 with the revision field; reach 25 um and 50 um in the band, a whole cluster in each channel | 482 cells, 53.00 um2; band registers within 23.7 um and 41.0 um of a whole cluster; every channel holds one | the same pool on its own grid; 22.6 um and 38.6 um | met |
| Revision field | `ID` reads 0x4D4C4401, bits 7:0 settable in metal | each bit from its own tie pair within 5.7 um of its read logic; moved netlists proved equal to the RTL at 0xFE and 0x03 (`make revision-swap`) | each bit's tie pair within 0.6 um of its read logic; 0xFE and 0x03 proved | met |
| Utilization | base at most 51%, strip at most 56% | 50.8% | 55.9% | met |
| Full scan | eight chains within 1%, spares on them | 1,362 flops each, with 35 spares in all, chain 7's `pclk` spares behind its lockup latch; flushed on the scan-inserted and the final netlist | same chains | met |
| scan_en tree | hold at FF from the pin, slew at most 150 ps at SS | 8 levels, 703 cells; +39.3 ps, 138.9 ps; one delay cell | 8 levels, 729 cells; +33.9 ps, 138.8 ps; one delay cell | met |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, the grade's budgets | port registers within 7.4 ps of the mean arrival (limit 40 ps) | 7.4 ps | met |
| SLVT share | at most 25% of cells | 9.1% of the layout | 4.8% | met |
| clk skew | 30 ps at each corner | 29.4 ps at SS, 24.4 ps at FF | 26.5 ps, 23.6 ps | met |
| Clock slew | 60 ps at TT | 42.7 ps, worst pin of both trees | 46.3 ps | met |
| Static IR drop | at most 2% per rail | 1.59% (VDD), 1.45% (VSS) | 1.59%, 1.45% | met, an estimate (typical-only SRAM views) |
| DRC | no marker beyond a stock block's | 0 in 69 of 345 windows; 56,188 markers in 14 rules that stock blocks break too were not judged | 0 in 65 of 322 windows; 54,207 markers not judged | met, as the command judges it |
| Power | reported | 108.2 mW on the workload at 800 ps, 84.0 mW of it the SRAMs | 108.2 mW | reported |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 99.8% and 99.3%; 93.3% and 100%, at 800 ps | same RTL | met |
| Equivalence | netlists equal to the RTL | synthesized and placed netlists proved (`make eq`, `eq-place`), and the netlist equal to release 1.2's RTL (`make eq-revision`); sign-off's `equiv` passes, and its `rtl` check rests 1,094 of 10,911 registers on random simulation | same | met |

## Release 1.2: the 1.25 GHz grade

![Base revision of release 1.2, drawn the same way without spares](doc/images/floorplan_1250_base.png)

Release 1.2 lays release 1.1's sources out afresh at 800 ps, synthesized
whole with the grade's constraints, in release 1.1's outlines and on its pin
files (specification, section Speed grade of 1.25 GHz). Figures are from
run r22: `make signoff RELEASE=1.2` of both revisions in one clean clone,
whose layouts were built at commit 99e970d, with the sign-off command
recording and the project's own checks on the same layouts, then `signoff
run --release` on both at commit caa0f06, which changed two of the
project's checks and no layout input (`signoff/mld_1250.toml`,
`signoff/mld_1250_strip.toml`). Timing is at SS, 0.63 V, 100 C with 5% OCV,
hold also at FF.

| Target | Limit | Base | Strip | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; release run 31 | PASS, 30 checks; release run 31 | met |
| Core clock | 800 ps (1.25 GHz) | setup slack +38.2 ps | +15.8 ps | met |
| Hold | no negative slack at SS or FF | +10.2 ps (FF) | +10.3 ps (FF) | met |
| APB clock | 10 ns, asynchronous | slack, sdc, constrained and crossings pass | same | met |
| Uncertainty and port budgets | setup 25 ps, hold 8 ps, the grade's budgets (320, 360, 432 and 401 ps) | port registers within 7.0 ps of the mean arrival (limit 40 ps) | 9.3 ps | met |
| Modes | func and shift | both timed at SS, TT and FF | same | met |
| Size | about 47,000 cells | 46,801 cells synthesized at 800 ps, `LANES` = 2, 13 macros | the base's final netlist, re-fitted | met |
| Utilization | 50% base, 55% strip | 50.4% | 55.5% | met |
| Drop-in | release 1.1's outline, ports and pins | 228.096 x 142.560 um; ports, pins, pin order and outline frozen against release 1.1's base; 1,394 pins equal release 1.1's pin file | 228.096 x 136.350 um; 1,394 pins equal release 1.1's strip | met |
| Full scan | eight chains within 1% | 1,357 to 1,358 flops, flushed on the scan-inserted and the final netlist | same chains | met |
| Clock gating | used | 15 gates, 39.1% of flops behind a gate | same | met |
| SLVT share | at most 25% of cells | 6.9% of the layout | 6.2% | met |
| clk skew | 30 ps at each corner | 27.9 ps at SS, 25.7 ps at FF | 26.7 ps, 25.0 ps | met |
| clk insertion | 300 ps at SS | mean 248.3 ps (release 1.1: 268.9 ps) | 268.3 ps (257.0 ps) | met |
| Clock slew | 60 ps at TT | 46.4 ps, worst pin of both trees | 45.2 ps | met |
| Static IR drop | at most 2% per rail | 1.59% (VDD), 1.45% (VSS) | 1.59%, 1.45% | met, an estimate (typical-only SRAM views) |
| DRC | no marker beyond a stock block's | 0 in 69 of the die's 345 windows; 55,713 markers in 15 rules that stock blocks break too were not judged | 0 in 65 of 322 windows; 54,231 markers not judged | met, as the command judges it |
| LVS, routing, antennas | clean | pass (the kit has no antenna rules) | pass | met |
| Power | reported | 107.7 mW on the workload at 800 ps, 84.0 mW of it the SRAMs | 107.7 mW | reported |
| Input and output rate | 4.0 samples a cycle in, 1.0 a lane-cycle out | 4.0 and 1.0022, on the bench's own clock | same RTL | met |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 99.8% and 99.3%; 93.3% and 100% | same RTL | met |
| Equivalence | netlists equal to the RTL | the placed netlist's proof is complete (`make eq-place RELEASE=1.2`); sign-off's `equiv` passes, and its `rtl` check rests 1,100 of 34,884 compare points on random simulation | same | met |
| Bench at 800 ps | every test of the bench (the project's own) | 10 of 12 runs passed in run r22; with the bench made independent of the clock ratio (run r24) all 12 pass (`make bench-800 RELEASE=1.2`) | same RTL | met since run r24 |

## Release 1.1

Release 1.1 is the 1.125 GHz grade: release 1.0's two layouts with the flag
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
| Both revisions SIGNOFF PASS from the same scan-inserted netlist, shown equivalent | release 1.4: both PASS, the strip a re-fit of release 1.4's base final netlist (`make refit-check`), and the synthesized, placed and final netlists proved; release 1.3: both PASS, the strip a re-fit of release 1.3's base final netlist with every spare kept; release 1.2: both PASS, the strip a re-fit of the grade base's final netlist; release 1.1: both PASS, each its 1.0 layout with the same ECO; `equiv` and `rtl` pass in all six | runs r30, r25, r22 and r19, `runs/signoff.csv`, `signoff/mld_power_strip.toml`, `signoff/mld_spare_strip.toml`, `signoff/mld_1250_strip.toml`, `signoff/mld_strip.toml` |
| West, east and south pins unchanged, north pins moved only by the strip's depth | 645 west, 581 east, 102 south unchanged; 66 north 6.21 um lower, in order, in both releases | runs r22 and r19 (`pins-compare-final`), run record r14 |
| The grade drops in for release 1.1, release 1.3 for release 1.2, and release 1.4 for release 1.3.1 | each grade revision's die and 1,394 pins equal release 1.1's; release 1.2's base ports, pins, pin order and outline frozen against release 1.1's base, release 1.3's against release 1.2's, and each revision of release 1.4 against release 1.3's | runs r22, r25 and r30 (`make pins-release`, sign-off `frozen`) |
| A metal-only change on the released base layers | release 1.3.1 in both revisions: one spare cluster and two revision bits, 19 nets rerouted, no cell or other net moved, only M2 to M7 and V1 to V6 changed | run r27 (sign-off `frozen` with `base_layers`, `make compare-wiring`, `make changed-masks`) |
| Base layers reusable by a metal-only change | 33 spare clusters and two `pclk` spare flops in each revision, listed in the views; the revision field proved to change by metal alone | run r25 (floorplan check, `make revision-swap`), `mld_top.spares.csv` |
| GDS, LEF abstract, timing model and pin file for each revision, with the re-fit's run records | `make views` writes them with constraints that stand alone, and `make views-readback` reads them back at SS, TT and FF | `flow/views.tcl`, run records r14, r15, r19 and r22 |

## Status

Release 1.4, release 1.3.1's function with the macro clocks behind gates
and the response word kept through a core reset, is signed off in both
revisions: SIGNOFF PASS under `signoff/mld_power.toml` and
`signoff/mld_power_strip.toml`, with 90.2 mW (base) and 90.6 mW (strip) in
the imaging window against the goal of 95.0 mW, under `make signoff
RELEASE=1.4` and then `signoff run --release` in one clean checkout of
commit 608c09e (run r31), and every one of the project's own checks passed
in both revisions, the targets check with `clk` skew of 29.3 ps and 26.9 ps
at SS. In that checkout release 1.3's two finished layouts, the `[frozen]`
start, were built again by the sub-make and equal the recorded digests.
No item is pending, so the repository has no `signoff/pending`.

Since run r31 release 1.4's configuration has one own check and one planted
fault more: `make bench-lanes`, the bench at three lanes (section Building
and testing), and, for the base, a fault in the lanes' share of the
position curvature that only three lanes show. The RTL, the bench and the
layouts are unchanged. In run r32, one clean clone of commit 35d00a9,
`make signoff RELEASE=1.4` on the base gave SIGNOFF PASS with 29 checks
(faults 13 of 13, the new one among them) and every own check passed,
`make bench-lanes` among them, with every figure that the command records
equal to run r31's, and then `signoff run --release` on the base gave
SIGNOFF PASS with 30 checks (faults 13 of 13, record 19 of 19). The strip
was not laid out or signed off again, so its column in the sign-off row is
run r31's, on the configuration of commit 608c09e; its configuration gained
only the own check `bench-lanes`.

Release 1.3.1 is signed off as in run r27, release 1.3 as in run r25,
release 1.2 as in run r22, release 1.1 as in run r19 and stays the default
of `make`, and release 1.0.1 is release 1.0 signed off in one checkout of
831cb1f (run r17).

Closed: the full-size RTL, frozen at commit 60cdb84 (specification, section
RTL freeze), with release 1.1's change and release 1.3's revision field as
patches to it, and release 1.3.1's mask as a patch on release 1.3's; the testbench, independent of the clock ratio since run r24,
with coverage and mutants in CI, the slot proof and the proofs behind the
two surviving mutants; synthesis and its equivalence proofs, the designed
floorplan with scan insertion, placement, clock tree with its balance on the
routed tree, routing, fill, ECO and GDS of both revisions; the saturation
ECO on both released layouts; the 1.25 GHz grade on release 1.1's outlines
and pins; release 1.3's spare pool, revision field and planned `scan_en`
tree in both revisions, with its synthesis, placement, placed-netlist proof,
early sign-off, floorplan and scan check, scan shift and targets in CI;
release 1.3.1's metal-only change on both finished layouts of release 1.3:
its cone traced on the released netlist and proved, bound to one spare
cluster with the pool's reach kept, routed with every other net held, and
checked against release 1.3 net by net and mask by mask, with its bench at
800 ps, coverage and mutants in CI;
hand-off views with constraints that stand alone and a list of the spare
cells, read back at SS, TT and FF; the strip's re-fit under its own sign-off
configuration; own checks each seen to fail on a planted fault; release
1.4's macro and register clock gates in both revisions, with the gates'
test enables on `scan_en` and counted by the scan check, the assertions on
read data, the gated macros hung on the register tree from the net above
their leaf, the `scan_en` leaves
stepped up where repair pushed them away from their flops, the register
handshake's response word kept through a core reset with the bench's read
of `ID` cut by the core reset, and its bench,
coverage and mutants, synthesis, placement, proofs, early sign-off,
floorplan and scan check in CI; the bench and a lane bench at three
resampler lanes in CI; and `make signoff` with `signoff run
--release` of both revisions of releases 1.1, 1.2, 1.3, 1.3.1 and 1.4, each
in one clean checkout, recorded in `runs/signoff.csv`.

Open:

- The design is built with two resampler lanes. Lane i starts at
  p + i*v + i*(i-1)/2*a (specification, section Geometry), and at two lanes
  the share i*(i-1)/2 is 0 for both, so no output of the design as built
  shows that term, and the sign-off command, whose bench stands the design
  at its own package, cannot judge it. It is judged only in the simulator at
  three lanes (`make bench-lanes`), by the lane bench's four curved lines;
  the bench's own tests at three lanes pass with the term broken, since
  their step changes move a position by far less than a kernel phase. One
  lane was run once by hand in run r32: every test of the bench and the
  lane bench passed but `test=workload`, whose input-rate check reads 2.88
  samples a cycle against 4, as the specification's section Throughput
  foresees for one lane.
- Release 1.4's power figures are estimates. The kit's memory model is
  typical only and charges every clock edge, and the limits add a fixed
  figure per macro (38.4 mW of the 56.4 mW); activity comes from a run
  without cell delays, so glitch power is left out.
- Release 1.4's thinnest margins are hold at FF, +6.7 ps in the strip,
  the strip's clock slew at TT, 56.2 ps against 60 ps, and the base's
  `clk` skew at SS, 29.3 ps against 30 ps. On run r30's strip and on one
  development layout of run r31 the strip's registers alone spread 30.5
  and 33.6 ps at SS after the balance, so a new layout of either revision
  can miss the skew bound again. In run r29 the placed estimate read one
  level-3 net of the base's `scan_en` tree at 159.8 ps, which the routed
  tree did not (design review rows PR11 and PR12).
- Releases 1.1 to 1.3.1 clear the register handshake's response word in the
  core reset, so a read cut by a core reset between about the first and
  third `pclk` edge of its access can end `OKAY` with 0x00000000 (interface
  note, section APB timing). They stay as released; release 1.4 mends it.
- The capture gates open from the second reset cycle. A start from random
  register values, which would exercise that, is not in the locked bench
  (design review, row PR5). The clock gate's simulation model takes an unknown enable as an
  edge, so the four-state reset check cannot see a gate that the reset
  fails to open (PR6).
- Two of the three read-data assertions were seen to fail on a bad copy in
  the four-state simulator only (PR7). In scan shift the clock-tree check
  measures nothing behind a gate, its branches for gated pins have no
  planted fault, and the scan swap's repair of a tied test enable has not
  met a tie (PR9).
- CI runs release 1.4 alone. The older releases' steps run in their own
  `make signoff`, and none of them was signed off again after release
  1.4's changes to shared scripts; release 1.3's finished layouts, rebuilt
  by release 1.4's sub-make in runs r29 to r31 and the base's in run r32,
  kept their recorded digests.
- Release 1.2's `scan_en` tree was timed from the mean clock arrival. From
  the pin's clock edge its shortest branch arrives 110 ps (base) and 124 ps
  (strip) before hold at FF allows, so a tester must change `scan_en` no
  earlier than the mean clock arrival, or with the clocks stopped
  (integration notes, section Scan and test mode). Release 1.2 stays as
  released; release 1.3 fixes it.
- Sign-off holds `scan_en` by case analysis in both modes, so the enable's
  own paths are judged only by the project's `make scan-enable-tree`.
- The thinnest margins of release 1.3 are the strip's setup at SS, +13.3 ps on a lane sum
  (`u_resample.u_lane[1].u_unit.byte_sum` to `sum_high`), and hold at FF,
  +10.2 ps in both revisions on scan hops; in release 1.2 the strip kept
  +15.8 ps. Release 1.3's base
  tree keeps 29.4 ps of skew at SS against the 30 ps bound, and misses the
  balance aim of 26 ps, as release 1.2's did.
- The planned `scan_en` tree costs 87 to 91 um2, against 53 to 65 um2 for
  release 1.2's repaired trees.
- The strip's 55.9% holds only with release 1.3 synthesized like release
  1.2; synthesis stops if it is not, and the floorplan check fails a strip
  above 56%.
- The grade's clock arrives earlier or later than release 1.1's by up to
  21 ps, so a chip balanced to release 1.1 takes the grade's arrival from
  its views (integration notes, sections The 1.25 GHz grade and Release
  1.3).
- The bench's clearing-write sweep assumes that the bridge raises its
  request at the setup edge, as the RTL does, and can't tell which of two
  adjacent steps holds the collision (run records r18 and r24).
- The mutants check draws little of the ECO's logic: over seeds 1 to 9 two
  mutants landed in the changed lines, both caught, and none in the errors
  register. At seed 6 the 1.0 bench misses the control bar, with nine
  survivors in 1.0 logic.
- The sustained workload clamps 1 of its 7,168 results at the top at
  `OUT_SHIFT` 14, the setting of release 1.0's bench, so the patched bench
  runs it at 15, with its size, data and rates unchanged (run record r18).
- DRC is judged by the command on about a fifth of each die's windows, and
  the markers of the rules that stock blocks break too (13 in release 1.1,
  15 in release 1.2, 14 in release 1.3) are not judged.
- IR drop and power rest on typical-only SRAM views and the SRAM figures
  of the limits, and are estimates.
- Release 1.3.1's bench was written by an author who had seen the RTL
  patch. Its same-cycle case rests on a `CTRL` write and an `ERRORS` clear
  taking effect in one core cycle, and its model applies the mask at a
  line's first output beat, so only the sweep judges a mask changed in
  mid-line. No drawn mutant fell in the new logic; six hand-made variants of
  it each fail the bench (run record r26).
- Release 1.3.1's cone, binding and their proofs run in `make signoff`, not
  in CI, since they need release 1.3's finished layouts.
- The router's held clock wires keep their non-default spacing by
  blockages on M4 to M7 only; below M4 the splice's own measurement of that
  spacing stands alone.
- The GDS of releases before this one carry their write time, so their
  digests change with every build. Release 1.3's recorded GDS digests are of
  the stream without time stamps, which equals run r25's GDS with its date
  fields zeroed.
- `make signoff` of releases 1.0 to 1.2 now runs the floorplan check too;
  those releases were not signed off again with it. The check passed on
  their placed layouts of both revisions in the working tree's build (run
  record r27).

Runs and their records are in [runs/](runs/); the figures of every run that
decided something are in `runs/runs.csv`.

## Building and testing

The project needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
SymbiYosys, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs `make ci` on release 1.4, the release under work: its bench with
coverage and mutants through the sign-off command (`make bench-power`),
beside the four-state reset check, synthesis (with release 1.2's, which the
grade's later releases are synthesized like) and its equivalence proof,
the floorplan and placement of the base, the placed netlist's proof, early
sign-off under release 1.4's configuration, the floorplan and scan check,
the scan shift simulation, and every test of the bench with a lane bench at
three lanes (`make bench-lanes`). The steps that CI ran for the older
releases run in each release's own `make signoff`: the bench, coverage and
mutants in the sign-off command, the proofs and checks among the own
checks, and the whole sign-off run in place of early sign-off. From a
clean clone with an empty HOME, CI passed 10 of 10 steps in 4.2 minutes on
commit 3b79653, beside the base's release run of run r32.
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
| `make views-readback` | reads the hand-off views back as an integrator would: the LEF abstract and each corner's Liberty at a small top, the pin file against the DEF, and at SS, TT and FF the netlist with its SPEF and the port slacks under the written constraints against the layout's own |
| `make pins-release RELEASE=1.2` | the finished grade revision's pin file and die against release 1.1's (also `RELEASE=1.3`) |
| `make bench-800 RELEASE=1.3` | every test of the bench on the release's RTL at 800 ps, in the simulator (also `RELEASE=1.2` and `1.3.1`) |
| `make eq-revision RELEASE=1.3` | proves release 1.3's synthesized netlist equal to release 1.2's RTL |
| `make scan-enable-tree RELEASE=1.3` | levels, latency and slew of the `scan_en` tree, its hold at FF from the pin and its setup in scan shift, on every load |
| `make revision-swap RELEASE=1.3` | moves revision bits to the other tie of their pair in a copy of the finished netlist and proves it against the RTL with the changed revision |
| `make eco RELEASE=1.3.1` | release 1.3.1's change on release 1.3's finished layout (built by a sub-make and checked against its recorded digests): cone, binding, the cone's proof, rewiring, routing of the changed nets with the others held, splice and timing, into `build/metal/VARIANT` |
| `make cone-proof RELEASE=1.3.1` | traces the cone, binds it and proves the edited start netlist equal to the patched RTL, without touching the layout |
| `make eq-metal RELEASE=1.3.1` | proves the finished netlist of release 1.3.1 equal to the patched RTL |
| `make compare-wiring RELEASE=1.3.1` | compares every net's metal with release 1.3's, and fails if a net that the change does not list moved |
| `make changed-masks RELEASE=1.3.1` | compares the GDS with release 1.3's layer by layer, writes the list beside the views, and fails if a base layer, M1 or a supply layer differs |
| `make metal-timing RELEASE=1.3.1` | the new paths' setup and hold at SS, TT and FF in both modes |
| `make bench-power` | release 1.4's bench with coverage and mutants through the sign-off command |
| `make bench-lanes RELEASE=1.4` | every test of the bench and the lane bench `tests/lanes/tb_lanes.sv` on a copy of the release's RTL with three resampler lanes, and the lane bench on its own two, in the simulator |
| `make eq-final RELEASE=1.4` | proves the finished netlist of release 1.4's revision equal to its RTL |
| `make refit-check RELEASE=1.4 VARIANT=strip` | sign-off's frozen check of the strip against the base's final netlist |
| `make power-whole RELEASE=1.4` | the finished revision's power over the whole workload run, release 1.3.1's measure; `make power-window RELEASE=1.3.1` gives release 1.3.1's in release 1.4's window |
| `make release-1.1-inputs` | writes the grade's inputs in `flow/release_1.1` (the base's sizing and both pin files) from a build of release 1.1; `make release-1.1-inputs-check` compares them with one |

`RELEASE=1.0` on any of these builds and judges release 1.0 instead
(`signoff/mld.toml` and `signoff/mld_strip.toml`), and `RELEASE=1.2` the
1.25 GHz grade in `build/g1250` (`signoff/mld_1250.toml` and
`signoff/mld_1250_strip.toml`), whose `make signoff` adds the pin and die
comparison with release 1.1 and, for the strip, the check of its inputs.
`RELEASE=1.3` builds release 1.3 in `build/spare` (`signoff/mld_spare.toml`
and `signoff/mld_spare_strip.toml`), whose `make signoff` also builds
release 1.2's base and adds the `scan_en` tree check and the revision
proof. `RELEASE=1.3.1` builds release 1.3 and then the change in
`build/metal` (`signoff/mld_metal.toml` and `signoff/mld_metal_strip.toml`),
whose `make signoff` adds the final netlist's proof, the wiring and mask
comparisons and the new paths' timing. `RELEASE=1.4` builds release 1.4 in
`build/power` (`signoff/mld_power.toml` and `signoff/mld_power_strip.toml`),
whose `make signoff` also builds release 1.3's revision, the `[frozen]`
start, and checks it against the recorded digests, and adds the `scan_en`
tree check, the revision proof, the proofs of the synthesized, placed and
final netlists, every bench test at 800 ps, the bench at three lanes and,
for the strip, the re-fit check. Every release's `make signoff` runs
the floorplan check on the placed layout, and for releases 1.3 and 1.3.1 on
the finished one too.
Release 1.1 is the default. `build/` holds every output and is never
committed.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst), with the interface note
  [doc/interface.rst](doc/interface.rst)
- Design review table: [doc/design_review.rst](doc/design_review.rst)
- Floorplan notes: [doc/floorplan.rst](doc/floorplan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Run table and records: [runs/](runs/)
