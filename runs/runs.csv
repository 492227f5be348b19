run,variant,stage,rtl_commit,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
r01,base,synthesis,b086d5e,+3,0.0,,,,6286,,LANES=2; 41915 cells; synthesis estimate; LANES=1 34968 cells and LANES=3 49759 cells
r02,base,placement,b086d5e,-105.6,-5.29,,,,7442,53.0,first placement on the designed floorplan; detector squares and lane products fail
r02s,strip,placement,b086d5e,-122.8,-8.64,,,,7442,58.5,strip trial through detailed placement; band density 60.7%
r03,base,placement,927dd5e,+16.7,0.0,,,,8204,53.5,synthesis with 10% extra late derate; SLVT allowed in layout; setup repair after placement; 46394 cells at LANES=2
r03s,strip,placement,927dd5e,+11.8,0.0,,,,8204,,strip trial through detailed placement on the same netlist
r05,base,placement,8b10ce4,+28.4,0.0,,,,8152,53.1,clean-clone CI run; 46125 cells; coverage 99.8% lines and 99.3% branches; mutants 28 of 30 and 20 of 20
r05s,strip,placement,8b10ce4,+16.0,0.0,,,,8174,58.7,strip from the base scan-inserted netlist; pins compared unchanged; north pins 6.210 um lower
r06,base,cts,d577116,+26.2,0.0,+10.0,,,,,clock tree: 610 buffers; clk latency 253.8 to 273.3 ps and skew 19.6 ps at the tree; hold at FF
r06,base,route,d577116,+24.8,0.0,+11.6,0,0,,,global and detailed route on M2 to M7; router check 0 violations; antennas 0
r06,base,eco,d577116,+24.8,0.0,+16.7,0,0,,77.0,ECO in func and shift; final hold at FF +16.7 ps func and +16.8 ps shift; GDS written
r07,base,signoff,d577116,+28.6,0.0,+16.2,0,511,8929,76.8,whole sign-off run: 26 passed; drc fails on 511 power-grid via-stack markers; record not yet written; IR 1.37%
r08,base,signoff-partial,b2c5fd9+rows4,+57.6,0.0,+15.3,0,0,,,M5 to M8 via stacks capped at four rows: DRC clean; IR 2.14% VDD and 2.02% VSS fail; not committed
r09,base,signoff-partial,b2c5fd9+rows6,+24.0,0.0,+16.0,0,0,,,M5 to M8 via stacks held to six rows: DRC clean and IR 1.93%; committed
r10,base,signoff-partial,6b7d124,+75.1,0.0,+8.6,0,0,,,clk rooted near the die centre; ECO reroutes its own opens; slack routing drc ir pass; IR 1.93%
r11,base,signoff,60cdb84,+75.1,0.0,+8.6,0,0,8845,49.9,whole sign-off PASS (scripts of 5647a6f); IR 1.93%; clk skew 44.5 ps at SS over the 30 ps tree bound
r11,strip,signoff,60cdb84,+24.5,0.0,+10.2,0,0,8784,54.9,whole sign-off PASS from the base's scan-inserted netlist; IR 1.92%; clk skew 47.9 ps at SS
r12,base,layout,60cdb84,+19.5,0.0,+10.4,0,,,,leaf balancing after the tree: clk skew 52.7 ps at SS against 44.5; dropped
r13,base,route,60cdb84,+53.4,0.0,+9.7,0,0,,,committed tree again at the route stage: clk skew 44.5 ps at SS and 24.0 at FF (targets check)
r13,base,route,60cdb84,+19.3,0.0,+9.3,0,0,,,A1 root at the clock pins' centroid and rule-based wire estimates: clk skew 64.5 ps at SS; dropped
r13,base,route,60cdb84,+13.8,0.0,+10.6,0,0,,,A2 tree evened out on estimated delays: clk skew 42.7 ps at SS; dropped
r13,base,route,60cdb84,+36.0,0.0,+7.6,0,0,,,A3 tree built without data paths: clk skew 45.1 ps at SS and 30.2 at FF; dropped
r13,base,route,60cdb84,+38.8,0.0,+8.4,0,0,,,A4 SLVT tree buffers: clk skew 38.7 ps at SS and 31.5 at FF; dropped
r13,base,eco,60cdb84,+48.5,0.0,+9.5,0,0,,,A5 balance of the routed tree by threshold flavour (140 cells): clk skew 27.2 ps at SS and 21.9 at FF; adopted
r13,strip,eco,60cdb84,+13.8,0.0,+10.9,0,0,,,A5 on the re-fit strip (178 cells): clk skew 28.2 ps at SS and 24.7 at FF; adopted
r14,strip,place,60cdb84,+14.1,0.0,,,,8161,58.6,re-fit of the base's final netlist without its 9877 buffers; band 61.4% and channels 46.7% at placement
r14,strip,signoff,60cdb84,,,,,,,,first whole run of the re-fit on its unbalanced tree: SIGNOFF PASS with 29 checks
r15,base,signoff,60cdb84,+76.2,0.0,+7.3,0,0,8848,49.9,make signoff from a clean checkout of 0417aaf: SIGNOFF PASS 28 checks and every own check; clk skew 27.2 ps at SS; IR 1.93%; 97.7 mW
r15,strip,signoff,60cdb84,+16.0,0.0,+10.8,0,0,8908,54.9,make signoff from a clean checkout of 0417aaf: SIGNOFF PASS 29 checks with frozen logic and pin order; clk skew 28.1 ps at SS; IR 1.91%
r17,base,signoff,60cdb84,+76.2,0.0,+7.3,0,0,8848,49.9,release 1.0.1: make signoff in one clean checkout of 831cb1f: SIGNOFF PASS 29 checks and every own check; release run SIGNOFF PASS 30
r17,strip,signoff,60cdb84,+16.0,0.0,+10.8,0,0,8908,54.9,release 1.0.1: make signoff VARIANT=strip in the same checkout after the base: SIGNOFF PASS 30 checks with the planted pin fault caught
r18,base,eco,60cdb84+eco,+10.6,0.0,+9.5,0,0,8876,49.9,saturation ECO on the released layout: 291 cells added and none moved; the flow's own extraction after the func round; hold at FF
r18,strip,eco,60cdb84+eco,+7.0,0.0,+10.9,0,0,8937,54.9,saturation ECO on the released layout: 291 cells added and none moved; the flow's own extraction after the func round; hold at FF
r19,base,signoff,60cdb84+eco,+33.5,0.0,+7.3,0,0,8876,49.9,release 1.1: make signoff in one clean checkout of 7fdbcf8: SIGNOFF PASS 30 checks with frozen and the ECO goals and every own check; release run SIGNOFF PASS 31
r19,strip,signoff,60cdb84+eco,+15.9,0.0,+10.8,0,0,8937,54.9,release 1.1: make signoff VARIANT=strip in the same checkout: SIGNOFF PASS 30 checks with frozen and the ECO goals and every own check
r20,base,synthesis,60cdb84+eco,+20,0.0,,,,6947,,1.25 GHz grade: release 1.1's sources synthesized whole at 800 ps; 46801 cells; synthesis estimate
r20,base,placement,60cdb84+eco,+14.0,0.0,,,,8148,53.1,1.25 GHz grade in release 1.1's outline and pins; position recursion +16.9 ps
r20,strip,placement,60cdb84+eco,+0.5,0.0,,,,8238,59.1,1.25 GHz grade re-fit; band 61.8%; position recursion +26.2 ps
r20,base,eco,60cdb84+eco,+11.4,0.0,+10.6,0,0,,,1.25 GHz grade through the flow on release 1.1's grid; flow's own extraction
r20,strip,eco,60cdb84+eco,+20.5,0.0,+10.2,0,0,,,1.25 GHz grade through the flow on release 1.1's grid; flow's own extraction
r21,base,signoff,60cdb84+eco,+17.5,0.0,+9.4,0,0,8877,50.4,grade on release 1.1's grid: SIGNOFF FAIL on ir (2.13% VDD and 2.01% VSS at the lane 0 kernel SRAM) and record; power 107.8 mW
r21,base,eco,60cdb84+eco,+8.2,0.0,+10.3,0,,,,grade grid trial: M5 straps at 0.9 um over the kernel SRAMs; ir 2.27% VDD; flow's own extraction
r21,base,eco,60cdb84+eco,-37.6,1.84,+10.6,0,0,,,grade grid trial: M8 0.8 um at 5.4 um; ir 1.60% VDD and 1.45% VSS; DRC clean; repair led by scan_en paths to the pclk flops
r21,base,signoff,60cdb84+eco,+38.2,0.0,+10.2,0,0,8896,50.4,grade grid at 6fa94c5 with scan_en timed for hold only in the flow: 30 checks pass (record not run); ir 1.59%; power 107.7 mW
r21,strip,signoff,60cdb84+eco,+7.3,0.0,+10.3,0,0,8859,55.5,grade strip at 6fa94c5: 30 checks pass (record not run); ir 1.59%; worst setup on a detector square
r22,base,signoff,60cdb84+eco,+38.2,0.0,+10.2,0,0,8896,50.4,release 1.2: make signoff RELEASE=1.2 in one clean checkout (layouts of 99e970d): SIGNOFF PASS 30 checks and every own check; release run at caa0f06 SIGNOFF PASS 31; ir 1.59%; power 107.7 mW
r22,strip,signoff,60cdb84+eco,+15.8,0.0,+10.3,0,0,8859,55.5,release 1.2: make signoff RELEASE=1.2 VARIANT=strip in the same checkout: SIGNOFF PASS 30 checks; every own check after the tracer and input-check fixes; ir 1.59%
r23,base,synthesis,60cdb84+eco+revision,+2,0.0,,,,6948,,release 1.3 built like release 1.2 from its choices; 47004 cells (48610 and 7072.5 um2 when built alone); eq and eq-revision proved
r23,base,placement,60cdb84+eco+revision,+14.8,0.0,,,,,50.7,first placement with the pool: 30 clusters on a 2 x 12 grid; 424 spare cells 47.62 um2
r23,strip,placement,60cdb84+eco+revision,+15.2,0.0,,,,,55.9,first strip with the pool; a scratch run had failed the reach check at 29.5 um before the pool's placer took the nearest free run over all rows
r23,base,eco,60cdb84+eco+revision,+18.1,0.0,+11.2,0,0,,,planned scan_en tree (700 cells) timed from the mean clock arrival; flow's own extraction
r23,base,placement,60cdb84+eco+revision,+13.1,0.0,,,,8226,50.8,after review: 3 x 9 grid; 482 cells with the revision field 53.00 um2; reach 23.7 um to a cluster's far corner
r23,strip,placement,60cdb84+eco+revision,+19.8,0.0,,,,8311,55.9,after review: reach 22.6 um; band 62.3%
r23,base,eco,60cdb84+eco+revision,+25.5,0.0,+10.8,0,0,,,after review: scan_en from the pin with one HB4xp67 delay cell; tree hold +39.3 ps at FF; flow's own extraction
r23,strip,eco,60cdb84+eco+revision,+10.0,0.0,+10.4,0,0,,,after review: tree hold +33.9 ps at FF; flow's own extraction at the ECO's 10 ps margin
r24,base,bench,60cdb84+eco,,,,,,,,bench independent of the clock ratio: every test passes at 888 870 850 830 815 and 800 ps on releases 1.0 and 1.1; coverage 99.8% and 99.3% and mutants 28 of 30 and 20 of 20 unchanged
r25,base,signoff,60cdb84+eco+revision,+28.9,0.0,+10.2,0,0,9044,50.8,release 1.3: make signoff RELEASE=1.3 in one clean checkout of e564c1d: SIGNOFF PASS 30 checks and every own check; release run PASS 31; ir 1.59%; power 108.2 mW; scan_en hold +39.3 ps from the pin
r25,strip,signoff,60cdb84+eco+revision,+13.3,0.0,+10.2,0,0,9013,55.9,release 1.3 strip in the same checkout: SIGNOFF PASS 30 checks and every own check; release run PASS 31; worst setup on a lane sum; scan_en hold +33.9 ps from the pin
r26,base,metal,60cdb84+eco+revision+mask,+25.5,0.0,+10.8,0,0,,,release 1.3.1 in the working tree: one flop and seven gates of cluster b1_03 on 21 nets; 18 nets routed with 66804 nets held; flow's own extraction; the split at the AND5 output first left +6.1 ps on ack_rdata[1]
r26,strip,metal,60cdb84+eco+revision+mask,+10.0,0.0,+10.4,0,0,,,cluster b1_02; 18 nets routed with 68181 nets held; flow's own extraction
r26,base,signoff,60cdb84+eco+revision+mask,+28.9,0.0,+10.2,0,0,,,development make signoff RELEASE=1.3.1 without recording: 29 checks passed; faults failed on two fault entries and record had no row; every own check passed; 19 nets rerouted
r26,strip,signoff,60cdb84+eco+revision+mask,+13.3,0.0,+10.2,0,0,,,development run of the strip: 29 checks passed; faults and record as the base; every own check passed; 19 nets rerouted
r27,base,signoff,60cdb84+eco+revision+mask,+28.9,0.0,+10.2,0,0,9044,50.8,release 1.3.1: make signoff RELEASE=1.3.1 in one clean checkout of a7dda8a: SIGNOFF PASS 30 checks and every own check; release run PASS 31; start digests equal the recorded ones; cluster b1_03; 19 nets rerouted; 12 mask layers M2-M7 and V1-V6; new paths +87.4 ps setup at SS and +31.1 ps hold at FF; power 108.2 mW; ir 1.59%
r27,strip,signoff,60cdb84+eco+revision+mask,+13.3,0.0,+10.2,0,0,9013,55.9,release 1.3.1 strip in the same checkout: SIGNOFF PASS 30 checks and every own check; release run PASS 31; cluster b1_02; 19 nets rerouted; same 12 mask layers; new paths +119.9 ps and +25.3 ps; release 1.1's final DEFs equal r19's
r28,base,power,60cdb84+eco+revision+mask,,,,,,,,release 1.3.1 (run r27's base) in release 1.4's imaging window (7100 to 9000 ns): 121.72 mW of which macros 84.47; whole run 108.18 mW (run r27)
r28,strip,power,60cdb84+eco+revision+mask,,,,,,,,release 1.3.1's strip in the same window: 121.48 mW of which macros 84.59; whole run 108.17 mW
r28,base,layout,60cdb84+eco+revision+mask+power,+16.2,0.0,+10.4,,,,,release 1.4's first finished base in the working tree; 90.37 mW in the window; flow's own figures
r28,strip,layout,60cdb84+eco+revision+mask+power,+24.9,0.0,+11.1,,,,,first strip; lane 0 kernel 52 ps ahead of the registers until a leaf had to clock a flop; clk skew 30.8 ps at SS with the gate at the macro pin
r29,base,layout,60cdb84+eco+revision+mask+power,+17.8,0.0,+10.3,0,0,,50.3,b388840 in the working tree: scan_en tree 184.9 ps of slew against 150 ps (two leaves pushed out of full channels); clk skew 30.1 ps at SS and 27.7 ps at FF
r29,strip,layout,60cdb84+eco+revision+mask+power,,,,,,,,b388840 in the working tree: scan_en tree 189.9 ps of slew; clk skew 31.3 ps at SS on the balance's measure
r29,base,signoff,60cdb84+eco+revision+mask+power,+23.3,0.0,+9.2,0,0,9251,50.3,release 1.4: make signoff RELEASE=1.4 in one clean checkout of 1dde83e fast-forwarded to 487bde8: SIGNOFF PASS 30 checks; 91.34 mW in the window; clk skew 33.5 and 31.0 ps and clock slew 67.3 ps at TT open; ir 1.48%
r29,strip,signoff,60cdb84+eco+revision+mask+power,+23.6,0.0,+10.0,0,0,9068,55.4,release 1.4 strip in the same checkout: SIGNOFF PASS 30 checks; 90.33 mW in the window; clk skew 30.9 ps at SS open; scan_en slew 146.0 ps; ir 1.48%
r30,base,signoff,60cdb84+eco+revision+mask+power+response,+20.5,0.0,+9.2,0,0,9068,50.3,release 1.4 with the response word out of the core reset: make signoff RELEASE=1.4 and signoff run --release in one clean checkout of a6b6ecf: SIGNOFF PASS 29 checks and release run 30; 90.49 mW in the window; clk skew 31.1 ps at SS open; clock slew 47.0 ps at TT; ir 1.48%
r30,strip,signoff,60cdb84+eco+revision+mask+power+response,+21.0,0.0,+9.8,0,0,9136,55.4,release 1.4 strip in the same checkout: SIGNOFF PASS 29 checks and release run 30; 90.83 mW in the window; clk skew 33.0 ps at SS and 34.2 ps at FF open; scan_en slew 144.5 ps; ir 1.48%
r31,base,eco,60cdb84+eco+revision+mask+power+response,,,,,,,,development layout on run r30's checkout: macro buffer at the macro pin and the x1 gate beside the leaf; clk skew 36.1 ps at SS and 26.6 ps at FF (targets check)
r31,strip,eco,60cdb84+eco+revision+mask+power+response,,,,,,,,the same development layout: clk skew 54.7 and 40.6 ps; the x1 gate drove the 21.5 um wire to the buffer
r31,base,eco,60cdb84+eco+revision+mask+power+response,,,,,,,,development layout: macro buffer at the macro pin and the gate sized up to ICGx2; clk skew 31.4 and 23.6 ps
r31,strip,eco,60cdb84+eco+revision+mask+power+response,,,,,,,,the same development layout: clk skew 35.6 and 33.5 ps; lane 1 kernel 8.7 ps after the latest register at FF
r31,base,eco,60cdb84+eco+revision+mask+power+response,+26.5,0.0,+10.4,,,,,development layout: one ICGx8DC at the macro pin and no macro buffer; the flow's own timing; clk skew 27.5 and 25.5 ps
r31,strip,eco,60cdb84+eco+revision+mask+power+response,+25.6,0.0,+10.4,,,,,the same development layout: clk skew 30.7 and 29.7 ps
r31,base,eco,60cdb84+eco+revision+mask+power+response,+28.3,0.0,+10.4,,,,,development layout of commit 608c09e's tree step (gate fed from the net above its leaf): the flow's own timing; clk skew 29.3 and 25.4 ps
r31,strip,eco,60cdb84+eco+revision+mask+power+response,+16.4,0.0,+7.3,,,,,the same development layout: clk skew 26.9 and 26.5 ps
r31,base,signoff,60cdb84+eco+revision+mask+power+response,+35.3,0.0,+10.5,0,0,8937,50.3,release 1.4 with the macro gates fed from the net above their leaf: make signoff RELEASE=1.4 and signoff run --release in one clean checkout of 608c09e: SIGNOFF PASS 29 checks and release run 30; 90.18 mW in the window; clk skew 29.3 and 25.4 ps; every own check passed; ir 1.48%
r31,strip,signoff,60cdb84+eco+revision+mask+power+response,+26.1,0.0,+6.7,0,0,8953,55.4,release 1.4 strip in the same checkout: SIGNOFF PASS 29 checks and release run 30; 90.55 mW in the window; clk skew 26.9 and 26.5 ps; every own check passed; scan_en slew 124.7 ps; ir 1.48%
r32,base,signoff,60cdb84+eco+revision+mask+power+response,+35.3,0.0,+10.5,0,0,8937,50.3,the bench at three lanes: make signoff RELEASE=1.4 in one clean checkout of 35d00a9: SIGNOFF PASS 29 checks with faults 13 of 13 (the lane fault added); every own check passed with bench-lanes; figures equal to r31's; signoff run --release PASS 30 checks, faults 13 of 13, record 19 of 19
