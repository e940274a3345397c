# Field mapper floorplan

source flow/lib/open.tcl
read_verilog $out_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Swap in scan flip-flops before the core is sized
source flow/lib/scan_swap.tcl

# Measure the standard cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Draw the frozen outline
set width $die_width
set height $die_height
set margin $core_margin
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
  $width $height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Unit areas by instance path
# Names are compared without the escapes that the netlist reader keeps in front of brackets.
proc path_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc unit_area {prefixes} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set path [path_of $inst]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $path]} {
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Bands: the FIR array in the south, the lanes in the north
# The ring node and configuration registers take a strip at the west of the north band, beside their pins, and the
# turn count takes a channel between lanes 3 and 4. Both widths follow their cell area at the band density.
set lanes 8
set band_density 0.6
set fir_top [snap [expr {$core_y0 + $fir_band_fraction * $core_height}] $row_height $core_y0]
set north_height [expr {$core_y1 - $fir_top}]
set ring_units {u_ring_node. u_config. u_ring_reset.}
set ring_width [expr {max(5.0, [unit_area $ring_units] / ($north_height * $band_density))}]
set turn_width [expr {max(5.0, [unit_area u_unwrap.] / ($north_height * $band_density))}]
set lane_width [expr {($core_width - $ring_width - $turn_width) / $lanes}]
set lane_x0 {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_x0 + $ring_width + $lane * $lane_width}]
  if {$lane >= $lanes / 2} {
    set x [expr {$x + $turn_width}]
  }
  lappend lane_x0 $x
}
set turn_x0 [expr {[lindex $lane_x0 [expr {$lanes / 2 - 1}]] + $lane_width}]
set keepout 1.0

# Macro rows sit on multiples of eight rows (2.16 um), which also puts the macros' M4 pins on the M4 tracks.
set macro_pitch [expr {8 * $row_height}]

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc lane_of {name} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    error "$name has no lane index"
  }
  return $lane
}

# Place the tap SRAM at the east edge of the FIR array, pins facing west
set tap_sram [macros_of fakeram7_256x32]
if {[llength $tap_sram] != 1} {
  error "expected one fakeram7_256x32, found [llength $tap_sram]"
}
set tap_master [[lindex $tap_sram 0] getMaster]
set tap_sram_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_sram_height [ord::dbu_to_microns [$tap_master getHeight]]
set tap_sram_x [expr {$core_x0 + floor(($core_width - $tap_sram_width) / $site_width) * $site_width}]
set tap_sram_y [snap [expr {($core_y0 + $fir_top - $tap_sram_height) / 2}] $macro_pitch $core_y0]
place_macro -macro_name [[lindex $tap_sram 0] getName] -location [list $tap_sram_x $tap_sram_y] -orientation R0

# Place the arccos SRAMs in two staggered rows, each pair of lanes sharing a span
# The even lane's SRAM is mirrored at the west of the span and the odd lane's sits at the east, so both pin edges
# face the middle of the span and the logic of each lane has the rest of the span in front of its pins.
set arccos_srams [macros_of fakeram7_64x28]
if {[llength $arccos_srams] != $lanes} {
  error "expected $lanes fakeram7_64x28, found [llength $arccos_srams]"
}
set lower_row_y [snap [expr {$fir_top + 0.55 * $north_height}] $macro_pitch $core_y0]
foreach sram $arccos_srams {
  set lane [lane_of [$sram getName]]
  set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
  set span_x0 [lindex $lane_x0 [expr {$lane - $lane % 2}]]
  set span_x1 [expr {[lindex $lane_x0 [expr {$lane - $lane % 2 + 1}]] + $lane_width}]
  if {$lane % 2 == 0} {
    set x [snap [expr {$span_x0 + $keepout}] $site_width $core_x0]
    set y $lower_row_y
    set orientation MY
  } else {
    set x [snap [expr {$span_x1 - $keepout - $sram_width}] $site_width $core_x0]
    set y [expr {$lower_row_y + ceil(($sram_height + 2 * $keepout) / $macro_pitch) * $macro_pitch}]
    set orientation R0
  }
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
}
puts [format "Floorplan: lane columns %.2f um, lane pair spans %.2f um, ring strip %.2f um, turn channel %.2f um" \
  $lane_width [expr {2 * $lane_width}] $ring_width $turn_width]

# Cut rows around the macros, drop short rows and add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

# Read the pin order file
set pin_order_file flow/$design/pin_order.cfg
set edges {}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^#([NSWE])$} $line -> edge]} {
    continue
  } elseif {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  dict lappend edges $edge [string trim $line]
}
close $channel

proc place_pins_along {pins layer fixed from to horizontal} {
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach pin $pins {
    if {$horizontal} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# North: each lane's DAC pins over its own column, valid and stall at the centre
set north_pins [dict get $edges N]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_pins {}
  foreach pin $north_pins {
    if {[regexp {^dac_data\[(\d+)\]$} $pin -> bit] && $bit / 16 == $lane} {
      lappend lane_pins $pin
    }
  }
  set column_x0 [lindex $lane_x0 $lane]
  place_pins_along $lane_pins M5 $height [expr {$column_x0 + 0.1 * $lane_width}] \
    [expr {$column_x0 + 0.9 * $lane_width}] 1
}
set centre [expr {$turn_x0 + $turn_width / 2}]
set middle_pins [lsearch -all -inline -not -glob $north_pins dac_data*]
place_pins_along $middle_pins M5 $height [expr {$centre - 0.5}] [expr {$centre + 0.5}] 1

# South: the clock at the west corner, the symbol link at the centre
set south_pins [dict get $edges S]
place_pin -pin_name clk -layer M5 -location [list [expr {$core_x0 + 0.5}] 0] -force_to_die_boundary
set symbol_pins [lsearch -all -inline -not -exact $south_pins clk]
set centre [expr {$core_x0 + $core_width / 2}]
place_pins_along $symbol_pins M5 0 [expr {$centre - 5}] [expr {$centre + 5}] 1

# West: the reset at the south end, then scan and the ring beside the ring strip
set west_pins [dict get $edges W]
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$core_y0 + 0.5}]] -force_to_die_boundary
set other_pins [lsearch -all -inline -not -exact $west_pins rst_n]
place_pins_along $other_pins M4 0 [expr {$fir_top + 2}] [expr {$core_y1 - 2}] 0

# Group units into regions that follow the data flow
# The regions guide global placement only. Placement removes them afterwards, so that repair buffers and the clock
# tree can use every row.
proc add_region {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set path [path_of $inst]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $path]} {
        $group addInst $inst
        incr members
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name matches no cell of [join $prefixes {, }]"
  }
  puts [format "Region %-12s %7.2f %7.2f %7.2f %7.2f %7d cells %5.1f%% of its box" $name $x0 $y0 $x1 $y1 $members \
    [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Ring node and configuration registers, and the turn count
add_region ring $core_x0 $fir_top [lindex $lane_x0 0] $core_y1 $ring_units
add_region turn $turn_x0 $fir_top [expr {$turn_x0 + $turn_width}] $core_y1 [list u_unwrap.]

# Lane columns, lane 0 at the west
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column_x0 [lindex $lane_x0 $lane]
  add_region lane_$lane $column_x0 $fir_top [expr {$column_x0 + $lane_width}] $core_y1 \
    [list "g_lane\[$lane\].u_cordic." "g_lane\[$lane\].u_arccos." "g_lane\[$lane\].u_drive."]
}

# Broadcast registers in columns, tap 0 at the west
# Each tap's registers sit in their own column of the band, and the register of the pair of taps t - 1 and t sits
# above them between columns t - 1 and t, so every broadcast to the lane rows runs north and south.
proc indices_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [path_of $inst] -> index]} {
      dict set found $index 1
    }
  }
  return [lsort -integer [dict keys $found]]
}

proc add_broadcast_columns {x0 y0 x1 y1} {
  set taps [indices_of {^u_taps\.g_tap\[(\d+)\]\.}]
  set pairs [indices_of {^u_fir\.u_pairs\.g_pair\[(\d+)\]\.}]
  if {![llength $taps]} {
    add_region taps $x0 $y0 $x1 $y1 [list u_taps.]
    return
  }
  set tap_area [unit_area u_taps.g_tap]
  set pair_area [unit_area u_fir.u_pairs.g_pair]
  set split [expr {$y0 + ($y1 - $y0) * $tap_area / ($tap_area + $pair_area)}]
  set column_width [expr {($x1 - $x0) / [llength $taps]}]
  foreach tap $taps {
    set column_x0 [expr {$x0 + $tap * $column_width}]
    add_region tap_$tap $column_x0 $y0 [expr {$column_x0 + $column_width}] $split [list "u_taps.g_tap\[$tap\]."]
  }
  foreach pair $pairs {
    set column_x0 [expr {$x0 + ($pair - 0.5) * $column_width}]
    add_region pair_$pair $column_x0 $split [expr {$column_x0 + $column_width}] $y1 [list "u_fir.u_pairs.g_pair\[$pair\]."]
  }
}

# FIR lane rows, lane 0 at the south, with the tap registers between rows 3 and 4
# Each row's height follows its cell area. The logic that no region holds (symbol history, tap pairs, loader, glue)
# gets open strips on both sides of the tap band, where the broadcast starts, and below the lane columns.
set fir_x1 [expr {$tap_sram_x - $keepout}]
set fir_width [expr {$fir_x1 - $core_x0}]
set row_areas {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend row_areas [unit_area [list "u_fir.g_lane\[$lane\].u_lane."]]
}
set tap_area [unit_area {u_taps.g_tap u_fir.u_pairs.g_pair}]
set shared_area [expr {$cell_area - [unit_area [concat $ring_units u_unwrap. g_lane u_fir.g_lane u_taps.g_tap u_fir.u_pairs.g_pair]]}]
if {$tap_area == 0} {
  set tap_area [unit_area u_taps.]
  set shared_area [expr {$shared_area - $tap_area}]
}
set south_height [expr {$fir_top - $core_y0}]
set strip [expr {$shared_area / ($fir_width * $band_density) / 3}]
set row_scale [expr {($south_height - 3 * $strip) / ($tap_area + [tcl::mathop::+ {*}$row_areas])}]
puts [format "Floorplan: shared logic %.1f um2 in three strips of %.2f um" $shared_area $strip]
set y $core_y0
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    set band [expr {$tap_area * $row_scale}]
    add_broadcast_columns $core_x0 [expr {$y + $strip}] $fir_x1 [expr {$y + $strip + $band}]
    set y [expr {$y + 2 * $strip + $band}]
  }
  set band [expr {[lindex $row_areas $lane] * $row_scale}]
  add_region fir_lane_$lane $core_x0 $y $fir_x1 [expr {$y + $band}] [list "u_fir.g_lane\[$lane\].u_lane."]
  set y [expr {$y + $band}]
}

write_db $out_dir/2_floorplan.odb
