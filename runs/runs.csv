run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
first_route,6cbf276,place,30.5,0.0,,0,,37700,9346,ideal clocks and placement estimates
first_route,6cbf276,cts,12.3,0.0,5.0,,,43392,9870,1758 port buffers and 3340 hold cells added
first_route,6cbf276,global_route,23.4,0.0,7.2,0,,44449,9931,M2 to M5 at 0.20 and M6 to M7 at 0.10
first_route,6cbf276,route,25.5,0.0,6.8,0,0,44449,9931,extracted parasitics with clk skew 39.7 ps including the SRAMs
first_route,6cbf276,signoff,37.0,0.0,6.3,0,0,44449,7635,SIGNOFF FAIL on structure and crossings and record (cell area alone)
recorded_signoff,93a6ec7,signoff,37.0,0.0,6.3,0,0,44449,7635,27 checks pass; mutants open (25 of 30); record failed on the stale pending row only, since removed; own checks 8 of 8
revb_eco,f4b134c,global_route,23.2,0.0,6.7,10,,44449,9931,incremental route of the 544 touched nets with 10 gcell edges over the adjusted capacity and real tracks free
revb_eco,f4b134c,route,25.1,0.0,5.2,0,0,44449,9931,272 pt_out pins and their port buffers moved (0.61% of placed cells) with extracted parasitics
revb_partial_signoff,f4b134c,signoff,35.8,0.0,5.6,,,44449,7635,partial run of eight checks: frozen failed on the pin order of sch_valid and it is now excepted
revb_signoff,f4b134c,signoff,35.8,0.0,5.6,0,0,44449,7635,SIGNOFF OPEN with 28 checks passed and mutants open (25 of 30) as in revision A
plan_review_fixes,412cd6f,place,29.6,0.0,,0,,,9421,frozen outline at 46.4% starting utilization after the review fixes
plan_review_fixes,412cd6f,cts,20.6,0.0,7.0,,,,9937,50 ps added to the uncertainty between clk and axi_clk
plan_review_fixes,412cd6f,global_route,40.5,0.0,6.5,0,,,9998,overflow cleared in the second extra iteration
plan_review_fixes,412cd6f,route,51.4,0.0,6.2,0,0,45301,9998,extracted parasitics in the flow's own timing
recorded_signoff,0de6f33,signoff,51.9,0.0,4.6,0,0,45301,7702,SIGNOFF PASS with 27 checks from a clean checkout (make signoff); mutants 26 of 30
revb_signoff,0de6f33,signoff,51.1,0.0,5.7,0,0,45301,7702,SIGNOFF PASS with 28 checks (frozen included) in the same run; 272 moved of 45301 (0.60%)
record_1_0,7b03163,signoff,51.9,0.0,4.6,0,0,45301,7702,SIGNOFF PASS at both levels (28 and 29 checks) with --record from a clean clone; runs/signoff.csv unchanged
release_1_0,7b03163,signoff,51.9,0.0,4.6,0,0,45301,7702,SIGNOFF PASS xbs_slice with --release (29 checks) from a clean clone in 5165 s; own checks 8 of 8
release_1_0_revb,7b03163,signoff,51.1,0.0,5.7,0,0,45301,7702,SIGNOFF PASS xbs_slice_revb with --release (30 checks); 272 moved of 45301 (0.60%)
spare_trial,3571ad2,eco,57.5,0.0,5.9,0,0,109457,,trial metal-only change on a scratch copy of routed revision A: one spare cluster wired into a toggle bit; frozen (base_layers) passed, 6 nets rerouted, no cell changed
pre_release_1_1,3571ad2,signoff,56.2,0.0,5.6,0,0,45799,7767,SIGNOFF PASS xbs_slice (29 checks) with spare cells from a clean clone in 4783 s; own checks 9 of 9
pre_release_1_1_revb,3571ad2,signoff,54.2,0.0,6.7,0,0,45799,7767,SIGNOFF PASS xbs_slice_revb (30 checks) in the same run; 272 moved of 45799 (0.59%)
record_1_1,b7ce9db,signoff,56.2,0.0,5.6,0,0,45799,7767,SIGNOFF PASS at both levels (28 and 29 checks) with --record from a clean clone in 6249 s beside the release run; runs/signoff.csv rewritten
release_1_1,b7ce9db,signoff,56.2,0.0,5.6,0,0,45799,7767,SIGNOFF PASS xbs_slice with --release (29 checks) from a clean clone in 6692 s; own checks 10 of 10
release_1_1_revb,b7ce9db,signoff,54.2,0.0,6.7,0,0,45799,7767,SIGNOFF PASS xbs_slice_revb with --release (30 checks); 272 moved of 45799 (0.59%)
flow_1_1_on_rtl_1_3,4f280ae,route,44.5,0.0,,0,0,,,release 1.1 flow on the RTL with change 1; 4523 hold repair cells (1973 on scan inputs) by the FF path through each on the flow's extraction
chains_along_trees,f51d897,route,46.3,0.0,,0,0,,,chains stitched again along the trees; 2905 hold repair cells (4 on scan inputs) of which 1038 padding from global routes; trial with the first pass-through stage on early leaves
no_padding_setup_margin_40,f51d897,route,49.4,0.0,7.2,0,0,,,hold repair without padding and with 40 ps setup margin; 1946 cells; worst setup path (link_phase to port_enable[14]) through 4 hold cells
release_1_3_layout,f51d897,route,52.6,0.0,7.1,0,0,,,hold repair keeps 65 ps of setup slack; 1934 cells; worst setup path without hold cell; layout of release 1.3
early_pass_through,f51d897,route,64.4,0.0,3.4,0,0,,,runs/early_leaves_trial.patch with the pass-through stage alone on 13 early leaves (26 to 29 ps at SS); 1772 cells; skew 52 ps at SS
early_ingress_and_pass_through,f51d897,route,70.7,0.0,7.1,0,0,,,runs/early_leaves_trial.patch on 53 leaves (16 to 38 ps at SS); 2328 cells (register to register 525); skew 71 ps at SS
chain_bands_west_to_east,84bff43,route,51.7,0.0,7.5,0,0,,,chain walk in 4 ps bands of arrival from west to east; scan hops 33.4 mm against 34.7; sign-off power 113.30 mW
chain_bands_power_recovery,84bff43,route,55.8,0.0,7.2,0,0,,,the same with repair_timing -recover_power above 45 ps of setup slack; sign-off power 113.26 mW
record_1_3,21b667f,signoff,55.3,0.0,5.1,0,0,43215,7679,SIGNOFF PASS at both levels (28 and 29 checks) with --record on the working copy in 3845 s; power 113.46 and 113.78 mW; runs/signoff.csv rewritten
grade_first_timing_1_3,c3e7a1b,route,-29.2,-386.9,5.2,0,0,43215,7679,release 1.3 layouts timed by group at 800 ps in the router's timer; 48 failing ends in A and 46 in B; runs/grade_first_timing.rst
grade_800_first,aaa31d1,cts,22.0,0.0,4.6,,,,,flow at 800 ps with the entry decode RTL; skew 66.1 ps at SS from a BUFx2 above two SRAM clock buffers
grade_800_first,aaa31d1,global_route,19.3,0.0,5.2,1,,,,1 track of overflow as in release 1.3
grade_800_tree_fix,bb1aff5,cts,23.9,0.0,4.6,,,,,weak tree buffer above an SRAM clock buffer made BUFx12f; skew 42.8 ps at SS after the tree
grade_800_tree_fix,bb1aff5,route,17.5,0.0,7.2,0,0,43747,,sign-off at 800 ps setup +22.3 ps hold +5.8 ps (B +5.3); electrical failed on 5 slew pins up to 0.3334 ns
grade_800_slew_margin,7b922be,route,17.8,0.0,7.2,0,0,43739,,slew repaired 10% under the limits on global routes; sign-off electrical passes
record_1_4,7b922be,signoff,22.6,0.0,5.8,0,0,43739,7663,four levels with --record in parts; 1.125 GHz setup +108.8 ps; power 113.27 and 113.59 mW at 1.125 GHz and 126.09 and 126.45 mW at 1.25 GHz; hold B +5.2 ps
grade_1250_on_1_3,5c6c6fe,signoff,-30.9,-262.9,5.1,,,,,timing group alone of xbs_slice_g125 on the release 1.3 layout in 3838 s; 49 of 25098 endpoints miss at SS; xbs_slice_revb_g125 -30.7 ps and +5.1 ps
release_1_4,17e274a,signoff,22.6,0.0,5.8,0,0,43739,7663,clean clone with --release: SIGNOFF PASS at the four levels (29/30/29/30 checks); revision B at 1.25 GHz run alone after the kernel killed it for memory with four levels side by side; own checks 11 of 11 with the model comparison run again after it
compact_study_columns_332,074fad0,global_route,27.7,0.0,5.2,0,,,7735,derivative floorplan study: three SRAM columns (3 3 2); gcells at 80/90/100% 2099/302/97; chosen
compact_study_corners,074fad0,global_route,31.0,0.0,5.1,0,,,7685,derivative floorplan study: two columns of three and banks at the west corners; gcells at 80/90/100% 2292/370/49
compact_first_route,b46a1ca,route,31.2,0.0,7.0,0,0,,,derivative columns_332 routed; router timer; 65 hold cells at route; sign-off electrical failed on 18 slew pins up to 463.6 ps (scan_en and test_mode nets); verdict lost with the machine
compact_slew_trial,1b3fdaa,route,74.3,0.0,7.1,0,0,,,derivative trial with scan_en and test_mode released during slew repair; no slew or capacitance violation; router timer
record_1_5_c,50f8ce3,signoff,72.0,0.0,5.1,0,0,43828,7695,xbs_slice_c with --record: SIGNOFF PASS 28 checks; power 113.33 mW; IR 1.77%; 2119 hold cells; skew 62.8/37.0 ps; model comparison 6 of 6 after margins measured
release_1_5,adc2e11,signoff,22.6,0.0,5.1,0,0,43828,7695,clean clone with --release: SIGNOFF PASS at five levels (29/30/29/29/30 checks); xbs_slice_c setup +72.0 ps at 888.9 ps and hold +5.1 ps; base as release 1.4; own checks 11 of 11 and 8 of 8; 12886 s
record_1_6,1bda304,signoff,116.3,0.0,5.2,0,0,43433,7655,xbs_slice and xbs_slice_revb with --record on the repaired RTL: SIGNOFF PASS 28 and 29 checks; power 113.31 and 113.63 mW; IR 1.32%; base DEFs those of the release run
record_1_6_c_margin7,1bda304,signoff,44.6,0.0,4.4,0,0,43725,7691,xbs_slice_c with --record: SIGNOFF PASS 28 checks but hold +4.4 ps at FF under the +5.0 ps target (SRAM write data input); route hold margin 7 ps; power 113.19 mW
compact_hold_margin_8,c6659b7,route,44.6,0.0,6.5,0,0,43732,,xbs_slice_c with 8 ps hold margin on the extracted routes: 27 hold cells at route; sign-off --only slack electrical hold +6.5 ps at FF and setup +44.6 ps
release_1_6,0801077,signoff,30.1,0.0,5.2,0,0,43433,7655,clone of 63f2f64 brought to 0801077 with --release: SIGNOFF PASS at five levels (28/29/28/29/30 checks; lock N/A at the first three and passed alone); xbs_slice_c setup +44.6 ps and hold +6.5 ps; own checks 11 of 11 and 8 of 8; derivative hold cell table stopped on its guard and was made after f0e335d; 10100 s
