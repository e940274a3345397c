# Hand-off views read back as a macro

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$design/views"}]
set work_dir [expr {[info exists ::env(READ_BACK_DIR)] ? $::env(READ_BACK_DIR) : "build/read_back"}]
file mkdir $work_dir
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "read_back_macro: FAIL $text"
}

foreach file [list $view_dir/$design.lef $view_dir/${design}_SS.lib] {
  if {![file exists $file]} {
    fail "$file is missing"
    exit 1
  }
}

# Read the kit, the block's abstract and its slow view, as the level above would
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $view_dir/$design.lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $view_dir/${design}_SS.lib

# Collect the block's pins from its abstract, buses by their highest bit
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "the abstract has no macro $design"
  exit 1
}
set buses {}
set directions {}
set lef_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr lef_pins
  set base $name
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  if {![dict exists $buses $base] || $bit > [dict get $buses $base]} {
    dict set buses $base $bit
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
puts "read_back_macro: abstract of $design, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $lef_pins signal pins"

# Write a top that wires every pin of one copy to a port of its own
set top_file $work_dir/macro_top.v
set channel [open $top_file w]
puts $channel "module macro_top ("
puts $channel "  [join [dict keys $buses] ",\n  "]"
puts $channel ");"
dict for {base bit} $buses {
  set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design macro_top

# Place the copy in a die with room around it
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site $site_name -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location {20 20} -orientation R0
set inst [[ord::get_db_block] findInst u_block]
puts "read_back_macro: u_block placed at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um, [$inst getPlacementStatus]"

# Time the copy from its Liberty view
set lib_cell [get_lib_cells -quiet */$design]
if {![llength $lib_cell]} {
  fail "the Liberty view has no cell $design"
  exit 1
}
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![llength [get_lib_pins -quiet "*/$design/[$mterm getName]"]]} {
    lappend missing [$mterm getName]
  }
}
puts "read_back_macro: Liberty cell $design, [expr {$lef_pins - [llength $missing]}] of the abstract's $lef_pins signal pins found"
if {[llength $missing]} {
  fail "the Liberty cell lacks [llength $missing] pins of the abstract: [join [lrange $missing 0 9] {, }]"
}
# Propagate the clock, so that paths count from the clk pin as the view's arcs do
# With an ideal clock OpenSTA moves the block's registers back to the ideal edge, taking the view's min clock-tree
# path off every capture and its max off every launch, and the slack then differs from the arcs by those paths.
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
foreach {label side} {"inputs into the block" -from "block to the outputs" -to} {
  set ports [expr {$side eq "-from" ? [delete_from_list [all_inputs] [get_ports clk]] : [all_outputs]}]
  set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path from the $label"
    continue
  }
  set path [lindex $paths 0]
  puts [format "read_back_macro: worst path %s, %s to %s, slack %.1f ps with no delay outside the block, from the clk pin" $label \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts [expr {$failures ? "READ BACK MACRO FAIL ($failures items)" : "READ BACK MACRO PASS"}]
exit [expr {$failures ? 1 : 0}]
