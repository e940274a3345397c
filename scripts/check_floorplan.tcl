# Floorplan and scan target check

if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) field_mapper
}
set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "flow"}]
source $flow_dir/lib/platform.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl
set setting_width $die_width
set setting_height $die_height
source scripts/scan_chains.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/4_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : \
  "[file dirname $db_file]/2_floorplan.odb"}]
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/reports"}]
set report_file $report_dir/check_floorplan.txt

# Targets of the specification
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.5
set frozen_width 191.16
set frozen_height 127.44
set keepout_um 1.0
set min_row_um 14.0
set fir_share 0.55
set corner_um 5.0
set top_signal_layer M7
set reset_ports {rst_n ring_rst_n}
set clk_chains 8

set results {}
set failures 0

# Read the items of this check that the pending list holds as known misses
# A listed item that fails is reported OPEN and does not fail the check; a listed item that passes fails it,
# because its row must then be removed. CHECK_PENDING names another list, /dev/null for none. A row's item may
# name the grade that it holds for, as check_floorplan.utilization@1g2 (or @base); without one it holds for both.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_items {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_floorplan\.(\w+)(?:@(\w+))?\s} $line -> item row_grade]} {
      if {$row_grade eq "" || $row_grade eq [expr {$::grade eq "" ? "base" : $::grade}]} {
        lappend pending_items $item
      }
    }
  }
  close $channel
}

proc result {item status text} {
  global results failures pending_items
  if {$item in $pending_items} {
    if {$status eq "FAIL"} {
      set status OPEN
      append text ", on the pending list"
    } elseif {$status eq "PASS"} {
      set status FAIL
      append text ", but the pending list still holds it"
    }
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-8s %-28s %s" $status $item $text]
  lappend results $line
  puts "check_floorplan: $line"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc finish {} {
  global results failures report_file db_file chain_status
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "Floorplan and scan target check of $db_file"
  puts $channel ""
  foreach line $results {
    puts $channel $line
  }
  if {$failures} {
    set verdict "CHECK FLOORPLAN FAIL ($failures items)"
  } elseif {$chain_status eq "NOT RUN"} {
    set verdict "CHECK FLOORPLAN PASS, chain check NOT RUN"
  } else {
    set verdict "CHECK FLOORPLAN PASS"
  }
  puts $channel ""
  puts $channel $verdict
  close $channel
  puts "check_floorplan: report in $report_file"
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

set chain_status ""
foreach file [list $db_file $floorplan_file $flow_dir/$design/pin_order.cfg constraints/${design}_func.sdc] {
  if {![file exists $file]} {
    result inputs FAIL "$file is missing"
    finish
  }
}

# Read the database
puts "check_floorplan: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
lassign [$first_row getOrigin] grid_x0 grid_y0

# Check the outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect_error [expr {abs($die_width - $target_aspect * $die_height)}]
set status [expr {$die_width > $die_height && $aspect_error <= [um $site_dbu] ? "PASS" : "FAIL"}]
result die $status [format "%.3f x %.3f um, width off 3:2 by %.3f um (limit one site, %.3f um)" \
  $die_width $die_height $aspect_error [um $site_dbu]]

# Check the flow settings and the database against the outline fixed at RTL freeze
set status [expr {abs($setting_width - $frozen_width) < 1e-6 && abs($setting_height - $frozen_height) < 1e-6 && \
  abs($die_width - $frozen_width) < 1e-6 && abs($die_height - $frozen_height) < 1e-6 ? "PASS" : "FAIL"}]
result settings $status [format "die %.2f x %.2f um in %s, %.3f x %.3f um in the database, frozen at %.2f x %.2f um" \
  $setting_width $setting_height $flow_dir/$design/setup.tcl $die_width $die_height $frozen_width $frozen_height]

# Measure the starting utilization in the floorplan database
puts "check_floorplan: reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set start_cells 0.0
set start_macros 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set start_macros [expr {$start_macros + [area_um2 $master]}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set start_cells [expr {$start_cells + [area_um2 $master]}]
  }
}
set start_utilization [expr {100 * ($start_cells + $start_macros) / $core_area}]
set same_core [expr {[$floorplan_core xMin] == $core_x0 && [$floorplan_core yMin] == $core_y0 && \
  [$floorplan_core xMax] == $core_x1 && [$floorplan_core yMax] == $core_y1}]
if {!$same_core} {
  result utilization FAIL "the core of $floorplan_file differs from the core of $db_file"
} else {
  set status [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
  result utilization $status [format "%.2f%% at the floorplan (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% within %.0f point" \
    $start_utilization $start_cells $start_macros $core_area $target_utilization $utilization_tolerance]
}

# Report the placed utilization
set placed_cells 0.0
set placed_taps 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[$master getType] eq "CORE_WELLTAP"} {
    set placed_taps [expr {$placed_taps + [area_um2 $master]}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set placed_cells [expr {$placed_cells + [area_um2 $master]}]
  }
}
result placed INFO [format "%.2f%% of the core with cells and macros, %.2f%% with taps as well" \
  [expr {100 * ($placed_cells + $macro_area) / $core_area}] \
  [expr {100 * ($placed_cells + $placed_taps + $macro_area) / $core_area}]]

# Sort the macros by kind and lane
set tap_srams {}
set arccos_srams {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_256x32"} {
    lappend tap_srams $inst
  } elseif {$master_name eq "fakeram7_64x28" && [regexp {g_lane\[(\d+)\]\.u_arccos\.} [plain_name $inst] -> lane]} {
    dict set arccos_srams $lane $inst
  } else {
    result macros FAIL "[plain_name $inst] ($master_name) is not a macro of the plan"
  }
}
if {[llength $tap_srams] != 1 || [dict size $arccos_srams] != 8} {
  result macros FAIL "found [llength $tap_srams] tap SRAM and [dict size $arccos_srams] arccos SRAMs, expected 1 and 8"
  finish
}

# Check macros against the core and the placement grid
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend outside [plain_name $inst]
  }
  if {([$box xMin] - $grid_x0) % $site_dbu || ([$box yMin] - $grid_y0) % $row_dbu} {
    lappend off_grid [format "%s at %.3f %.3f" [plain_name $inst] [um [$box xMin]] [um [$box yMin]]]
  }
}
result macro_core [expr {[llength $outside] ? "FAIL" : "PASS"}] \
  [expr {[llength $outside] ? "outside the core: [join $outside {, }]" : "all 9 macros inside the core"}]
result macro_grid [expr {[llength $off_grid] ? "FAIL" : "PASS"}] \
  [expr {[llength $off_grid] ? "off the site and row grid: [join $off_grid {, }]" : \
    [format "all 9 on the %.3f by %.3f um grid" [um $site_dbu] [um $row_dbu]]}]

# Check orientations
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[plain_name $inst] [$inst getOrient]"
  }
}
dict for {lane inst} $arccos_srams {
  set expected [expr {$lane % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "lane $lane arccos SRAM [$inst getOrient], expected $expected"
  }
}
set tap_sram [lindex $tap_srams 0]
if {[$tap_sram getOrient] ne "R0"} {
  lappend wrong "tap SRAM [$tap_sram getOrient], expected R0"
}
result macro_orientation [expr {[llength $wrong] ? "FAIL" : "PASS"}] \
  [expr {[llength $wrong] ? [join [lsort -unique $wrong] {, }] : "even lanes MY, odd lanes and the tap SRAM R0"}]

# Check the arrangement: lane pairs, north band, tap SRAM at the east of the FIR array
set fir_top [expr {$core_y0 + $fir_share * ($core_y1 - $core_y0)}]
set faults {}
set previous_east ""
for {set lane 0} {$lane < 8} {incr lane 2} {
  set even [[dict get $arccos_srams $lane] getBBox]
  set odd [[dict get $arccos_srams [expr {$lane + 1}]] getBBox]
  if {[$even xMin] >= [$odd xMin]} {
    lappend faults "lane $lane SRAM is not west of lane [expr {$lane + 1}]'s"
  }
  if {$previous_east ne "" && [$even xMin] <= $previous_east} {
    lappend faults "lane pair $lane is not east of the pair before it"
  }
  set previous_east [$odd xMin]
  foreach box [list $even $odd] {
    if {[$box yMin] < $fir_top - $row_dbu} {
      lappend faults [format "an arccos SRAM of lanes %d and %d reaches into the FIR band at %.2f um" \
        $lane [expr {$lane + 1}] [um [$box yMin]]]
    }
  }
}
set box [$tap_sram getBBox]
if {[$box yMax] > $fir_top + $row_dbu} {
  lappend faults [format "the tap SRAM reaches %.2f um, above the FIR band's top at %.2f um" [um [$box yMax]] [um $fir_top]]
}
if {$core_x1 - [$box xMax] >= $keepout_um * $dbu} {
  lappend faults [format "the tap SRAM ends %.2f um short of the core's east edge" [um [expr {$core_x1 - [$box xMax]}]]]
}
result macro_arrangement [expr {[llength $faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $faults] ? [join $faults {, }] : \
    "lane pairs west to east, each even SRAM west of its partner, arccos SRAMs in the north band, tap SRAM at the east edge of the FIR band"}]

# Check the keep-out around every macro
# Rows are cut under each macro and its keep-out, which holds any legal placement out of it. A global placement
# is not legalized yet, so there only the rows are judged and the cells are named as not judged.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set margin [expr {round($keepout_um * $dbu)}]
set row_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend row_faults "[$row getName] by [plain_name $macro]"
    }
  }
}
set intruders {}
if {$stage ne "global"} {
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin && \
          [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        lappend intruders "[plain_name $inst] by [plain_name $macro]"
      }
    }
  }
}
set faults {}
if {[llength $row_faults]} {
  lappend faults "[llength $row_faults] rows inside a $keepout_um um keep-out: [join [lrange $row_faults 0 4] {, }]"
}
if {[llength $intruders]} {
  lappend faults "[llength $intruders] cells inside a $keepout_um um keep-out: [join [lrange $intruders 0 4] {, }]"
}
if {[llength $faults]} {
  result keepout FAIL [join $faults {; }]
} elseif {$stage eq "global"} {
  result keepout PASS "no row within $keepout_um um of a macro; cells not judged, since a global placement is not legalized"
} else {
  result keepout PASS "no row and no cell within $keepout_um um of a macro"
}

# Check row lengths beside the macros
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_um} {
    incr short_rows
  }
}
result rows [expr {$short_rows ? "FAIL" : "PASS"}] \
  [expr {$short_rows ? "$short_rows rows shorter than $min_row_um um" : "every row at least $min_row_um um long"}]

# Find the side and position of every signal pin
proc pin_side {box die corner_dbu} {
  set sides {}
  if {[$box yMax] == [$die yMax]} {
    lappend sides N
  }
  if {[$box yMin] == [$die yMin]} {
    lappend sides S
  }
  if {[$box xMin] == [$die xMin]} {
    lappend sides W
  }
  if {[$box xMax] == [$die xMax]} {
    lappend sides E
  }
  return $sides
}

proc expected_side {name} {
  if {[regexp {^(dac_data\[\d+\]|dac_valid|dac_stall)$} $name]} {
    return N
  } elseif {[regexp {^sym_} $name]} {
    return S
  } elseif {[regexp {^(ring_|scan_)} $name] || $name eq "rst_n"} {
    return W
  } elseif {$name eq "clk"} {
    return SW
  }
  return ""
}

set pin_faults {}
set positions {}
set south_x0 [expr {[$die xMin] + [$die dx] / 3}]
set south_x1 [expr {[$die xMax] - [$die dx] / 3}]
set corner_dbu [expr {round($corner_um * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
  }
  if {[llength $boxes] != 1} {
    lappend pin_faults "$name has [llength $boxes] placed shapes"
    continue
  }
  set box [lindex $boxes 0]
  set sides [pin_side $box $die $corner_dbu]
  set expected [expected_side $name]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$expected eq ""} {
    lappend pin_faults "$name has no side in the specification"
  } elseif {$expected eq "SW"} {
    set distance [expr {$centre_x - [$die xMin] + $centre_y - [$die yMin]}]
    if {![llength [lsearch -all -inline -regexp $sides {^[SW]$}]] || $distance > $corner_dbu} {
      lappend pin_faults [format "%s is %.2f um from the southwest corner on side %s" $name [um $distance] $sides]
    }
  } elseif {$expected ni $sides} {
    lappend pin_faults "$name is on side [expr {[llength $sides] ? $sides : {none}}], expected $expected"
  }
  if {[regexp {^sym_} $name] && ($centre_x < $south_x0 || $centre_x > $south_x1)} {
    lappend pin_faults [format "%s at %.2f um is outside the middle third of the south edge" $name [um $centre_x]]
  }
  foreach side $sides {
    dict lappend positions $side [list $name [expr {$side in {N S} ? $centre_x : $centre_y}]]
  }
}
result pin_sides [expr {[llength $pin_faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] {, }] : \
    "DAC bus and stall north, symbol link south centre, ring, scan and resets west, clk at the southwest corner"}]

# Read the pin order file
set order {}
set channel [open $flow_dir/$design/pin_order.cfg]
set edge ""
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSWE])$} $line -> edge]} {
    continue
  } elseif {$line eq "" || [string match #* $line]} {
    continue
  }
  dict lappend order $edge $line
}
close $channel

# Check the file's DAC order: lane 0 to 7 west to east, arm A bits before arm B bits, valid and stall between lanes 3 and 4
set order_faults {}
set north [expr {[dict exists $order N] ? [dict get $order N] : {}}]
set lanes_seen {}
set previous_bit -1
foreach name $north {
  if {[regexp {^dac_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 16}]
    set arm [expr {($bit % 16) / 8}]
    if {$previous_bit >= 0 && [expr {$previous_bit / 16}] > $lane} {
      lappend order_faults "pin_order.cfg puts lane $lane after lane [expr {$previous_bit / 16}]"
    } elseif {$previous_bit >= 0 && [expr {$previous_bit / 16}] == $lane && [expr {($previous_bit % 16) / 8}] > $arm} {
      lappend order_faults "pin_order.cfg puts an arm A bit of lane $lane after an arm B bit"
    }
    set previous_bit $bit
    dict incr lanes_seen $lane
  } elseif {$name in {dac_valid dac_stall}} {
    if {$previous_bit != 63} {
      lappend order_faults "pin_order.cfg does not put $name between lanes 3 and 4"
    }
  }
}
if {[dict size $lanes_seen] != 8 || [llength [lsearch -all -regexp $north {^dac_data}]] != 128} {
  lappend order_faults "pin_order.cfg holds [llength [lsearch -all -regexp $north {^dac_data}]] dac_data pins, expected 128"
}

# Compare the placed order on every edge with the file
foreach edge {N S W} {
  set listed [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
  set placed [expr {[dict exists $positions $edge] ? [dict get $positions $edge] : {}}]
  set placed_names {}
  foreach item [lsort -integer -index 1 $placed] {
    if {[lindex $item 0] in $listed} {
      lappend placed_names [lindex $item 0]
    }
  }
  if {$placed_names ne $listed} {
    for {set index 0} {$index < [llength $listed]} {incr index} {
      if {[lindex $placed_names $index] ne [lindex $listed $index]} {
        break
      }
    }
    lappend order_faults "edge $edge departs from pin_order.cfg at position $index: [lindex $placed_names $index] where the file has [lindex $listed $index]"
  }
}
result pin_order [expr {[llength $order_faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $order_faults] ? [join $order_faults {, }] : \
    "every edge in the order of pin_order.cfg, dac_data lane 0 to lane 7 west to east, arm A before arm B"}]

# Check the routing layers that the settings name
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
set layer_settings 0
foreach file [lsort [concat [glob -nocomplain $flow_dir/lib/*.tcl] [glob -nocomplain $flow_dir/$design/*.tcl]]] {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    set names {}
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      incr layer_settings
      foreach {option value} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
        if {![regexp {^(M\d+)-(M\d+)$} $value -> bottom top]} {
          lappend layer_faults "$file:$number: can't read the layer range $value"
          continue
        }
        lappend names $bottom $top
      }
      if {![llength $names]} {
        lappend layer_faults "$file:$number: set_routing_layers names no signal range"
      }
    }
    foreach {option value} [regexp -all -inline -- {-(?:max_routing_layer|top_routing_layer)\s+(\S+)} $line] {
      if {[regexp {^M\d+$} $value]} {
        lappend names $value
      } else {
        lappend layer_faults "$file:$number: can't read the layer $value"
      }
    }
    foreach name $names {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        lappend layer_faults "$file:$number: unknown layer $name"
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "$file:$number: signal layer $name above $top_signal_layer"
      }
    }
  }
  close $channel
}
if {!$layer_settings} {
  lappend layer_faults "no set_routing_layers in $flow_dir"
}
result routing_layers [expr {[llength $layer_faults] ? "FAIL" : "PASS"}] \
  [expr {[llength $layer_faults] ? [join $layer_faults {, }] : \
    "every routing layer setting ($layer_settings set_routing_layers) at $top_signal_layer or below"}]

# Check that every flip-flop is a scan flip-flop
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops "[plain_name $inst] ([$master getName])"
  }
}
if {![llength $scan_flops] || [llength $plain_flops]} {
  result scan_flops FAIL "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 4] {, }]"
} else {
  result scan_flops PASS "[llength $scan_flops] flip-flops, every one SDFH"
}

# Read the clock ports of the constraints
set clock_ports {}
set channel [open constraints/${design}_func.sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+).*\[get_ports\s+\{?(\w+)\}?\]} $line -> clock port]} {
    dict set clock_ports $port $clock
  }
}
close $channel

# Trace the scan chains once they are stitched
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  set chain_status "NOT RUN"
  result scan_chains "NOT RUN" "no scan input is connected yet, so the chains were not checked"
  finish
}

set chain_faults {}
set chained {}
set first_stages {}
foreach inst $scan_flops {
  if {[is_first_stage $inst $reset_ports]} {
    lappend first_stages [plain_name $inst]
  }
}
if {[llength $first_stages] < [llength $reset_ports]} {
  lappend chain_faults "found [llength $first_stages] first stages of a crossing, fewer than the reset synchronizers"
}
set summary {}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set expected_port [expr {$chain < $clk_chains ? "clk" : "ring_clk"}]
  set trace [trace_chain $block $chain [llength $scan_flops]]
  set flops [dict get $trace flops]
  if {[dict get $trace fault] ne ""} {
    lappend chain_faults "chain $chain: [dict get $trace fault]"
  } elseif {[dict get $trace end] ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at [dict get $trace end]"
  }
  if {![llength $flops]} {
    lappend chain_faults "chain $chain holds no flop"
    continue
  }
  set ports {}
  foreach flop $flops {
    dict set ports [clock_port_of [[$flop findITerm CLK] getNet]] 1
    dict set chained $flop 1
  }
  set ports [dict keys $ports]
  if {[llength $ports] != 1 || [lindex $ports 0] ne $expected_port} {
    lappend chain_faults "chain $chain is clocked from [join $ports {, }], expected $expected_port alone"
  }
  set last [plain_name [lindex $flops end]]
  if {$last in $first_stages} {
    lappend chain_faults "chain $chain ends on $last, the first stage of a crossing"
  }
  set clock [expr {[dict exists $clock_ports [lindex $ports 0]] ? [dict get $clock_ports [lindex $ports 0]] : "no SDC clock"}]
  lappend summary "[llength $flops] on $clock"
  puts "check_floorplan: chain $chain, [llength $flops] flops on [join $ports {, }], last [plain_name [lindex $flops end]]"
}
set outside [expr {[llength $scan_flops] - [dict size $chained]}]
if {$outside} {
  lappend chain_faults "$outside scan flops are on no chain"
}

# Check that every scan enable comes from scan_en through buffers
set enable_faults 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match INV* [[[$driver getInst] getMaster] getName]] || ![is_repeater [$driver getInst]]} {
      set net "NULL"
      break
    }
    set net [[pin_of [$driver getInst] INPUT] getNet]
  }
  if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    incr enable_faults
  }
}
if {$enable_faults} {
  lappend chain_faults "$enable_faults scan enables do not come from scan_en through buffers"
}
puts "check_floorplan: [llength $first_stages] first stages of a crossing, from a reset pin or a flop of the other clock"
if {[llength $chain_faults]} {
  set chain_status FAIL
  result scan_chains FAIL [join [lrange $chain_faults 0 9] {, }]
} else {
  set chain_status PASS
  result scan_chains PASS "9 chains ([join $summary {, }]), one clock each, none ending on one of the [llength $first_stages] first stages of a crossing"
}
finish
