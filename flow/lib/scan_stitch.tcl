# Scan chain stitching by location

# Count the chains
# Every SDFH flop joins a chain of its own clock, eight on clk and one on ring_clk, each starting and ending at the
# west edge beside its ports. SDFH has only QN, so every link inverts, and the shift test allows for that.
set block [ord::get_db_block]
set clk_chains 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through clock gates and buffers to its clock port
proc clock_port_of {net} {
  global clock_port_cache
  set start $net
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[info exists clock_port_cache([$net getName])]} {
      set port $clock_port_cache([$net getName])
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$cell getName], a $master_name"
    }
  }
  set clock_port_cache([$start getName]) $port
  return $port
}

# Find each flop's clock and whether it is a synchronizer's first stage
# A first stage takes its D input, through at most three gates, from a flop of the other clock or from a reset pin.
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domains $inst [clock_port_of [[$inst findITerm CLK] getNet]]
  }
}

proc is_first_stage {flop} {
  global domains
  set own [dict get $domains $flop]
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ring_rst_n}} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $domains $cell]} {
        if {[dict get $domains $cell] ne $own} {
          return 1
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Order flops in a band as a loop: east along the lower half, back west along the upper half
proc loop_order {flops} {
  set located {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
  }
  set by_y [lsort -integer -index 2 $located]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap item [concat $lower $upper] {lindex $item 0}]
}

# Split the clk flops into bands of equal count, south to north
set chains {}
set clk_flops {}
set ring_flops {}
dict for {flop port} $domains {
  if {$port eq "clk"} {
    lappend clk_flops [list $flop [lindex [$flop getLocation] 1]]
  } elseif {$port eq "ring_clk"} {
    lappend ring_flops $flop
  } else {
    error "[$flop getName] is clocked from $port"
  }
}
set clk_flops [lmap item [lsort -integer -index 1 $clk_flops] {lindex $item 0}]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / $clk_chains))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  dict set chains $chain [loop_order [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
dict set chains $clk_chains [loop_order $ring_flops]

# Stitch each chain from its scan input to its scan output
dict for {chain flops} $chains {
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }

  # Keep a synchronizer's first stage off the end of the chain
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0 && [is_first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set last [lindex $flops $index]
  set flops [concat [lreplace $flops $index $index] [list $last]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_[llength [$block getNets]]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Move the scan output from its tie to the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set driver [lindex [$tie_net getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set cell [$driver getInst]
    set input_net "NULL"
    set input_term [$cell findITerm A]
    if {$input_term ne "NULL"} {
      set input_net [$input_term getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie_net
    set tie_net $input_net
  }
  puts [format "Scan chain %d: %d flops on %s" $chain [llength $flops] [expr {$chain < $clk_chains ? "clk" : "ring_clk"}]]
}
