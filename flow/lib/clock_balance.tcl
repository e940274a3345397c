# Clock tree balancing

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match BUF* [$master getName]]}]
}

# Split pins into clusters by halving the longer side of their box
# A cluster is split while it holds more than size pins or its box's half perimeter exceeds span micrometres.
proc split_by_location {pins size span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [inst_centre [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list $pin [expr {$width >= $height ? $x : $y}]]
  }
  set sorted {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [inst_centre [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Register and SRAM clock pins that a clock pin feeds through buffers and clock gates
proc clock_sinks_below {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set net [$output getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks {*}[clock_sinks_below $load]
      }
    }
    return $sinks
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return [list $iterm]
  }
  return {}
}

# Timing pins by exact name
# The names keep the netlist's escapes in front of brackets, so that a pattern does not read a bus index as a
# character class.
proc find_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no single timing pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

# Mean of the latest clock arrival over a list of pins
# Timing is brought up to date first, since a pin has no arrival before the timing graph exists.
proc group_mean_arrival {iterms} {
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin [find_pins $iterms] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [clock_pin_name [lindex $iterms 0]] or the rest of its group"
  }
  return [expr {$total / $count}]
}

# Delay a group of sinks by a chain of buffers ahead of its entry pin, and return the chain's new entry
proc delay_clock_entry {entry count cell} {
  set iterm $entry
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [find_pins [list $iterm]] \
      -location [inst_centre [$iterm getInst]] -buffer_name clk_delay -net_name clk_delay_net]
    set iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  }
  return $iterm
}

# Stop when the tree builder left a tap driving its clock gates and leaf buffers directly
proc check_tap_trees {tap_buffers} {
  set skipped {}
  foreach buffer $tap_buffers {
    set net [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_clock_gate $inst] || [string match clk_leaf* [$inst getName]])} {
        lappend skipped [$net getName]
        break
      }
    }
  }
  if {[llength $skipped]} {
    error "the tree builder built nothing below [join $skipped {, }]"
  }
  puts "Clock tree: the builder drove all [llength $tap_buffers] taps"
}

# Write insertion, skew and slack by corner
# The latency report counts the clock gates' own clock pins and the 5% derates, so its spread is wider than the
# skew that the clock check judges at the register and SRAM clock pins.
proc report_clock_figures {file} {
  set channel [open $file w]
  foreach corner {SS FF} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {([-\d.]+)\s+([-\d.]+)\s+latency\s+([-\d.]+)\s+skew} $text -> least greatest skew]} {
      close $channel
      error "no clock latency report for clk at $corner"
    }
    puts $channel [format "%-36s %s" "clk latency at $corner (ps)" "$least to $greatest"]
    puts $channel [format "%-36s %s" "clk latency spread at $corner (ps)" $skew]
  }
  puts $channel [format "%-36s %.1f" "WNS at SS (ps)" [sta::worst_slack -max -corner SS]]
  puts $channel [format "%-36s %.1f" "TNS at SS (ps)" [sta::total_negative_slack -max -corner SS]]
  puts $channel [format "%-36s %.1f" "worst hold slack at SS (ps)" [sta::worst_slack -min -corner SS]]
  puts $channel [format "%-36s %.1f" "worst hold slack at FF (ps)" [sta::worst_slack -min -corner FF]]
  close $channel
  puts [exec cat $file]
}
