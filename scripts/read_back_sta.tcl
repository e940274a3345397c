# Hand-off netlist, parasitics and constraints read back at SS

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$design/views"}]
set mode [expr {[info exists ::env(READ_BACK_MODE)] ? $::env(READ_BACK_MODE) : "func"}]
set files [list $view_dir/$design.v $view_dir/$design.spef $view_dir/${design}_$mode.sdc]

# Check that the views exist
foreach file $files {
  if {![file exists $file]} {
    puts "read_back_sta: FAIL $file is missing"
    puts "READ BACK STA FAIL"
    exit 1
  }
}

# Read the slow corner's cells and macros, then the block's netlist, parasitics and constraints
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/$design.spef
read_sdc $view_dir/${design}_$mode.sdc

# Report the worst setup and hold slack and the worst setup path
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "read_back_sta: %s at SS, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "READ BACK STA DONE"
