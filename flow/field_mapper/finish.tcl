# Field mapper final database

source flow/lib/open.tcl
source flow/lib/clock_balance.tcl
read_db $out_dir/6_3_eco_shift.odb
read_timing_setup
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]

# Check the placement and the supplies once more
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $out_dir/7_final.odb
write_def $out_dir/7_final.def

# Time the routed design on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_final.spef
# The constraints are read again on these parasitics, since the port budgets take their reference register from
# the tree's mean arrival, and the parasitics once more after the constraints' loads.
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_final.spef
}
read_sdc constraints/${design}_func.sdc
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_final.spef
}
report_clock_figures $out_dir/reports/final_clock.txt

# Report the paths from the stall input and from the tap registers on their own
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner SS -group_path_count 1]
  if {![llength $paths]} {
    error "no path [join $args]"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set tap_registers [get_cells -of_objects [get_pins -quiet u_taps.g_tap*/CLK]]
set report [open $out_dir/reports/final.txt w]
puts $report [exec cat $out_dir/reports/final_clock.txt]
puts $report [format "%-36s %s" "worst slack from dac_stall (ps)" [worst_path_slack -from [get_ports dac_stall]]]
puts $report [format "%-36s %s" "worst slack from tap registers (ps)" [worst_path_slack -from $tap_registers]]
close $report
puts [exec cat $out_dir/reports/final.txt]
report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 > $out_dir/reports/final_setup_path.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $out_dir/reports/final_hold_path.txt
report_design_area
