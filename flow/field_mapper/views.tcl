# Field mapper hand-off views

# Choose the view
# VIEW_CORNER asks for the Liberty of one corner and VIEW_MODE for the constraints of one mode. Without either, the
# session writes the abstract, the netlist, the parasitics and the pin order.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

# Open a session with the view's corner alone
# With several corners loaded, the fast view would take the slow corner's delays, so this session reads the views
# of its one corner instead of the flow's pair.
if {$view_corner ne ""} {
  source flow/lib/platform.tcl
  source flow/$::env(DESIGN)/setup.tcl
  set out_dir $::env(BUILD_DIR)
  set_thread_count $num_threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $view_corner
  foreach lib [concat [corner_libs $view_corner] $macro_libs] {
    read_liberty -corner $view_corner $lib
  }
} else {
  source flow/lib/open.tcl
}
read_db $out_dir/7_final.odb
set block [ord::get_db_block]
set view_dir $out_dir/views
file mkdir $view_dir

# Liberty at one corner
# The constraints leave out the driving cell, which would otherwise be counted into every arc.
if {$view_corner ne ""} {
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc constraints/${design}_func.sdc
  read_spef $view_dir/$design.spef
  write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
  puts "Views: Liberty at $view_corner written"
  exit
}

# Constraints of one mode, with the tree's latencies resolved
if {$view_mode ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$view_mode.sdc
  read_spef $view_dir/$design.spef
  write_sdc -no_timestamp -digits 3 $view_dir/${design}_$view_mode.sdc
  puts "Views: constraints of $view_mode written"
  exit
}

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
    dict set physical_cells [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $view_dir/$design.v

# Parasitics with the platform's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $view_dir/$design.spef
write_spef $view_dir/$design.spef
if {![file exists $view_dir/$design.spef]} {
  error "extraction wrote no parasitics"
}

# Pin order, as the floorplan placed the pins
file copy -force flow/$design/pin_order.cfg $view_dir/${design}_pin_order.cfg
puts "Views: abstract, netlist, parasitics and pin order written"
