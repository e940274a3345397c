# Faulty floorplan for the floorplan check's own test

if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) field_mapper
}
set design $::env(DESIGN)
set source_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/4_place.odb"}]
set fault_dir $::env(FAULT_DIR)
source scripts/scan_chains.tcl
file mkdir $fault_dir

read_db $source_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

proc fault {text} {
  puts "floorplan_faults: $text"
}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc move_macro {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Widen the die and the core to the east
set die [$block getDieArea]
set core [$block getCoreArea]
set widen [expr {[$core dx] / 5 / $site_dbu * $site_dbu}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widen}] [$core yMax]]
fault "die and core widened by [ord::dbu_to_microns $widen] um"

# Turn, shift and lift macros
set lane2 [find_inst {g_lane\[2\].u_arccos.*u_macro}]
set box [$lane2 getBBox]
move_macro $lane2 R0 [$box xMin] [$box yMin]
fault "lane 2 arccos SRAM turned to R0"

set tap [find_inst {u_taps.*u_macro}]
set box [$tap getBBox]
move_macro $tap MX [$box xMin] [$box yMin]
fault "tap SRAM turned to MX"

set lane4 [find_inst {g_lane\[4\].u_arccos.*u_macro}]
set box [$lane4 getBBox]
move_macro $lane4 [$lane4 getOrient] [expr {[$box xMin] + $site_dbu / 2}] [$box yMin]
fault "lane 4 arccos SRAM moved half a site east"

set lane7 [find_inst {g_lane\[7\].u_arccos.*u_macro}]
set box [$lane7 getBBox]
move_macro $lane7 [$lane7 getOrient] [$box xMin] [expr {[$box yMin] + [$core yMax] - [$box yMax] + 2 * $dbu}]
fault "lane 7 arccos SRAM lifted 2 um past the core's north edge"

# Put a cell inside the keep-out of lane 6's SRAM
set lane6 [[find_inst {g_lane\[6\].u_arccos.*u_macro}] getBBox]
set intruder ""
foreach inst [$block getInsts] {
  if {[string match BUFx2* [[$inst getMaster] getName]]} {
    set intruder $inst
    break
  }
}
if {$intruder eq ""} {
  error "no BUFx2 cell to move"
}
$intruder setLocation [expr {[$lane6 xMax] + $dbu * 3 / 10}] [$lane6 yMin]
$intruder setPlacementStatus PLACED
fault "[plain_name $intruder] moved 0.3 um east of lane 6's SRAM"

# Put a row inside the keep-out of lane 5's SRAM
set lane5 [[find_inst {g_lane\[5\].u_arccos.*u_macro}] getBBox]
set row_site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block keepout_fault_row $row_site [expr {[$lane5 xMax] + $dbu / 2}] [$lane5 yMin] R0 HORIZONTAL 20 [$row_site getWidth]
fault "a row of 20 sites 0.5 um east of lane 5's SRAM"

# Add a short row
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
odb::dbRow_create $block fault_row [$first_row getSite] $row_x $row_y R0 HORIZONTAL 50 $site_dbu
fault "row of 50 sites added"

# Move the stall pin south and swap two DAC pins
proc pin_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}
lassign [pin_centre dac_stall] x y layer
place_pin -pin_name dac_stall -layer $layer -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
fault "dac_stall moved to the south edge"
lassign [pin_centre {dac_data[16]}] x16 y16 layer16
lassign [pin_centre {dac_data[24]}] x24 y24 layer24
place_pin -pin_name {dac_data[16]} -layer $layer16 -location [list [ord::dbu_to_microns $x24] [ord::dbu_to_microns $y24]] \
  -force_to_die_boundary
place_pin -pin_name {dac_data[24]} -layer $layer24 -location [list [ord::dbu_to_microns $x16] [ord::dbu_to_microns $y16]] \
  -force_to_die_boundary
fault "dac_data\[16\] and dac_data\[24\] swapped"

# Add a flop without scan
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop
fault "plain DFFHQNx1 added"

# Break the chains if they are stitched
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}
set chains {}
for {set chain 0} {$chain <= 8} {incr chain} {
  dict set chains $chain [dict get [trace_chain $block $chain [llength $scan_flops]] flops]
}
if {[llength [dict get $chains 0]] == 0} {
  fault "chains are not stitched, so no chain fault"
} else {
  # Move a synchronizer's first stage to the end of its chain
  set first [find_inst {u_config.u_sync_request.first*}]
  dict for {chain flops} $chains {
    if {[set index [lsearch -exact $flops $first]] >= 0} {
      break
    }
  }
  if {$index < 0 || $index == [llength $flops] - 1} {
    error "[plain_name $first] is on no chain or already ends one"
  }
  set last [lindex $flops end]
  set next [lindex $flops [expr {$index + 1}]]
  set input_net [[$first findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $input_net
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect [[$last findITerm QN] getNet]
  set end_net [[$last findITerm QN] getNet]
  set moved 0
  foreach bterm [$end_net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      $bterm disconnect
      $bterm connect [[$first findITerm QN] getNet]
      set moved 1
    }
  }
  foreach iterm [$end_net getITerms] {
    set inst [$iterm getInst]
    if {!$moved && [$iterm isInputSignal] && [is_repeater $inst] && \
        [lsearch -exact [scan_successors [[pin_of $inst OUTPUT] getNet]] [list port "scan_out\[$chain\]"]] >= 0} {
      $iterm disconnect
      $iterm connect [[$first findITerm QN] getNet]
      set moved 1
    }
  }
  if {!$moved} {
    error "could not find the end of chain $chain"
  }
  fault "[plain_name $first] moved to the end of chain $chain"

  # Swap a clk flop with a ring_clk flop between two chains
  set other [expr {($chain + 1) % 8}]
  set clk_flop [lindex [dict get $chains $other] [expr {[llength [dict get $chains $other]] / 2}]]
  set ring_flop [lindex [dict get $chains 8] [expr {[llength [dict get $chains 8]] / 2}]]
  set clk_net [[$clk_flop findITerm SI] getNet]
  set ring_net [[$ring_flop findITerm SI] getNet]
  [$clk_flop findITerm SI] disconnect
  [$ring_flop findITerm SI] disconnect
  [$clk_flop findITerm SI] connect $ring_net
  [$ring_flop findITerm SI] connect $clk_net
  fault "scan inputs of [plain_name $clk_flop] (chain $other) and [plain_name $ring_flop] (chain 8) swapped"
}

# Copy the flow settings with a signal layer above M7 and a wider die
foreach folder [list lib $design] {
  file mkdir $fault_dir/flow/$folder
  foreach file [glob flow/$folder/*] {
    file copy -force $file $fault_dir/flow/$folder/
  }
}
foreach {file pattern replacement} [list \
    $fault_dir/flow/$design/place.tcl {(set_routing_layers\s+-signal\s+M\d+-)M\d+} {\1M8} \
    $fault_dir/flow/$design/setup.tcl {set die_width 191\.16} {set die_width 196.56}] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub $pattern $text $replacement text]} {
    error "$file has no line that matches $pattern"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
fault "settings copied to $fault_dir/flow with signals up to M8 and a die 5.4 um wider"

write_db $fault_dir/4_place.odb
fault "wrote $fault_dir/4_place.odb"
