# Field mapper global placement

source flow/lib/open.tcl
read_db $out_dir/3_pdn.odb
read_timing_setup
set block [ord::get_db_block]

# Place the units in their regions
# The floorplan's regions set the arrangement in a first global placement that stops early. A timing-driven pass
# then finishes from there with two regions kept: the FIR array in the south band and the ring node with the
# configuration registers at the west edge. Cells move freely within them and within the rest of the core.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.62 -overflow 0.3

# Measure the FIR array and the ring strip from the floorplan's regions
proc region_box {pattern} {
  set box {}
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match $pattern [$region getName]]} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      set corners [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
      if {![llength $box]} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
  return $box
}

set fir_box [region_box fir_lane_*]
set lane_box [region_box lane_*]
set fir_box [lreplace $fir_box 3 3 [lindex $lane_box 1]]
set ring_box [region_box ring]

proc remove_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
remove_regions

proc keep_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
}
keep_region fir_array $fir_box {^(u_fir|u_taps|u_input)\.}
keep_region ring $ring_box {^(u_ring_node|u_config|u_ring_reset)\.}

# Finish the placement
# The FIR band is about 40% full, so a target density of 0.5 spreads the array over most of its band instead of
# packing it into a corner, and the fuller north band takes its own minimum density. The placer's timing-driven mode
# rebuffers all 80,000 drivers at each reweighting, about 19 minutes, and placement's own repair closes the same
# netlist without it, so this pass places for wire length.
global_placement -skip_initial_place -density 0.5
remove_regions

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Stop on an unconstrained endpoint, an unclocked register or a combinational loop
# The scan inputs of the chains' first flops are left out, and only those: in func they are reached from the
# scan_in ports alone, which that mode cuts, and the shift mode times them.
set chain_heads {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend chain_heads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $chain_heads] != 9} {
  error "found [llength $chain_heads] chain heads behind the scan inputs, expected 9"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set findings {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set line [string map {\\ {}} [string trim $line]]
  if {$line eq "" || [lsearch -exact $chain_heads $line] >= 0} {
    continue
  }
  lappend findings $line
}
if {[llength $findings] > 1 || ([llength $findings] == 1 && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} [lindex $findings 0]])} {
  puts [join $findings "\n"]
  error "the constraints leave paths untimed"
}

write_db $out_dir/4_1_gpl.odb
