# Field mapper setup

set design field_mapper

# RTL in the order that the grade's design description lists it
# The grades differ only in the package of build choices that their descriptions name.
set design_json [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "design_$::env(GRADE).json" : "design.json"}]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set channel [open $design_json]
  set description [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
    error "$design_json lists no RTL files"
  }
  set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
}

# Units by instance path, for reports and the floorplan
set units {
  u_clk_reset u_ring_reset u_ring_node u_config u_input u_taps u_fir
  g_lane*.u_cordic g_lane*.u_arccos u_unwrap g_lane*.u_drive
}

# Units that synthesis maps for area, each free of a path class that fails at the grade's period
# AREA_UNITS in the environment overrides the list, for trials.
set area_units {}
if {[info exists ::env(AREA_UNITS)]} {
  set area_units $::env(AREA_UNITS)
}

# Instances that synthesis keeps whole until the end
set kept_units [concat $units {u_fir.g_lane*.u_lane}]

# SRAM macros
set macro_names {fakeram7_256x32 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Clock target of the grade, in ps
source constraints/field_mapper_limits.tcl
set clock_period [grade_period clk func]
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Outline fixed at RTL freeze
# The die is 3:2 with the long side north, sized at freeze for 53% starting utilization. Its height is 472 rows
# and its width 3,540 sites, so both sides stay on the placement grid.
set die_width 191.16
set die_height 127.44
set core_margin 2.16

# Share of the core height that the FIR array takes in the south
set fir_band_fraction 0.55
