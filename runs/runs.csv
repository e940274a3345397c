run,stage,taps,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth_t32,synthesis,32,,,,,,12625,first_synthesis.rst
synth_t24,synthesis,24,,,,,,11457,first_synthesis.rst
pdn_m8_in_m6_pairs,power grid,24,,,,,,,pdn_m8_stacks.rst
place_hard_regions,placement,32,-423.7,-138571.1,,0.247,,,placement.rst
place_released_regions,placement,24,7.4,0.0,-8.7,0.10,,12342,placement.rst
place_fir_band,placement,24,-0.5,-0.5,-6.8,0.10,,12363,placement.rst
place_scan_budget,placement,24,-3247.0,-53704.8,-9.3,,,12376,placement.rst
place_scan_budget_reread,placement,24,-56.6,,,,,12376,placement.rst
place_fir_band_ring,placement,24,-3.4,-34.8,-6.6,0.10,,12375,placement.rst
ci_first_end_to_end,global placement (stopped),24,,,,,,,placement.rst
ci_clean_clone,global placement,24,,,,,,,ci.rst
cts_builder_below_gates,clock tree,24,-1.8,-1.8,3.7,,,,cts.rst
cts_gates_last_level,clock tree,24,7.4,0.0,7.9,,,12876,cts.rst
grt_before_net_repair,global route (stopped),24,-30.7,-3613.2,3.8,0,,,route.rst
grt_scan_and_ties,global route,24,-6.3,-20.3,4.7,0,,13005,route.rst
route_fill_flavour,detailed route (lost at fill),24,,,,0,0,,route.rst
route_first,detailed route,24,-5.7,-5.7,1.5,0,0,13005,route.rst
eco_extract_in_session,eco (crashed),24,-5.7,-5.7,1.5,0,,,eco.rst
eco_first,eco,24,2.0,0.0,5.4,0,0,13005,eco.rst
final_first,finish,24,7.4,0.0,5.4,0,0,13005,route.rst
cts_measured_step,clock tree (stopped),24,3.1,0.0,5.2,,,,cts.rst
cts_sram_leaf_skipped_taps,clock tree (stopped),24,4.4,0.0,-13.3,,,12933,cts.rst
cts_second_pass,clock tree,24,3.4,0.0,6.7,,,12801,cts.rst
signoff_first,sign-off (both modes),24,7.4,0.0,-34.0,0,110,,signoff_first.rst
grt_second_pass,global route,24,-1.4,-2.7,9.8,0,,,route.rst
route_second_pass,detailed route,24,-2.3,-5.5,6.1,0,0,,route.rst
eco_second_pass,eco,24,5.8,0.0,6.1,0,0,,eco.rst
final_second_pass,finish,24,5.8,0.0,6.1,0,0,12962,route.rst
signoff_timing_second_pass,sign-off timing (both modes),24,5.8,0.0,-37.2,0,0,12962,route.rst
signoff_second,sign-off (both modes),24,5.8,0.0,-37.2,0,110,,signoff_second.rst
ci_clean_clone_freeze,global placement,24,,,,,,,ci.rst
place_third_pass,placement,24,-3.4,-34.8,-6.6,,,,signoff_third.rst
cts_third_pass,clock tree,24,3.4,0.0,6.7,,,,signoff_third.rst
grt_third_pass,global route,24,-7.6,-15.2,10.0,0,,,signoff_third.rst
eco_third_pass,eco,24,0.2,0.0,8.2,0,0,,signoff_third.rst
signoff_third,sign-off (both modes),24,0.2,0.0,8.2,0,0,12269,signoff_third.rst
pass4_arm_carry,eco (stopped in the shift round),24,1.7,0.0,-0.3,0,,,arm_carry.rst
ci_clean_clone_new_machine,global placement,24,,,,,,,ci.rst
place_release,placement,24,-3.4,-34.8,-6.6,,,,signoff_release.rst
cts_release,clock tree,24,3.4,0.0,6.7,,,,signoff_release.rst
grt_release,global route,24,-7.6,-15.2,10.0,0,,,signoff_release.rst
route_release,detailed route,24,,,,0,0,,signoff_release.rst
eco_release,eco,24,0.2,0.0,8.2,0,0,,signoff_release.rst
signoff_release,sign-off (both modes),24,0.2,0.0,8.2,0,0,12269,signoff_release.rst
place_two_reweights,placement (closure netlist),24,5.6,0.0,-12.7,,,12263,ci.rst
place_one_reweight,placement (closure netlist),24,10.0,0.0,-12.5,,,12264,ci.rst
ci_make_test_serial,make test (stopped),24,,,,,,,ci.rst
ci_clean_clone_closure,global placement,24,,,,,,,ci.rst
place_closure,placement,24,7.4,0.0,-11.8,,,12269,closure.rst
cts_closure,clock tree,24,7.9,0.0,7.5,,,,closure.rst
grt_closure,global route,24,0.9,0.0,10.5,0,,,closure.rst
route_closure,detailed route,24,,,,0,0,,closure.rst
eco_closure,eco,24,3.9,0.0,9.9,0,0,,closure.rst
signoff_closure,sign-off (both modes),24,3.9,0.0,9.9,0,0,12172,closure.rst
release_1_0,sign-off --release,24,3.9,0.0,9.9,0,0,12172,release_1_0.rst
paths_release_1g2,STA of the release database at 833 ps,24,-52.1,-7482.0,9.9,,,,grade_1g2.rst
place_1g2_released,placement at 833 ps (released RTL),24,,,,,,,grade_1g2.rst
place_1g2_gates,placement at 833 ps (trees from gates),24,19.9,0.0,-7.4,,,13919,grade_1g2.rst
place_1g2_fold,placement at 833 ps (gates and fold),24,17.0,0.0,-9.0,,,14168,grade_1g2.rst
place_base_fold,placement at 889 ps (gates and fold),24,23.7,0.0,-9.0,,,14164,grade_1g2.rst
grt_1g2_1_1,global route at 833 ps,24,-3.0,-3.0,10.1,0,,,grade_1g2.rst
pass_base_1_1,sign-off (both modes),24,8.2,0.0,8.6,0,0,13934,release_1_1.rst
release_1_1_base,sign-off --release,24,8.2,0.0,8.6,0,0,13934,release_1_1.rst
pass_1g2_1_1,sign-off (both modes),24,4.5,0.0,9.1,0,0,13965,release_1_1.rst
release_1_1_1g2,sign-off --release,24,4.5,0.0,9.1,0,0,13965,release_1_1.rst
place_base_fa,placement at 889 ps (FAx1 trees and fold),24,13.1,0.0,-12.6,,,12551,area_recovery.rst
place_1g2_a1,placement at 833 ps (FAx1 but three last levels from gates),24,-36.7,-5400.6,-11.8,,,12751,area_recovery.rst
place_1g2_a2,placement at 833 ps (a1 and area mapping; global placement diverged),24,,,,,,,area_recovery.rst
place_1g2_a3,placement at 833 ps (SLVT FAx1 and FIR group last level from gates),24,-12.6,-79.2,-13.0,,,12584,area_recovery.rst
place_1g2_a4,placement at 833 ps (a1 trees on SLVT cells and area mapping; global placement diverged),24,,,,,,,area_recovery.rst
place_1g2_a5,placement at 833 ps (a3 and product last level from column 12 from gates),24,-32.2,-632.4,-11.4,,,12652,area_recovery.rst
cts_base_1_2,clock tree (FAx1 trees and fold),24,2.1,0.0,8.3,,,,release_1_2.rst
grt_base_1_2,global route (FAx1 trees and fold),24,-22.6,-41.7,10.2,0,,,release_1_2.rst
eco_base_1_2_old,eco with zero margin (third pass stopped on RSZ-0074),24,-3.9,-5.3,7.6,0,0,,eco.rst
eco_base_1_2,eco (FAx1 trees and fold),24,10.2,0.0,7.6,0,0,,eco.rst
pass_base_1_2,sign-off (both modes),24,10.2,0.0,7.5,0,0,12430,release_1_2.rst
pass_1g2_1_2,sign-off (both modes),24,4.5,0.0,9.1,0,0,13965,release_1_2.rst
release_1_2_base,sign-off --release,24,10.2,0.0,7.5,0,0,12430,release_1_2.rst
release_1_2_1g2,sign-off --release,24,4.5,0.0,9.1,0,0,13965,release_1_2.rst
