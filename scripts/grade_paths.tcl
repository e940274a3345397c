# Failing paths of a grade by class

# Read a routed netlist and its parasitics at SS with a grade's functional constraints, in sta, or a placed
# database with placement estimates, in openroad. GRADE picks the grade, as in the flow; PATHS_NETLIST and
# PATHS_SPEF name the netlist and the SS parasitics, or PATHS_DB the database.
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set report_file [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "build/grade_paths_$grade_name.txt"}]
set inputs [expr {[info exists ::env(PATHS_DB)] ? [list $::env(PATHS_DB)] : [list $::env(PATHS_NETLIST) $::env(PATHS_SPEF)]}]
foreach file $inputs {
  if {![file exists $file]} {
    puts "grade_paths: FAIL $file is missing"
    exit 1
  }
}

# Load the slow corner
if {[info exists ::env(PATHS_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(PATHS_DB)
  read_sdc constraints/${design}_func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(PATHS_NETLIST)
  link_design $design
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc
}
puts [format "grade_paths: %s at %.0f ps, worst setup slack %.1f ps" $grade_name $clock_period [sta::worst_slack -max]]

# Classes by start and end, the first that matches wins
set classes {
  history     {u_input.history*}           {u_fir.*}                  "symbol history to the FIR lanes"
  pairs       {u_fir.u_pairs.*}            {u_fir.*}                  "tap pair sums to the FIR lanes"
  taps        {u_taps.*}                   {*}                        "tap registers onward"
  fir_p2      {u_fir.g_lane*}              {u_fir.g_lane*.out_*}      "FIR final tree and rounding, P2"
  cordic_in   {u_fir.*}                    {g_lane*.u_cordic.g_stage(0).*} "FIR output into the CORDIC first stage"
  cordic      {g_lane*.u_cordic.*}         {g_lane*.u_cordic.*}       "CORDIC rotations"
  stall       {dac_stall}                  {*}                        "dac_stall into the held segment and the SRAM address"
  turns       {u_unwrap.*}                 {u_unwrap.*}               "turn count loop"
  arccos      {g_lane*.u_arccos.*}         {g_lane*.u_arccos.*}       "arccos interpolation"
  drive_gain  {u_config.*}                 {g_lane*.u_drive.*}        "static gains and biases into the arm products"
  drive_phase {u_unwrap.*}                 {g_lane*.u_drive.*}        "unwrapped phase into the arm products"
  drive_theta {g_lane*.u_arccos.*}         {g_lane*.u_drive.*}        "arccos angle into the arm products"
  drive       {g_lane*.u_drive.*}          {*}                        "arm drive stages"
}

proc class_of {start end} {
  global classes
  foreach {name from to label} $classes {
    if {[string match $from $start] && [string match $to $end]} {
      return $name
    }
  }
  return other
}

# Name a pin by its instance, or a port by itself, with indices in parentheses for matching
proc point_name {pin} {
  set name [regsub {/[^/]+$} [get_full_name $pin] ""]
  return [regsub -all {\\?\[(\d+)\\?\]} $name {(\1)}]
}

# Collect the worst path into each endpoint below the slack asked for, by default each failing one
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set found {}
foreach path_end $ends {
  set start [point_name [get_property $path_end startpoint]]
  set end [point_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set pins [lreverse [[$path_end path] pins]]
  set launch [lsearch -exact $pins [get_property $path_end startpoint]]
  set depth 0
  foreach pin [lrange $pins [expr {$launch + 1}] end] {
    if {[$pin is_driver]} {
      incr depth
    }
  }
  set class [class_of $start $end]
  if {![dict exists $found $class] || $slack < [dict get $found $class worst]} {
    dict set found $class worst $slack
    dict set found $class start $start
    dict set found $class end $end
    dict set found $class depth $depth
  }
  dict set found $class count [expr {[dict exists $found $class count] ? [dict get $found $class count] + 1 : 1}]
}

# Write the table, worst class first
set rows {}
dict for {class values} $found {
  lappend rows [list $class [dict get $values count] [dict get $values worst] [dict get $values depth] \
    [dict get $values start] [dict get $values end]]
}
set rows [lsort -real -index 2 $rows]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [format "Func endpoints of %s at SS, %.0f ps, below %.1f ps of slack: %d" $grade_name $clock_period \
  $slack_max [llength $ends]]
puts $channel [format "%-12s %6s %8s %6s  %s" class count worst depth "worst path"]
foreach row $rows {
  lassign $row class count worst depth start end
  puts $channel [format "%-12s %6d %8.1f %6d  %s -> %s" $class $count $worst $depth $start $end]
}
close $channel
puts "grade_paths: [llength $ends] endpoints below $slack_max ps in [llength $rows] classes, table in $report_file"
