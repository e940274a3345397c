# Stall and tap path slack and SLVT share

if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) field_mapper
}
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$::env(DESIGN)/4_place.odb"}]
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/reports"}]
set report_file $report_dir/check_paths.txt

# Limits of the specification
set slvt_limit_pct 32.0
set placed_margin_ps 45.0

set lines {}
set failures 0

proc note {text} {
  global lines
  lappend lines $text
  puts "check_paths: $text"
}

proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

proc finish {} {
  global lines failures report_file db_file
  file mkdir [file dirname $report_file]
  set verdict [expr {$failures ? "CHECK PATHS FAIL ($failures items)" : "CHECK PATHS PASS"}]
  set channel [open $report_file w]
  puts $channel "Stall and tap paths of $db_file"
  puts $channel ""
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel $verdict
  close $channel
  puts "check_paths: report in $report_file"
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

if {![file exists $db_file]} {
  fail "$db_file is missing"
  finish
}

# Read the slow corner alone
source scripts/check_session.tcl
puts "check_paths: reading $db_file"
open_corner SS $db_file
set block [ord::get_db_block]

# Decide the stage from the database: detailed routing leaves wires
set routed_nets [routed_nets $block]
set stage [expr {$routed_nets ? "routed" : "placed"}]
set how "from its wires"
if {[info exists ::env(CHECK_PATHS_STAGE)] && $::env(CHECK_PATHS_STAGE) ne ""} {
  set stage $::env(CHECK_PATHS_STAGE)
  set how "as CHECK_PATHS_STAGE asks"
  if {$stage ni {placed routed}} {
    fail "unknown stage $stage"
    finish
  }
}
note "$routed_nets signal nets routed, judged as a $stage database $how"

# Propagate clocks once a tree drives the registers
set direct [direct_sinks $block clk]
if {$direct < 0} {
  fail "the database has no connected clk port"
  finish
}
set ::clock_tree_built [expr {$direct == 0}]
if {$::clock_tree_built} {
  note "clock tree built, clocks propagated"
} elseif {$routed_nets} {
  fail "the database is routed, but clk drives $direct register pins with no tree between"
} else {
  note "clock tree not built, ideal clocks"
}

# Load the parasitics before the constraints, whose port budgets follow the clock arrival
puts "check_paths: [expr {$routed_nets ? {extracting} : {estimating}}] parasitics"
lassign [load_parasitics [expr {$routed_nets > 0}] $report_dir/check_paths.spef] faults renamed
set how [expr {$routed_nets ? "extracted with the platform's rules" : "estimated from placement"}]
if {$renamed} {
  append how ", $renamed nets that share an instance's name renamed for the SPEF"
}
if {[llength $faults]} {
  fail "parasitics $how, [llength $faults] faults: [join [lrange $faults 0 4] {, }]"
} else {
  note "parasitics $how, every loaded net annotated"
}
read_sdc constraints/$::env(DESIGN)_func.sdc

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner SS -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Judge one slack: negative fails on a routed database, and a placed one is held to the placement target
proc judge_slack {label worst} {
  global stage placed_margin_ps
  if {$worst eq ""} {
    fail "$label: no constrained path found"
    return
  }
  lassign $worst slack endpoint
  note "worst path from $label ends at $endpoint"
  set figure [format "%-38s %8.1f ps" "worst setup slack from $label" $slack]
  if {$stage eq "routed"} {
    if {$slack < 0} {
      fail "$figure, limit 0 ps at SS"
    } else {
      note "PASS $figure, limit 0 ps at SS"
    }
  } elseif {$slack < -$placed_margin_ps} {
    note "INFO $figure, outside the placement target of -$placed_margin_ps ps (not judged before routing)"
  } else {
    note "INFO $figure, within the placement target of -$placed_margin_ps ps"
  }
}

# Slack from the stall input
set stall [get_ports -quiet dac_stall]
judge_slack dac_stall [expr {[llength $stall] ? [worst_path -from $stall] : ""}]

# Slack from the tap registers: the coefficient registers of every tap column, not the loader
set tap_registers {}
foreach cell [get_cells -quiet u_taps.g_tap*] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master ne "NULL" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend tap_registers $cell
  }
}
note "[llength $tap_registers] tap registers under u_taps.g_tap"
judge_slack "tap registers" [expr {[llength $tap_registers] ? [worst_path -from $tap_registers] : ""}]

# Report the slack of the units that the design review timed: into the CORDIC stages and from the arccos SRAMs
# Sign-off judges these paths with every other, so the figures are reported and not judged here.
proc report_unit {label worst} {
  if {$worst eq ""} {
    fail "$label: no constrained path found"
    return
  }
  lassign $worst slack endpoint
  note [format "INFO %-38s %8.1f ps, at %s" "worst setup slack $label" $slack $endpoint]
}
set cordic_registers {}
foreach cell [get_cells -quiet g_lane*.u_cordic.*] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master ne "NULL" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend cordic_registers $cell
  }
}
report_unit "into the CORDIC stages" [expr {[llength $cordic_registers] ? [worst_path -to $cordic_registers] : ""}]
set sram_outputs [get_pins -quiet g_lane*.u_arccos.u_sram.u_macro/rd_out*]
report_unit "from the arccos SRAMs" [expr {[llength $sram_outputs] ? [worst_path -through $sram_outputs] : ""}]

# Report the slack into the SRAMs' pins apart, since their timing views are typical only
set sram_inputs {}
foreach pin [get_pins -quiet *u_sram.u_macro/*] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_inputs $pin
  }
}
note "[llength $sram_inputs] SRAM input pins"
report_unit "into the SRAM pins" [expr {[llength $sram_inputs] ? [worst_path -to $sram_inputs] : ""}]

# Count logic cells by threshold flavour
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || \
      [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  fail "no logic cells found"
  finish
}
set share [expr {100.0 * $slvt / $total}]
set figure [format "SLVT share %.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $total $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  fail $figure
} else {
  note "PASS $figure"
}
finish
