# Field mapper timing ECO on the routed database

# Choose the round's databases
# A func pass reads the routed database or the previous pass's result, and make runs another pass while a slack
# is short. The shift round reads the func round's result and repairs hold alone. It leaves the clock gates' test
# enable free, so that OpenROAD times the scan inputs of gated registers.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$eco_mode eq "func"} {
  set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_route"}]
  set eco_out 6_2_eco
} elseif {$eco_mode eq "shift"} {
  set eco_in 6_2_eco
  set eco_out 6_3_eco_shift
  set ::scan_mode_free 1
} else {
  error "ECO_MODE is func or shift, not $eco_mode"
}

source flow/lib/open.tcl
read_db $out_dir/$eco_in.odb
read_timing_setup $eco_mode
set ::clock_tree_built 1
set block [ord::get_db_block]

# Read the routed database's extracted parasitics at every corner
# The constraints are read again on these parasitics, since the port budgets take their reference register from
# the tree's mean arrival, and the parasitics once more after the constraints' loads.
proc read_parasitics {} {
  global corners out_dir
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$::eco_in.spef
  }
}
read_parasitics
read_sdc constraints/${design}_$eco_mode.sdc
read_parasitics

# The slacks that this mode's round repairs: setup and hold in func, hold alone in shift
proc report_slacks {label} {
  global eco_mode
  set slacks [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
  puts [format "ECO %s %s: setup at SS %.1f ps (TNS %.1f ps), hold at SS %.1f ps, hold at FF %.1f ps" $eco_mode \
    $label [lindex $slacks 0] [sta::total_negative_slack -max -corner SS] [lindex $slacks 1] [lindex $slacks 2]]
  if {$eco_mode eq "shift"} {
    return [lrange $slacks 1 2]
  }
  return $slacks
}
set slacks [report_slacks "on the routed database"]

proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
set violations [electrical_violations]
puts "ECO $eco_mode: $violations pins over their slew or capacitance limit"
# Slew and capacitance are the func round's to repair, since the shift round changes nothing but hold.
set status_file $out_dir/reports/eco_${eco_mode}_status.txt
file delete $status_file
if {[tcl::mathfunc::min {*}$slacks] >= 0 && ($violations == 0 || $eco_mode eq "shift")} {
  puts "ECO $eco_mode: no path fails, so the database stands unchanged"
  write_db $out_dir/$eco_out.odb
  set channel [open $status_file w]
  puts $channel met
  close $channel
  exit
}

# Record every cell's master and place, and every net's pins, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
# The fillers come out first to make room, and the global routes follow each change.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# The setup repair aims 10 ps above zero and swaps no pins. Its estimate of a pin swap keeps the extracted wires of
# the pins before the swap: in the 1.125 GHz grade's release 1.2 pass, six swaps were to gain 18.7 ps and gained
# 4.9 ps once routed and extracted again, and a second pass with four swaps and one VT swap fell 5.7 ps short of its
# estimate. A later pass also leaves buffering out: the nets that the pass before routed again keep global routes
# in the database that do not reach every pin, and the rebuffering move stops on them (RSZ-0074 in the third pass).
if {$eco_mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  set setup_options [list -setup_margin 10 -repair_tns 100 -skip_pin_swap]
  if {$eco_in ne "6_route"} {
    lappend setup_options -skip_buffering
  }
  repair_timing -setup {*}$setup_options
}
# Shift runs at a tenth of the functional clock, so its hold repair takes a wider margin at no cost in setup.
repair_timing -hold -hold_margin [expr {$eco_mode eq "shift" ? 15 : 5}]

# Legalize only the new and resized cells
# The other cells are locked in place, so the routes between them stay as they are.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
puts "ECO $eco_mode: [llength $changed] cells added, resized or moved"

# Route again every net whose pins changed or moved
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $eco_mode: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco_$eco_mode.rpt

# Route, and route again without the wires of each net that the router reports broken
# The router also rips up and reroutes the wires of untouched neighbours, clock trunks included, and can then stop
# on a net that it left open (DRT-0206) or a pin that it can no longer reach (DRT-1231). Those nets lose their
# wires too and are routed again on their kept guides.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/reports/eco_${eco_mode}_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set broken {}
  foreach {line name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $route_log] {
    dict set broken $name 1
  }
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
    if {[regexp {net (\S+)} $line -> name]} {
      dict set broken $name 1
    }
  }
  if {$attempt == 3 || ![dict size $broken]} {
    error "the ECO's detailed routing stopped: $message"
  }
  foreach name [dict keys $broken] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router reports net $name broken, and the database has no such net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $eco_mode: routing stopped ($message), [dict size $broken] nets routed again: [join [dict keys $broken] {, }]"
}

# Stop on any violation that the router left
if {![file exists $out_dir/reports/eco_${eco_mode}_drc.rpt]} {
  error "the router wrote no violation report"
}
set channel [open $out_dir/reports/eco_${eco_mode}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "ECO $eco_mode: $violations violations left by the router"
if {$violations > 0} {
  write_db $out_dir/${eco_out}_failed.odb
  error "the ECO's detailed routing left $violations violations"
}

# Fill the rows again and connect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $out_dir/$eco_out.odb

# Report the slack after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$eco_out.spef
}
set slacks [report_slacks "after the repair"]
set violations [electrical_violations]
puts "ECO $eco_mode: $violations pins over their slew or capacitance limit after the repair"

# Tell make whether another pass is due
set channel [open $status_file w]
puts $channel [expr {[tcl::mathfunc::min {*}$slacks] >= 0 && ($violations == 0 || $eco_mode eq "shift") ? "met" : "short"}]
close $channel
