# Port slack through the Liberty view

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$design/views"}]
set work_dir [expr {[info exists ::env(READ_BACK_DIR)] ? $::env(READ_BACK_DIR) : "build/read_back"}]
set mode [expr {[info exists ::env(READ_BACK_MODE)] ? $::env(READ_BACK_MODE) : "func"}]
set role [expr {[info exists ::env(READ_BACK_ROLE)] ? $::env(READ_BACK_ROLE) : "top"}]
set view_lib [expr {[info exists ::env(READ_BACK_LIB)] ? $::env(READ_BACK_LIB) : "$view_dir/${design}_SS.lib"}]
set tolerance [expr {[info exists ::env(READ_BACK_TOLERANCE)] ? $::env(READ_BACK_TOLERANCE) : 5.0}]
set flat_file $work_dir/ports_flat_$mode.tcl
set flat_sdc $work_dir/ports_flat_$mode.sdc
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "read_back_ports: FAIL $text"
}

proc finish {} {
  global failures
  puts [expr {$failures ? "READ BACK PORTS FAIL ($failures items)" : "READ BACK PORTS PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

proc worst_path {side port} {
  set paths [find_timing_paths $side [get_ports $port] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path $side $port"
    return {}
  }
  return [lindex $paths 0]
}

# Check that the inputs exist
set inputs [list $view_dir/$design.v constraints/${design}_$mode.sdc]
lappend inputs {*}[expr {$role eq "flat" ? [list $view_dir/$design.spef] : [list $view_lib $flat_file $flat_sdc]}]
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
    finish
  }
}

if {$role eq "flat"} {
  # Read the block flat at SS with the flow's constraints and a propagated clock
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $view_dir/$design.v
  link_design $design
  read_spef $view_dir/$design.spef
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  write_sdc -no_timestamp $flat_sdc

  # Find the register that the port budgets count from, and its early and late clock arrival
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    fail "the constraints name [llength $chosen] reference registers for clk, not one"
    finish
  }
  set reference [string range [lindex $chosen 0] 4 end]
  set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
  set arrivals {}
  sta::worst_slack -min
  sta::worst_slack -max
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set key [lsearch -inline -glob [dict keys $found] {clk * rise}]
    if {$key eq ""} {
      fail "no $side clock arrival at $reference"
      finish
    }
    dict set arrivals $side [sta::time_sta_ui [dict get $found $key]]
  }
  puts [format "read_back_ports: budgets count from %s, clock at %.1f ps early and %.1f ps late" $reference \
    [dict get $arrivals min] [dict get $arrivals max]]

  # Time the stall input, sym_ready and the worst DAC output
  set dac_path [worst_path -to {dac_data[*]}]
  if {$dac_path eq ""} {
    finish
  }
  set dac_port [get_full_name [get_property $dac_path endpoint]]
  set slacks {}
  foreach {side port} [list -from dac_stall -to sym_ready -to $dac_port] {
    set path [worst_path $side $port]
    if {$path eq ""} {
      continue
    }
    dict set slacks $port [list $side [get_property $path slack]]
    puts [format "read_back_ports: flat %s %s, %s to %s, slack %.1f ps" $side $port \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set channel [open $flat_file w]
  puts $channel [list set flat_period [get_property [get_clocks clk] period]]
  puts $channel [list set flat_arrivals $arrivals]
  puts $channel [list set flat_slacks $slacks]
  close $channel
  finish
}

# Read the flat figures and the constraints as the flat session resolved them
source $flat_file
set channel [open $flat_sdc]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
if {abs($flat_period - $clock_period) > 0.001} {
  fail "the $mode constraints give clk a period of $flat_period ps and the flow $clock_period ps"
}

# Collect each port's budgets, by side, from the resolved constraints
set budgets {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_(input|output)_delay\s+([-\d.]+)\s.*-clock \[get_clocks \{clk\}\].*-(min|max).*\[get_ports \{([^\}]+)\}\]} \
      $line -> direction value side port] && [dict exists $flat_slacks $port]} {
    dict set budgets $port $side $value
  }
}

# Write a top that wires every pin of one copy of the block to a port of its own
set channel [open $view_dir/$design.v]
set ports {}
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range $name;"
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
set top_file $work_dir/ports_top.v
set channel [open $top_file w]
puts $channel "module ports_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the kit's slow cells and the block's slow view
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $view_lib
read_verilog $top_file
link_design ports_top
if {![llength [get_cells -quiet u_block]] || [get_property [get_cells u_block] ref_name] ne $design} {
  fail "the top does not link $design from $view_lib"
  finish
}

# Take the clock, uncertainty, drivers and loads from the block's constraints
# The view already holds the block's derates, so they are left out here, and the port delays follow below.
set kept {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load)\s} $line]} {
    lappend kept $line
  }
}
set top_sdc $work_dir/ports_top_$mode.sdc
set channel [open $top_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $top_sdc

# Put each budget outside the block, at the clock arrival of the register it counts from
# The view's arcs count from the clk pin, which the top reaches at once. The gearbox flops are balanced to the
# block's registers, so the outside launch and capture sit one insertion after the pin.
dict for {port entry} $flat_slacks {
  lassign $entry side flat_slack
  foreach limit {min max} {
    if {![dict exists $budgets $port $limit]} {
      fail "the $mode constraints give $port no -$limit delay on clk"
      continue
    }
    set budget [dict get $budgets $port $limit]
    set arrival [dict get $flat_arrivals $limit]
    if {$side eq "-from"} {
      set_input_delay [expr {$budget + $arrival}] -$limit -clock clk [get_ports $port]
    } else {
      set_output_delay [expr {$budget - $arrival}] -$limit -clock clk [get_ports $port]
    }
  }
}

# Compare each port's setup slack with the flat one
puts [format "read_back_ports: %s, budgets outside the block at %.1f ps early and %.1f ps late, tolerance %.1f ps" \
  [file tail $view_lib] [dict get $flat_arrivals min] [dict get $flat_arrivals max] $tolerance]
dict for {port entry} $flat_slacks {
  lassign $entry side flat_slack
  set path [worst_path $side $port]
  if {$path eq ""} {
    continue
  }
  set slack [get_property $path slack]
  set difference [expr {$slack - $flat_slack}]
  puts [format "read_back_ports: %s %s, top %.1f ps, flat %.1f ps, difference %+.1f ps" $side $port $slack \
    $flat_slack $difference]
  if {abs($difference) > $tolerance} {
    fail [format "%s differs from the flat slack by %+.1f ps" $port $difference]
  }
}
finish
