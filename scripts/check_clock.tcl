# Clock insertion delay and skew at one corner

if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) field_mapper
}
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$::env(DESIGN)/7_final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/reports"}]
set report_file $report_dir/check_clock_$corner.txt

# Limits of the specification
set insertion_limit_ps 350.0
set skew_limit_ps 80.0

set results {}
set failures 0

proc result {item status text} {
  global results failures
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-8s %-18s %s" $status $item $text]
  lappend results $line
  puts "check_clock: $line"
}

proc finish {} {
  global results failures report_file db_file corner
  file mkdir [file dirname $report_file]
  set verdict [expr {$failures ? "CHECK CLOCK $corner FAIL ($failures items)" : "CHECK CLOCK $corner PASS"}]
  set channel [open $report_file w]
  puts $channel "Clock insertion delay and skew of $db_file at $corner"
  puts $channel ""
  foreach line $results {
    puts $channel $line
  }
  puts $channel ""
  puts $channel $verdict
  close $channel
  puts "check_clock: report in $report_file"
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

if {$corner ni {SS TT FF}} {
  result inputs FAIL "unknown corner $corner, expected SS, TT or FF"
  finish
}
if {![file exists $db_file]} {
  result inputs FAIL "$db_file is missing"
  finish
}

# Read this corner's timing views alone
source scripts/check_session.tcl
puts "check_clock: reading $db_file"
open_corner $corner $db_file
set block [ord::get_db_block]

# Walk each clock through buffers, inverters and clock gates to its sinks
# A sink is the clock pin of a register (CLK), a clock gate (CLK) or an SRAM (clk). Any other load ends the walk and is
# reported.
proc clock_sinks {port_name} {
  set sinks {}
  set others {}
  set nets {}
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [dict create sinks {} others [list "no port $port_name"] nets {}]
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name "[plain_name $inst]/$pin"
      if {[$master isBlock] && $pin eq "clk"} {
        dict set sinks $name sram
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        dict set sinks $name gate
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        dict set sinks $name register
      } elseif {[is_repeater $inst]} {
        lappend queue [[pin_of $inst OUTPUT] getNet]
      } else {
        lappend others "$name ([$master getName])"
      }
    }
  }
  return [dict create sinks $sinks others $others nets [dict keys $nets]]
}

set clk_tree [clock_sinks clk]
set ring_tree [clock_sinks ring_clk]

# Check that a tree drives the registers: before clock tree synthesis the port's net reaches them directly
set direct [direct_sinks $block clk]
if {$direct < 0} {
  result tree FAIL "the database has no connected clk port"
  finish
} elseif {$direct} {
  result tree FAIL "the clk port drives $direct register, clock gate or SRAM pins directly, so no tree is built"
  finish
}
set clock_net_count [llength [dict get $clk_tree nets]]
result tree PASS "clk reaches its sinks over $clock_net_count nets of buffers, inverters and clock gates"

# Check that every register, clock gate and SRAM is a sink of one clock
set counts [dict create register 0 gate 0 sram 0]
dict for {name kind} [dict get $clk_tree sinks] {
  dict incr counts $kind
}
set faults [concat [dict get $clk_tree others] [dict get $ring_tree others]]
set clocked [dict merge [dict get $clk_tree sinks] [dict get $ring_tree sinks]]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin clk
  } elseif {[$master isSequential]} {
    set pin CLK
  } else {
    continue
  }
  if {![dict exists $clocked "[plain_name $inst]/$pin"]} {
    lappend unclocked "[plain_name $inst]/$pin"
  }
}
foreach name [dict keys [dict get $clk_tree sinks]] {
  if {[dict exists $ring_tree sinks $name]} {
    lappend faults "$name on both clocks"
  }
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] clock pins on neither clock, such as [join [lrange $unclocked 0 2] {, }]"
}
set summary [format "clk: %d registers, %d clock gates, %d SRAMs; ring_clk: %d sinks" \
  [dict get $counts register] [dict get $counts gate] [dict get $counts sram] [dict size [dict get $ring_tree sinks]]]
if {[dict get $counts sram] != 9} {
  lappend faults "clk reaches [dict get $counts sram] SRAM clock pins, expected 9"
}
result sinks [expr {[llength $faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $faults] ? "$summary; [join [lrange $faults 0 4] {, }]" : $summary}]

# Extract parasitics from the wires, or estimate them from placement before routing
set routed [expr {[routed_nets $block] > 0}]
puts "check_clock: [expr {$routed ? {extracting} : {estimating}}] parasitics"
lassign [load_parasitics $routed $report_dir/check_clock_$corner.spef] faults renamed
foreach net [concat [dict get $clk_tree nets] [dict get $ring_tree nets]] {
  if {$routed && [$net getWire] eq "NULL"} {
    lappend faults "clock net [plain_name $net] has no wires"
  }
}
set how [expr {$routed ? "extracted with the platform's rules" : "estimated from placement, clock wires as M5"}]
if {$renamed} {
  append how ", $renamed nets that share an instance's name renamed for the SPEF"
}
result parasitics [expr {[llength $faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $faults] ? "$how; [llength $faults] faults: [join [lrange $faults 0 4] {, }]" : \
    "$how, every loaded net annotated"}]

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_func.sdc
foreach clock {clk ring_clk} {
  if {![[sta::find_clock $clock] is_propagated]} {
    result constraints FAIL "$clock is not propagated after reading the constraints"
    finish
  }
}

# Latest (max) or earliest (min) rising arrival of a clock at each sink, in ps
proc arrivals {clock sinks side} {
  sta::worst_slack_cmd max
  set found {}
  set missing {}
  foreach name [dict keys $sinks] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend missing $name
      continue
    }
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
      }
    }
    $paths finish
    if {$best eq ""} {
      lappend missing $name
    } else {
      dict set found $name $best
    }
  }
  return [list $found $missing]
}

# Spread of a set of arrivals: earliest, latest and the pins that give them
proc spread {times} {
  set sorted [lsort -real -stride 2 -index 1 $times]
  return [list [lindex $sorted 1] [lindex $sorted end] [lindex $sorted 0] [lindex $sorted end-1]]
}

# Measure clk with the derates of the constraints, as a setup check sees its latest and a hold check its earliest
lassign [arrivals clk [dict get $clk_tree sinks] max] late missing
lassign [arrivals clk [dict get $clk_tree sinks] min] early missing_early
if {[llength $missing] || [llength $missing_early]} {
  set missing [lsort -unique [concat $missing $missing_early]]
  result arrivals FAIL "[llength $missing] sinks of clk have no propagated rising arrival: [join [lrange $missing 0 4] {, }]"
  finish
}
lassign [spread $late] - late_max - late_pin
lassign [spread $early] early_min - early_pin -
result derated INFO [format "latest %.1f ps at %s, earliest %.1f ps at %s, with 5%% on-chip variation" \
  $late_max $late_pin $early_min $early_pin]

# Measure clk without derates: insertion delay and skew are judged on the nominal tree
unset_timing_derate
lassign [arrivals clk [dict get $clk_tree sinks] max] nominal missing
if {[llength $missing]} {
  result arrivals FAIL "[llength $missing] sinks of clk have no arrival without derates"
  finish
}
lassign [spread $nominal] first last first_pin last_pin
result insertion [expr {$last > $insertion_limit_ps ? "FAIL" : "PASS"}] \
  [format "%.1f ps at %s, over %d sinks, limit %.0f ps" $last $last_pin [dict size $nominal] $insertion_limit_ps]
set all_skew [expr {$last - $first}]
set all_first_pin $first_pin

# Judge skew where data is launched and captured
# A clock gate's own clock pin is a node of the tree one level above its registers, and arrives early by design.
# Its timing is the clock gating check, which sign-off makes. Skew is judged over the register and SRAM clock pins,
# and the figure with the gates is reported beside it.
set endpoints {}
dict for {name time} $nominal {
  if {[dict get $clk_tree sinks $name] ne "gate"} {
    lappend endpoints $name $time
  }
}
lassign [spread $endpoints] first last first_pin last_pin
set skew [expr {$last - $first}]
result skew [expr {$skew > $skew_limit_ps ? "FAIL" : "PASS"}] \
  [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, over %d register and SRAM clock pins, limit %.0f ps" \
    $skew $first $first_pin $last $last_pin [expr {[llength $endpoints] / 2}] $skew_limit_ps]
result skew_with_gates INFO [format "%.1f ps, from %s, with the %d clock gates' own clock pins" \
  $all_skew $all_first_pin [expr {[dict size $nominal] - [llength $endpoints] / 2}]]

# Break the figures down by kind of sink
foreach kind {register gate sram} label {registers {clock gates} SRAMs} {
  set times {}
  dict for {name time} $nominal {
    if {[dict get $clk_tree sinks $name] eq $kind} {
      lappend times $name $time
    }
  }
  if {![llength $times]} {
    continue
  }
  lassign [spread $times] first last
  result clk_$kind INFO [format "%s: %.1f to %.1f ps, skew %.1f ps" $label $first $last [expr {$last - $first}]]
}

# Report ring_clk, which has no limit
lassign [arrivals ring_clk [dict get $ring_tree sinks] max] ring missing
if {[llength $missing] || ![dict size $ring]} {
  result ring_clk FAIL "[llength $missing] sinks of ring_clk have no propagated rising arrival"
} else {
  lassign [spread $ring] first last - last_pin
  result ring_clk INFO [format "insertion %.1f ps at %s, skew %.1f ps over %d sinks, no limit in the specification" \
    $last $last_pin [expr {$last - $first}] [dict size $ring]]
}
finish
