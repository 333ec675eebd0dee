run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
forward_acs_place,forward_acs,detailed placement,42.0,0,29.5,,,498,SS with scan flops and clock gate; 43% SLVT
forward_acs_place_lvt,forward_acs,detailed placement,14.9,0,29.4,,,508,SLVT held down: 9.2% SLVT
tile_place_1,mlse_tile,global placement,23.1,0,-10.2,,,3905,area at floorplan; ideal clock; ci checks pass; equivalence passes
tile_place_1,mlse_tile,detailed placement,14.9,0,-10.2,,,4025,ideal clock; 0.6% SLVT; 19555 cells
tile_place_2,mlse_tile,global placement,6.6,0,-10.5,,,4008,RTL with reworked start bypass
tile_place_2,mlse_tile,detailed placement,41.4,0,-10.3,,,4046,repair with 40 ps margin; 1.0% SLVT; 19861 cells
top_cts_1,mlse_top,clock tree,59.1,0,5.3,,,338,placement estimates; no tile views (300 ps insertion assumed); 403 hold delay cells
top_cts_1,mlse_top,clock tree,5.2,0,10.9,,,402,placement estimates; tile views; neighbour skew 2.3 ps SS
top_route_1,mlse_top,final,112.8,0,11.1,13,0,460,sign-off hold in shift -45.6 ps SS; 844 hold cells on global routes; 374562 fill cells
top_route_2,mlse_top,final,94.7,0,10.4,0,0,428,sign-off slack electrical clocks pass; flat hops met; hold FF 10.4 ps
tile_route_1,mlse_tile,clock tree,66.9,0,11.9,,,4231,scan chains stitched again by clock leaf: 1095 hold buffers (4295 at the limit before)
tile_route_1,mlse_tile,global route,54.8,0,11.1,0,,4243,M2-M5 with a quarter held back
tile_route_1,mlse_tile,final,65.3,0,10.7,0,0,4243,sign-off fails electrical port_buffers (209 ports); sign-off setup 80.7 ps hold FF 10.4 ps
tile_route_2,mlse_tile,clock tree,51.0,0,11.7,,,4241,buffer on every port; 705 hold buffers
tile_route_2,mlse_tile,global route,32.9,0,10.3,0,,4266,
tile_route_2,mlse_tile,final,51.3,0,11.0,0,0,4266,SIGNOFF PASS; sign-off setup SS 64.3 ps hold FF 10.3 ps; insertion 228 ps skew 28.9 ps; 1.8% SLVT
top_route_3,mlse_top,final,93.8,0,8.6,0,0,414,core one row pair inside the die: no supply metal past the outline
release_1,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,clean make signoff at 84762c0: SIGNOFF PASS
release_1,mlse_top,sign-off,93.8,0,8.6,0,0,414,SIGNOFF PASS; own Liberty check fails 10.9 ps at SS on the tile view
release_2,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,clean make signoff at b2644ac: SIGNOFF PASS
release_2,mlse_top,sign-off,150.0,0,8.9,0,0,411,SIGNOFF PASS; every own check passes; views within 2.7 ps of flat
signoff_3,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,clean make signoff at 72d42b0 with the record compared and release bars: SIGNOFF PASS
signoff_3,mlse_top,sign-off,150.0,0,8.9,0,0,411,SIGNOFF FAIL on the die-area goal alone (139897.08 um2 against 139897); every own check passes
release_1_0,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,release 1.0: clean make signoff at 8caa8b4 on the release bars: SIGNOFF PASS
release_1_0,mlse_top,sign-off,150.0,0,8.9,0,0,411,SIGNOFF FAIL on the die-area goal alone; every own check and the array trial pass
release_1_0b,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,release 1.0: clean make signoff at cf6f447 on the release bars with the lock compared: SIGNOFF PASS
release_1_0b,mlse_top,sign-off,150.0,0,8.9,0,0,411,SIGNOFF PASS on the corrected die-area bound; every own check and the array trial pass
compact_1,mlse_top,global route,73.6,0,-4.2,0,,,1.1 floorplan (die 126038 um2) at the first global route before repair; 1.0 outline by the same scripts: 77.0 ps setup and no overflow
compact_1,mlse_top,eco,166.3,0,11.2,0,0,,1.1 macro routed with no violation; flow's own timing after the ECO stage
signoff_4,mlse_top,sign-off,153.3,0,11.5,0,0,420,1.1 macro with --record: SIGNOFF PASS; tile rows kept from release 1.0
release_1_1,mlse_tile,sign-off,64.3,0,10.3,0,0,4228,release 1.1: clean make signoff at 88765b3 on the release bars; tile figures equal to release 1.0: SIGNOFF PASS
release_1_1,mlse_top,sign-off,153.3,0,11.5,0,0,420,SIGNOFF PASS on the compact outline (126038 um2); every own check and the array trial pass
speed_trial,mlse_tile,routed (1.1 tile at 1.000 ns),-59.7,,,,,4228,1.1 routed tile timed at 1.000 ns; ACS half alone -41.3 ps; router extraction
speed_trial,mlse_tile,detailed placement,45.3,0,9.6,,,4116,1.1 RTL synthesized and placed at 1.000 ns; ideal clock
speed_trial,mlse_tile,eco,32.7,0,25.7,0,0,4303,1.1 RTL through the tile flow at 1.000 ns; router extraction; 4.0% SLVT
signoff_5,mlse_tile,sign-off,45.6,0,9.7,0,0,4265,1.000 ns tile with --record: SIGNOFF PASS
mesh_1,mlse_top,eco,,,,,,,top IR at 1.000 ns: 1.1 grid 1.567% VDD; M6 doubled and centred over tiles with M8 1.8 um every 5.4 um: 0.984% VDD 0.785% VSS
signoff_6,mlse_top,sign-off,,,,0,266,,1.000 ns macro with the denser grid: DRC fails on V6 spacing in the channels (266 markers on the windows drawn)
signoff_6,mlse_top,sign-off,81.6,0,11.5,0,0,422,1.000 ns macro with --record after the grid's halo covers the channels: SIGNOFF PASS; IR 0.98% VDD 0.79% VSS
release_1_2,mlse_tile,sign-off,45.6,0,9.7,0,0,4265,release 1.2: clean make signoff at 130742a at 1.000 ns on the release bars; record 17 of 17: SIGNOFF PASS
release_1_2,mlse_top,sign-off,81.6,0,11.5,0,0,422,SIGNOFF PASS at 1.000 ns; record 18 of 18; IR 0.98% VDD; flat setup +40.9 hold +9.8; every own check and the array trial pass
reversal_trial,mlse_tile,routed (path classes),149.7,0,,,,,reversal writes of the routed 1.2 tile at 1.000 ns SS: 576 endpoints; room for the LLR scaler
column_1,mlse_column,detailed route,,,,0,0,,five mlse_top from the base12 hand-off with an 8.64 um channel: 2285 nets; no wiring fault; 134 of 538 channel tracks; deck markers reported not judged (852 in the chip's wires; 834 of them V5.M6.AUX.2)
column_1_4p32,mlse_column,detailed route,,,,0,0,,the same with a 4.32 um channel: 134 of 268 channel tracks; narrowest channel that routes
column_1_2p16,mlse_column,global route,,,,1434,,,the same with a 2.16 um channel: global routing ends with overflow on 1434 gcell edges
tile_eco_1,mlse_tile_eco,eco (router extraction),31.1,0,10.2,0,0,4311,LLR scale on the routed 1.2 tile: 385 cells added; 40 LLR tree cells resized; reversal writes +149.7 to +31.1
tile_eco_1,mlse_tile_eco,sign-off,45.5,0,9.7,0,0,4311,SIGNOFF PASS with --record; bench 14 of 14 on the patched bench; frozen with 31 exceptions; own proof EQUIVALENT
top_eco_1,mlse_top,sign-off (frozen),,,,,,,macro ECO DEF equals the 1.2 final.def byte for byte and frozen refuses it; sign-off then reads an OpenROAD database of it with the ECO'd tile's abstract: 23 of 23 with no change
top_eco_1,mlse_top,sign-off,81.6,0,11.5,0,0,422,macro ECO of release 1.3 on the ECO'd tile: SIGNOFF PASS with --record; flat setup +40.2 hold +9.8; IR 1.00% VDD; own checks and the 1.3 hand-off and array trial pass
top_eco_2,mlse_top,sign-off,81.6,0,11.5,0,0,422,make eco-levels in one call: both ECO levels SIGNOFF PASS with the record compared (17 of 17 and 18 of 18); tile ECO rebuilt byte for byte; own checks and the 1.3 hand-off and array trial pass
release_1_3,mlse_tile,sign-off,45.6,0,9.7,0,0,4265,release 1.3 run: release 1.2 tile rebuilt in the same call: SIGNOFF PASS on the release bars
release_1_3,mlse_top,sign-off,81.6,0,11.5,0,0,422,release 1.3 run: release 1.2 macro: SIGNOFF PASS; flat setup +40.9 hold +9.8
release_1_3,mlse_tile_eco,sign-off,45.5,0,9.7,0,0,4311,release 1.3: tile ECO SIGNOFF PASS on the release bars; 385 cells added; reversal writes +31.1; own equivalence proof EQUIVALENT
release_1_3,mlse_top_eco,sign-off,81.6,0,11.5,0,0,422,release 1.3: macro ECO SIGNOFF PASS on the release bars; flat setup +40.2 hold +9.8; IR 1.00% VDD; hand-off and routed array trial pass
mutants_tile_table,mlse_tile_eco,bench,,,,,,,scale_table run; mutants 30/30 17/20; bench coverage and mutant groups at -j 8 in 136 s (commit 800ef7d)
mutants_top_table,mlse_top_eco,bench,,,,,,,scale_table run; mutants 28/30 16/20; faults 2/2 (tile 3 table entries of -3 and -19); groups at -j 8 in 382 s (commit 800ef7d)
release_1_3_1,mlse_tile,sign-off,45.6,0,9.7,0,0,4265,release 1.3.1 run: release 1.2 tile rebuilt in the same call: SIGNOFF PASS on the release bars; layout equal to release_1_3
release_1_3_1,mlse_top,sign-off,81.6,0,11.5,0,0,422,release 1.3.1 run: release 1.2 macro: SIGNOFF PASS; layout equal to release_1_3
release_1_3_1,mlse_tile_eco,sign-off,45.5,0,9.7,0,0,4311,release 1.3.1: tile ECO SIGNOFF PASS on the release bars with the scale_table bench; DEF GDS netlist and views equal to release_1_3
release_1_3_1,mlse_top_eco,sign-off,81.6,0,11.5,0,0,422,release 1.3.1: macro ECO SIGNOFF PASS on the release bars; both tile 3 scaler table faults caught; hand-off and routed array trial pass
power_1_3_points,mlse_top_eco,power,,,,,,,operating points at TT (zero-delay estimates) on the release_1_3 build: full rate 145.2 mW and 10.59 pJ a symbol on the check's basis; feed 46.48 beats 142.3 mW; half rate 84.8 mW; idle 23.5 mW; tile 0 8.90/8.72/5.18/1.41 mW
power_1_4_baseline_stages,mlse_tile,power,,,,,,,baseline tile 0 at TT on the harness's draw: 3_place_detail 7.275 mW (no tree), 4_cts 8.334, 6_final 8.247 (sign-off 8.387, -1.67%)
power_1_4_baseline_points,mlse_top,power,,,,,,,operating points at TT (zero-delay estimates) on the baseline: full rate 144.3 mW; feed 141.4 mW; half rate 84.7 mW; idle 24.4 mW; tile 0 8.83/8.66/5.17/1.46 mW
power_1_4_baseline_glitch,mlse_tile,power,,,,,,,baseline timed replay of tile 0 cycles 448 to 1791: +2.505 mW on 8.835 mW (28.4%)
baseline_1_4,mlse_tile,sign-off,30.5,0,11.2,0,0,4265,folded 1.3.1 RTL laid out afresh (780d586 build): 28 checks pass; record fails on wire length (162876 um against 157490); power 8.387 mW
baseline_1_4,mlse_top,sign-off,126.3,0,10.3,0,0,423,baseline macro: power 136.94 mW (16 x 8.387 + 2.75); levels and record fail (RTL changed under the run, setup against the 1.3 record)
rtl14_measures,mlse_tile,detailed placement,48.0,0,9.3,,,4206,store isolation and 22 clock gates (fc1dfff); repair resized 228 cells
rtl14_measures,mlse_tile,clock tree,26.1,0,11.6,,,4354,661 clock buffers against 532 on the 1.3.1 RTL
rtl14_reversal,mlse_tile,clock tree,41.3,0,11.2,,,4354,with reversal buffer isolation (a7abbea); reversal writes +151.3 ps after the tree
power_checks_1_4,mlse_tile,rtl,,,,,,,1.4 RTL 07c943b; 35 power checks pass in 16 tiles over 12 runs; 31 changed copies fail; proof against the folded RTL undecided in one job (712 s) and proved in three steps (101/3.9/15.2 s)
groups_tile_1_4,mlse_tile,bench,,,,,,,1.4 RTL 07c943b; lines 308/308 branches 185/186; mutants 30/30 15/20
groups_top_1_4,mlse_top,bench,,,,,,,1.4 RTL 07c943b; lines 355/355 branches 207/208; mutants 28/30 17/20
tile_tree_1_4,mlse_tile,clock tree,32.3,0,11.7,,,4340,1.4 RTL at 318fde6: gates at centroids and 45 ps leaf slew; clock network 1.054 mW against 1.250 stock (workload); skew 24.1 ps SS
power_recovery_1_4,mlse_tile,sign-off slack,36.7,0,10.6,0,0,4354,1.4 RTL at 318fde6: recovery stage 1 buffer removed 481 cells smaller, 6.787 to 6.784 mW; backward step +80.6 to +28.8 ps; taken out of the flow
record_1_4,mlse_tile,sign-off,36.7,0,10.6,0,0,4316,9a62566 with the recovery stage: power 6.858 mW; rtl fails ($mem_v2: queue entry times as a memory with four write clocks)
record_1_4,mlse_top,sign-off,117.0,0,10.5,0,0,413,9a62566: macro 112.44 mW; fails only on levels (the tile's rtl)
record_1_4b,mlse_tile,sign-off,44.1,0,9.2,0,0,4348,4968c5c recorded run: full tile SIGNOFF PASS; power 6.898 mW
record_1_4b,mlse_top,sign-off,85.0,0,11.9,0,0,433,4968c5c recorded checks only: macro 113.18 mW (a first --only run without the tile's full report gave 2.81 mW, the top alone)
power_1_4_stages,mlse_tile,power,,,,,,,1.4 tile 0 at TT on the harness's draw (record_1_4b): 3_place_detail 5.875 mW, 4_cts 6.874, 6_final 6.820 (sign-off 6.898, -1.14%)
power_1_4_measures,mlse_tile,power,,,,,,,record_1_4b: isolation 0.747 mW a tile (1.048 with drivers) vs 0.731 planned; gates 0.485 vs 0.569; tree -0.026 vs 0.063; recovery taken out vs 0.113
power_1_4_glitch,mlse_tile,power,,,,,,,1.4 timed replay of tile 0 cycles 448 to 1791: +2.237 mW on 7.327 mW; rule limit 2.656 mW (2.505 + 1.508/10); holds
power_1_4_points,mlse_top,power,,,,,,,operating points at TT (zero-delay estimates) on record_1_4b: full rate 120.2 mW; feed 117.9; half rate 68.3; idle 15.6 (1.3: 145.2/142.3/84.8/23.5)
release_1_4,mlse_tile,sign-off,44.1,0,9.2,0,0,4348,release 1.4 at 1cdbc60: SIGNOFF PASS on the release bars; power 6.898 mW; layout equal to record_1_4b
release_1_4,mlse_top,sign-off,85.0,0,11.9,0,0,433,release 1.4: SIGNOFF PASS on the release bars; macro 113.18 mW (goal at most 120.0); flat +49.2 / +10.3 ps; hand-off and routed array trial pass
spare_check_1,mlse_tile,checks,,,,,,,spare check on the spare branch's routed tile: 24 groups 336 spares 45.49 um2 (1.15%); farthest cell 18.765 um; flow parasitics
spares_layout,mlse_tile,sign-off,42.8,0,9.2,,0,4407.3,spare branch d300eb6: 25 groups 47.3 um2; placement equal to 1.4; sign-off fails only record (wire 178672 um against 170207)
slvt_1_5,mlse_tile,sign-off,36.4,0,9.6,0,0,4347,few-cell repair after the tree and at global routing (no spares): 434 SLVT (1.9%) in place of 3083 (13.4%); 6.871 mW
tree_1_5_release,mlse_tile,sign-off power slack clocks,35.8,0,10.1,,,,release placement (bbdbc49): stock tree 6.8785 mW against 6.9324 mW for the 45 ps tree; every target held by both; stock kept
record_1_5,mlse_tile,sign-off,35.8,0,10.1,0,0,4413.4,6dc361a with --record: SIGNOFF PASS (28 checks); 6.8785 mW; 31 spare groups 58.15 um2
record_1_5,mlse_top,sign-off,106.0,0,6.6,0,0,469.5,6dc361a with --record: SIGNOFF PASS (30 checks); macro 112.90 mW; flat +30.1 / +8.3 ps; hand-off and routed array trial pass
release_1_5,mlse_tile,sign-off,35.8,0,10.1,0,0,4413.4,release 1.5 at 51577c2: SIGNOFF PASS on the release bars (29 checks); 6.8785 mW; layout equal to record_1_5
release_1_5,mlse_top,sign-off,106.0,0,6.6,0,0,469.5,release 1.5: SIGNOFF PASS on the release bars (31 checks); macro 112.90 mW (goal at most 120.0); flat +30.1 / +8.3 ps; spare check, hand-off and routed array trial pass
release_1_5,mlse_tile,sign-off,35.8,0,10.1,0,0,4413.4,51577c2 repeated on 2026-12-25 in a clean clone on a new machine: SIGNOFF PASS on the release bars (29 checks); recorded figures equal
release_1_5,mlse_top,sign-off,106.0,0,6.6,0,0,469.5,51577c2 repeated on 2026-12-25: SIGNOFF PASS on the release bars (31 checks); every own check; hand-off and routed array trial pass
hold_skew_1_5,mlse_top,trace,,,6.6,,,,worst hold by views is scan_en to overrun_q/SE (+8.3 flat; +29.0 in 1.4); tiles 7-8 skew 5.3 ps at FF from strip wires beside the trunk's west half (2.7 in 1.4)
release_1_5,mlse_tile,power points and glitch,,,,,,,51577c2 build with the power scripts of 79d8f42: macro 120.00 / 117.64 / 67.86 / 14.69 mW at full / feed / half / idle (estimates); tile 0 glitch 2.374 mW on 7.311 mW (rule of 1.4 allows 2.658)
release_1_5,mlse_tile,power by stage,,,,,,,51577c2 build: tile 0 5.8757 / 6.8126 / 6.8011 mW at placement / tree / final (1.4: 5.8748 / 6.8737 / 6.8198); estimates on the harness draw
eco_trial_1_5_1,mlse_top,ECO route,96.7,0,9.5,0,0,469.5,overrun clear on the routed 1.5 macro through 7 strip spares; M2-M4 (M2-M5 also tried); flow extraction (macro worst setup and hold); clear +349.9 ps SS; scan_en to overrun_q/SE hold +10.3 before / +10.0 after at FF; 56 router markers as in 1.5 (M8 straps)
record_1_5_1,mlse_top_eco,sign-off,106.0,0,6.3,0,0,469.5,SIGNOFF PASS (31 checks) with --record; frozen base layers and M5-M9; 0 cells added/removed/resized/moved; 16 nets rerouted; power 112.90 mW; hold +6.3 ps (1.5: +6.6)
release_1_5_1,mlse_top_eco,sign-off,106.0,0,6.3,0,0,469.5,65a09fc clean make signoff --release: SIGNOFF PASS mlse_tile (29) / mlse_top (31) / mlse_top_eco (32); every own check; 1.5.1 hand-off and routed array trial pass; ECO DEF and GDS equal to record_1_5_1
m8_check_1_5_1,mlse_top,final,,,,,56,469.5,f27eb84 build with the final stages of 1361dfd: the macro's and the ECO's final stages stop on 56 router markers (M8 gaps of 0.90 um); tile final 0 markers
record_1_5_1b,mlse_top_eco,sign-off,106.0,0,6.3,0,0,469.5,1361dfd clean make signoff --record: M8 straps 1.70 um with 1.00 um gaps; router markers 0 at tile / macro / ECO; SIGNOFF PASS all three levels; IR 0.84% VDD 0.67% VSS (1.5.1: 0.82 / 0.65); power 112.90 mW
release_1_5_1b,mlse_top_eco,sign-off,106.0,0,6.3,0,0,469.5,1de16c8 clean make signoff --release: SIGNOFF PASS mlse_tile (29) / mlse_top (31) / mlse_top_eco (32); router markers 0 at every level; IR 0.84% VDD 0.67% VSS; every own check; 1.5 and 1.5.1 hand-offs and routed array trials pass
