run,rtl,lanes,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial_placement_1,cdd0550,6,placement,314732,-0.70,-15.96,-0.70,none at estimate,not routed,6175286,trial_placement.rst
trial_placement_2,cdd0550,6,placement,314056,-0.21,-0.27,-0.71,none at estimate,not routed,6172915,trial_placement.rst
trial_placement_3,cdd0550,6,placement,314640,-0.15,-0.18,-0.70,none at estimate,not routed,6178759,trial_placement.rst
band_placement_1,86c383a,3,placement,not recorded,-4.47,-94.87,-0.70,none at estimate,not routed,3761887,band_placement.rst
band_placement_2,86c383a,3,global route,not recorded,-3.39,-74.24,not recorded,454 tracks on 440 edges,not routed,3863915,band_placement.rst
band_placement_4,86c383a,3,global route,not recorded,-1.12,-45.02,not recorded,1318 tracks on 1039 edges,not routed,3764652,band_placement.rst
band_placement_6,86c383a,3,global route,not recorded,-0.90,-7.20,not recorded,376 tracks on 364 edges,not routed,3910392,band_placement.rst
band_placement_7,86c383a,3,global route,not recorded,-0.35,-0.88,0.07,289 tracks on 280 edges,not routed,3791513,band_placement.rst
first_route,86c383a,3,final,not recorded,0.417,0.00,0.076,0,0,not recorded,first_route.rst
route_ec8ebff_1,ec8ebff,3,final,not recorded,-0.066,-0.066,0.056,0,0,3673653,route_ec8ebff.rst
route_ec8ebff_2,ec8ebff,3,final,not recorded,0.071,0.00,0.056,0,0,not recorded,route_ec8ebff.rst
route_ec8ebff_3,ec8ebff,3,final,145974,0.036,0.00,0.048,0,0,3671978,route_ec8ebff.rst
signoff_timing_1,ec8ebff,3,sign-off timing,145974,-0.393,-3.801,-0.850,0,0,3671978,signoff_timing.rst
signoff_timing_2,ec8ebff,3,sign-off timing,not recorded,-0.036,-0.100,-0.138,0,0,not recorded,signoff_timing.rst
signoff_timing_3,ec8ebff,3,sign-off timing,148559,-0.079,-0.180,-0.055,0,0,3705401,signoff_timing.rst
route_final,ec8ebff,3,final,148559,0.269,0.00,0.067,0,0,3705401,signoff_timing.rst
signoff_full,ec8ebff,3,sign-off,148617,-0.036,-0.100,-0.138 (shift),0,0,5899899,signoff_full.rst
signoff_full2,ec8ebff,3,sign-off,148550,-0.079,-0.180,-0.055 (shift),0,0,5899899,signoff_full2.rst
correlation_364e653,ec8ebff,3,final (corner extraction),148559,-0.079,-0.182,-0.056 (shift),0,0,5899899,timing_correlation.rst
eco_364e653,ec8ebff,3,ECO one round,148743,0.053,0.00,0.080,0,0,5899899,timing_correlation.rst
eco_3fa766a,3fa766a,3,ECO two rounds,149629,0.054,0.00,0.079,0,0,5899899,cell_growth.rst
clock_skew_band_taps,ec8ebff,3,final (corner extraction),145928,-0.012,-0.012,0.050 (shift),0,0,5899899,clock_skew.rst
release_1_0,3fa766a,3,sign-off (release),146638,0.054,0.00,0.088,0,0,5899899,release_1_0.rst
extra_rules_release,3fa766a,3,kit's extra DRC rules on the release GDS,146638,,,,,0,5899899,extra_rules.rst
power_v1_0_windows,3fa766a,3,sign-off power of the 1.0 layout in the sustained and table-load windows,146638,,,,,,5899899,power_baseline.rst
eco_power,3fa766a,3,ECO two rounds with power recovery,145378,0.054,0.00,0.081,0,0,5899899,eco_power.rst
reserved_envelope,a0c6665,3,ECO two rounds with the reserved blockage at the 0.68 um envelope,146770,-0.012,-0.019,0.061,0,0,5899899,reserved_envelope.rst
gated_first,71a5de2,3,ECO two rounds (skew 0.397/0.239 ns),144852,0.053,0.00,0.085,0,0,5877246,clock_gating.rst
gated_band_copies,f918ffd,3,ECO two rounds with gate copies per band (skew 0.301/0.147 ns),143114,0.051,0.00,0.075,0,0,5877246,clock_gating.rst
gated_tight_tree,f918ffd,3,ECO two rounds with gate copies and a 0.10 ns tree (skew 0.319/0.149 ns),143070,0.047,0.00,0.078,0,0,5877246,clock_gating.rst
gated_envelope,f918ffd,3,ECO two rounds with gate copies and the 0.68 um envelope (skew 0.397/0.182 ns),144104,0.052,0.00,0.076,0,0,5877246,reserved_envelope.rst
gated_straddlers_free,1977510,3,final (skew 0.446/0.296 ns),144583,,,,0,0,5877246,clock_gating.rst
gated_straddlers_free_copies,1977510,3,final with gate copies (skew 0.362/0.244 ns),143088,,,,0,0,5877246,clock_gating.rst
gated_gate_buffers,1977510,3,ECO two rounds with gate-input buffers (skew 0.626/0.318 ns),143692,0.056,0.00,0.087,0,0,5877246,clock_gating.rst
release_1_1,c0a187c,3,sign-off (release 1.1),144830,0.055,0.00,0.081,0,0,5899899,release_1_1.rst
tree_drive4,40e5ae2,3,final with a tree of drive-4 cells and more (skew 0.378/0.224 ns),144830,,,,0,0,5899899,clock_gating.rst
clock_balance,40e5ae2,3,ECO two rounds with the clock balance (skew 0.250/0.114 ns),144830,0.064,0.00,0.081,0,0,5899899,clock_gating.rst
gated_envelope_2,40e5ae2,3,ECO two rounds with the 0.68 um envelope (skew 0.357/0.199 ns; 765 trunk shapes below Metal4),144830,-0.802,-3.165,0.009,0,0,5899899,reserved_envelope.rst
gated_envelope_3,40e5ae2,3,ECO two rounds with the 0.68 um envelope and clock balance and trunk layers held in routing (skew 0.254/0.176 ns; 413 trunk shapes below Metal4),144830,-0.810,-3.234,0.081,0,0,5899899,reserved_envelope.rst
release_1_1_1,b0871ca,3,sign-off (release 1.1.1),144830,0.065,0.00,0.081,0,0,5899899,release_1_1_1.rst
gated_envelope_4,40e5ae2,3,ECO two rounds with the 0.68 um envelope and clock balance and trunks held and first in routing (skew 0.744/0.489 ns; 608 trunk shapes below Metal4),144830,-0.725,-16.297,0.055,0,19,5899899,reserved_envelope.rst
spare_cells_2,a811e9f,3,ECO two rounds with 28 spare clusters and the APB region (skew 0.291 ns at slow by the ECO estimate; 16 antenna violations),145651 + 1512 spare,-0.232,-1.761,0.076,0,24,5899899,spare_cells.rst
spare_cells_3,ccef75b,3,ECO two rounds at eight threads; same figures as spare_cells_2 (skew 0.293/0.206 ns),145651 + 1512 spare,-0.232,-1.761,0.076,0,24,5899899,spare_cells.rst
spare_cells_floor,ccef75b,3,first ECO round only with the power recovery floor at 0.25 ns (not kept); worst -2.710 is one unrepaired slew that the second round mends (-2.671 in the same state of spare_cells_3); weighted[19] at -0.21,,-2.710,-3.159,0.237,,,5899899,spare_cells.rst
metal_trial_dev,41ef75e,3,metal change revision_step on the first spare layout (not a 1.2 base); --only runs pass; frozen: 0 cells added/removed/resized/moved and 11 nets rerouted; skew 0.626 ns slow from the base,,0.036,0.000,0.082,0,0,5899899,metal_change.rst
spare_cells_4,ebf35c8,3,ECO two rounds with the lanes' gates taken by their loads (skew 0.331/0.153 ns; the clock report fails at slow),,0.053,0.000,0.077,0,0,5899899,spare_cells.rst
spare_cells_5,ce62e51,3,ECO two rounds with the clock balance at both corners (skew 0.259/0.148 ns),142228 + 1512 spare,0.052,0.000,0.077,0,0,5899899,spare_cells.rst
release_1_2_first,ce62e51,3,first clean-clone release run; SIGNOFF FAIL on electrical only (four address pins of SRAM 7 over the slew limit),142228 + 1512 spare,0.051,0.000,0.077,0,0,5899899,release_1_2.rst
release_1_2,d34c794,3,release run from a clean clone; SIGNOFF PASS with 28 checks (skew 0.257/0.149 ns; 41.99 mW),142234 + 1512 spare,0.053,0.000,0.077,0,0,5899899,release_1_2.rst
metal_trial_1_2,d34c794 + revision_step,3,metal change revision_step on release 1.2; SIGNOFF PASS with 29 checks; frozen: 0 cells added/removed/resized/moved and 2 nets rerouted,142234 + 1512 spare,0.053,0.000,0.077,0,0,5899899,metal_trial_1_2.rst
clock_root_trial,d34c794 + fixed root trunk (not committed),3,ECO two rounds with two fixed sg13g2_buf_16 at the clock root (skew 0.216/0.136 ns; mean arrival 2.206/0.944 ns at slow/fast),142060 + 1512 spare,0.148,0.000,0.083,0,0,5899899,trace_clock_root.rst
metal_superlayer_mask_1,d34c794 + superlayer_mask (first gate patch),3,metal change; setup -0.12 to -1.37 ns on the new nets and -5.2 ns after the stage's repair,142234 + 1512 spare,-5.180,n/a,n/a,0,not judged,5899899,metal_superlayer_mask.rst
metal_superlayer_mask_5,d34c794 + superlayer_mask (copy without reset),3,make metal; clock report FAIL fast skew 0.151 ns (a rerouted neighbour beside a clock net),142234 + 1512 spare,0.045,0.000,0.018,0,0,5899899,metal_superlayer_mask.rst
release_1_2_1,c8e8325,3,metal-signoff from a clean clone; SIGNOFF PASS with 29 checks; frozen: 0 cells added/removed/resized/moved and 1082 nets rerouted (skew 0.258/0.149 ns; 42.29 mW),142234 + 1512 spare (96 in use),0.019,0.000,0.077,0,0,5899899,release_1_2_1.rst
metal_held_neighbours_trial,d34c794 + superlayer_mask (stage holding neighbour wires; not committed),3,make metal; 511 untouched nets rerouted against 768; setup -0.016 ns from a new net's coupling (skew 0.271/0.149 ns),142234 + 1512 spare,-0.016,-0.016,0.077,0,0,5899899,trial_held_neighbours.rst
metal_spacing_rule_trial,d34c794 + superlayer_mask (new nets under the clock tree's spacing rule; not committed),3,make metal; 6031 untouched nets rerouted against 768 (skew 0.259/0.150 ns),142234 + 1512 spare,0.009,0.000,0.045,0,0,5899899,trial_held_neighbours.rst
extra_rules_release_1_2_1,c8e8325,3,kit's extra DRC rules on the 1.2.1 GDS (make metal-extra-rules; 9 decks; 106 min),142234 + 1512 spare (96 in use),,,,,0,5899899,release_1_2_1.rst
metal_stage_repair_aggressor,d34c794 + superlayer_mask (stage repair of coupling victims; rule on the coupling net; not committed),3,make metal; 3 coupling nets routed again with two free tracks; 1832 nets with other wires (1612 untouched) (skew 0.259/0.148 ns),142234 + 1512 spare,0.027,0.000,0.077,0,0,5899899,metal_stage_repair.rst
metal_stage_repair_one_track,d34c794 + superlayer_mask (stage repair with one free track; not committed),3,metal change stopped: victim sum_vv[35] -0.019 ns after three repair rounds; 3286 nets with other wires,142234 + 1512 spare,-0.019,n/a,n/a,0,not judged,5899899,metal_stage_repair.rst
metal_stage_repair,d34c794 + superlayer_mask (stage repair of coupling victims),3,make metal; 3 shorter victim or coupling nets routed again with two free tracks; 1531 nets with other wires (1310 untouched); gate PASS; rule report PASS (skew 0.259/0.149 ns),142234 + 1512 spare (96 in use),0.027,0.000,0.077,0,0,5899899,metal_stage_repair.rst
trial_root_eco_1_3,6085e5d + 17d3b8b flow,3,ECO two rounds with a scripted clock root and ECO margin 0.15 ns (skew 0.299/0.236 ns; mean arrival 2.426 ns; rule report fails clock_layers),not recorded,0.049,0.000,0.082,0,0,5899899,trial_margin_1_3.rst
trial_reset_trees_1_3,6085e5d + 17d3b8b flow + reset trees (not committed),3,ECO two rounds with reset trees before placement's repair (skew 0.299/0.167 ns; mean arrival 2.185 ns),not recorded,-1.792,-55.139,0.082,0,0,5899899,trial_margin_1_3.rst
clock_root_1_3_a,e789f47 + keep-outs + clock root with dont-touch trunk (not committed),3,ECO two rounds (skew 0.258/0.167 ns; mean arrival 2.153 ns; route closed with 0 violations),not recorded,0.049,0.000,0.089,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_b,e789f47 + run A + ECO margins (not committed),3,ECO two rounds from run A's route (skew 0.265/0.167 ns; mean 2.153 ns; shift setup +1.562 ns),not recorded,0.151,0.000,0.089,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_c,e789f47 + run B + first early-register pass (not committed),3,ECO two rounds from run A's route (skew 0.260/0.163 ns; mean 2.191 ns),not recorded,0.146,0.000,0.088,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_d,e789f47 + run B + sinks across the middle row moved (not committed),3,tree step to ECO (skew 0.258/0.174 ns; mean 2.237 ns; shift setup +1.684 ns),not recorded,0.163,0.000,0.084,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_e,e789f47 + run D + sinks on the other band's tree moved (not committed),3,tree step to ECO (skew 0.231/0.154 ns; mean 2.196 ns; rule report PASS),not recorded,0.153,0.000,0.087,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_f,e789f47 + run E + early-register pass (the flow of this record's commit),3,ECO two rounds from run E's route (skew 0.210/0.147 ns; mean 2.197 ns; shift setup +1.573 ns; clock report PASS),not recorded,0.144,0.000,0.085,0,0,5899899,clock_root_1_3.rst
clock_root_1_3_g,8fb713f (run F with the port nets held from global routing on),3,flow to ECO (skew 0.251/0.120 ns; mean 2.184 ns; shift setup +1.559 ns; clock report PASS; rst_core_n drives its port buffer alone),not recorded,0.161,0.000,0.083,0,0,5899899,clock_root_1_3.rst
table_path_a,9ccb92d with the flow of 2bc08bb,3,flow to ECO (skew 0.228/0.157 ns; mean 2.182 ns; shift setup +1.570 ns; clock report FAIL at fast skew; constant shadow's gated subtree latest),not recorded,0.142,0.000,0.081,0,0,5899899,table_path_reset.rst
table_path_b,2aa1e8d + constant shadow held in the APB side's gap (not committed),3,global route (stopped: 154 tracks over on 150 gcell edges; 161% near (936; 1152) um),not recorded,not routed,not routed,not routed,154 tracks,not routed,5899899,table_path_reset.rst
table_path_c,7b5bfdf (constant shadow on the free clock),3,flow to ECO (skew 0.270/0.134 ns; mean 1.922 ns; shift setup +1.554 ns; clock report PASS; spare reset reach over at two clusters),not recorded,0.193,0.000,0.080,0,0,5899899,table_path_reset.rst
answer_hold_a,2323134 with the flow of 92afe23,3,flow to ECO (skew 0.260/0.127 ns; mean 2.184 ns; shift setup +1.927 ns; clock report FAIL at mean arrival; a routed tree repair round kept),not recorded,0.150,0.000,0.089,0,0,5899899,answer_hold.rst
answer_hold_b,b3904c7 (routed tree repair held against the worst slack),3,flow to ECO (skew 0.253/0.134 ns; mean 2.105 ns; shift setup +1.565 ns; clock report OPEN at mean arrival),not recorded,0.153,0.000,0.082,0,0,5899899,answer_hold.rst
answer_hold_c,b3904c7 + root without repeater (not committed),3,flow to ECO (skew 0.272/0.145 ns; mean 2.163 ns; shift setup +1.555 ns; two routed tree repair rounds kept),not recorded,0.151,0.000,0.084,0,0,5899899,answer_hold.rst
answer_hold_d,run C without the routed tree repair (not committed),3,flow to ECO (skew 0.259/0.151 ns; mean 2.033 ns; shift setup +1.556 ns; clock report FAIL at fast skew and mean arrival),not recorded,0.013,0.000,0.080,0,0,5899899,answer_hold.rst
answer_hold_e,run C's tree without the routed tree repair + wide rule on upper clock nets (not committed; four threads),3,final database (routed mean arrival 2.053 ns against 2.010 ns without the rule),not recorded,not timed,not timed,not timed,19 tracks in global routing (run B: 20),not checked,5899899,answer_hold.rst
answer_hold_f,b3904c7 + band roots taken out below the taps (not committed),3,flow to ECO (skew 0.259/0.167 ns; mean 2.135 ns; shift setup +1.571 ns; clock report FAIL at fast skew; two routed tree repair rounds kept),not recorded,0.186,0.000,0.083,0,0,5899899,answer_hold.rst
answer_hold_g,run F without the root repeater (not committed; four threads),3,final database (routed mean arrival 2.007 ns; 1.772 to 2.178 ns before the ECO),not recorded,not timed,not timed,not timed,not checked,not checked,5899899,answer_hold.rst
clock_depth_g,5e94029 + unpacker and formatter held in their end zones + cluster size 12 (not committed),3,detailed route stopped (6th iteration 5333 violations; 1.803 ns on placement estimates; inverter tree),not recorded,not timed,not timed,not timed,91 tracks in global routing,not finished,5899899,clock_depth_1_3.rst
clock_depth_h,5e94029 + unpacker and formatter held in their end zones (not committed),3,flow to ECO (skew 0.312/0.187 ns; mean 2.031 ns; clock report FAIL at both skews and mean arrival; spare reset reach met),not recorded,0.150,0.000,0.080,6 tracks in global routing,0,5899899,clock_depth_1_3.rst
clock_depth_i,run H + tree of buffers alone (not committed),3,detailed route stopped after 80 minutes (1.837 ns on placement estimates),not recorded,not timed,not timed,not timed,82 tracks in global routing,not finished,5899899,clock_depth_1_3.rst
clock_depth_j,5e94029 + cluster size 12 + tree of buffers alone (not committed),3,flow to ECO (skew 0.308/0.158 ns; mean 2.021 ns; clock report FAIL at both skews and mean arrival; two routed tree repair rounds kept),not recorded,0.143,0.000,0.077,18 tracks in global routing,0,5899899,clock_depth_1_3.rst
clock_depth_k,run J + only the unpacker held in its end zone (not committed; six threads),3,clock trees (13 levels; 1.951 ns on placement estimates),not recorded,not timed,not timed,not timed,not routed,not routed,5899899,clock_depth_1_3.rst
clock_depth_l,run J without the routed tree repair (not committed; seven threads),3,flow to ECO (skew 0.277/0.161 ns; mean 1.992 ns; clock report FAIL at fast skew),not recorded,0.104,0.000,0.079,18 tracks in global routing,0,5899899,clock_depth_1_3.rst
clock_depth_n,run L with the unpacker and formatter held in their end zones (not committed; three threads),3,clock trees (13 levels; 1.915 ns on placement estimates),not recorded,not timed,not timed,not timed,not routed,not routed,5899899,clock_depth_1_3.rst
