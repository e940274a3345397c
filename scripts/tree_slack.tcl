# Worst setup slack of each carry-save tree by level

# Reads a placed database with placement estimates at SS and the functional constraints of the grade that GRADE
# names, in openroad. For every full-adder cell (its instance path names the tree and the level) the worst
# slack at its two outputs counts; for trees built from gates, whose cells lose their names in mapping, the
# named level nets that survive mapping count instead, at their drivers. Trees are grouped by kind with the
# lane and group indices left out. TREE_DB names the database and TREE_REPORT the table.
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set report_file $::env(TREE_REPORT)
if {![file exists $::env(TREE_DB)]} {
  puts "tree_slack: FAIL $::env(TREE_DB) is missing"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(TREE_DB)
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set worst [sta::worst_slack -max]
puts [format "tree_slack: %s at %.0f ps, worst setup slack %.1f ps" $grade_name $clock_period $worst]

# Tree kind and level of a name, or nothing
proc tree_key {name} {
  set name [string map {\\ ""} $name]
  if {![regexp {^(.*)\.g_level\[(\d+)\]} $name -> tree level]} {
    return {}
  }
  regsub -all {\[\d+\]} $tree {[*]} kind
  return [list $kind $level]
}

set table {}
proc note_slack {key slack source} {
  global table
  if {$slack eq "" || $slack > 1e20} {
    return
  }
  set id "$key $source"
  if {![dict exists $table $id] || $slack < [dict get $table $id worst]} {
    dict set table $id worst $slack
  }
  if {![dict exists $table $id failing]} {
    dict set table $id failing 0
  }
  if {$slack < 0} {
    dict set table $id failing [expr {[dict get $table $id failing] + 1}]
  }
  dict set table $id count [expr {[dict exists $table $id count] ? [dict get $table $id count] + 1 : 1}]
}

# Full-adder cells
set cells 0
set worst_cell {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match FAx1* $master]} {
    continue
  }
  set key [tree_key [get_full_name $inst]]
  if {$key eq {}} {
    continue
  }
  incr cells
  set slack 1e30
  foreach pin_name {SN CON} {
    set pin_slack [get_property [get_pins [get_full_name $inst]/$pin_name] slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  note_slack $key $slack cell
  set kind [lindex $key 0]
  if {![dict exists $worst_cell $kind] || $slack < [lindex [dict get $worst_cell $kind] 1]} {
    dict set worst_cell $kind [list [get_full_name $inst] $slack]
  }
}

# Named level nets of trees built from gates
set nets 0
if {$cells == 0} {
  foreach net [get_nets -hierarchical *g_level*] {
    set key [tree_key [get_full_name $net]]
    if {$key eq {}} {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      continue
    }
    incr nets
    note_slack $key [get_property [lindex $drivers 0] slack_max] net
  }
}
if {$cells == 0 && $nets == 0} {
  puts "tree_slack: FAIL no full-adder cell and no named level net found"
  exit 1
}

set rows {}
dict for {id values} $table {
  lassign $id kind level source
  lappend rows [list $kind $level $source [dict get $values count] [dict get $values failing] [dict get $values worst]]
}
set rows [lsort -index 1 -integer [lsort -index 0 $rows]]
set rows [lsort -index 0 $rows]
set channel [open $report_file w]
puts $channel [format "Trees of %s at SS, %.0f ps, worst setup slack %.1f ps (%d full-adder cells, %d level nets)" \
  $grade_name $clock_period $worst $cells $nets]
puts $channel [format "%-60s %5s %6s %7s %8s %9s" tree level source count "below 0" "worst ps"]
foreach row $rows {
  lassign $row kind level source count failing slack
  puts $channel [format "%-60s %5d %6s %7d %8d %9.1f" $kind $level $source $count $failing $slack]
}

# The worst path through each tree kind, with every cell's delay, for the level costs
dict for {kind values} $worst_cell {
  lassign $values inst slack
  puts $channel ""
  puts $channel [format "Worst path through %s (%.1f ps), via %s" $kind $slack $inst]
  set pin_name [expr {[get_property [get_pins $inst/SN] slack_max] <= [get_property [get_pins $inst/CON] slack_max] ? "SN" : "CON"}]
  set path_file $report_file.path
  report_checks -through [get_pins $inst/$pin_name] -path_delay max -format full -digits 1 -no_line_splits > $path_file
  set path_channel [open $path_file]
  puts $channel [read $path_channel]
  close $path_channel
  file delete $path_file
}
close $channel
puts "tree_slack: [llength $rows] rows in $report_file"
