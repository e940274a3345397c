# Field mapper clock tree

source flow/lib/open.tcl
source flow/lib/clock_balance.tcl
read_db $out_dir/4_place.odb
read_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires run on M5 and above, whose resistance is well under the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# Clock cells
set trunk_cell BUFx24_ASAP7_75t_SL
set leaf_cell BUFx4f_ASAP7_75t_SL
set sram_leaf_cell BUFx12_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
# The tree builder skips a net that one of its own buffers drives (CTS-0105), so no cell that the script places,
# the leaf buffers included, may be in its list.
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L

# Registers a leaf driver serves, and the half perimeter in um that they may span
set leaf_size 24
set leaf_span 30.0

# Split every clock gate into copies that each drive one cluster of its registers
# The clock gates are the last level above the registers. A gate with more registers than a leaf serves gets a copy
# for each further cluster, with the same enable and test enable, so every leaf net is short and needs no buffer.
set gate_master [[ord::get_db] findMaster $gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  set clusters [split_by_location $registers $leaf_size $leaf_span]
  $gate swapMaster $gate_master
  place_at $gate [pins_centre [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy [pins_centre $cluster]
    incr copies
  }
}
puts "Clock tree: [llength $gates] clock gates as $gate_cell, $copies copies added"

# Give the ungated registers and each SRAM a leaf buffer
# The buffer stands in the place of a clock gate, so these sinks sit as deep in the tree as the gated registers.
set clock_net [$block findNet clk]
set ungated {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } elseif {![is_clock_gate $inst]} {
    lappend ungated $iterm
  }
}
set leaf_groups [split_by_location $ungated $leaf_size $leaf_span]
foreach sram $srams {
  lappend leaf_groups [list $sram]
}
# An SRAM's clock pin takes 25 fF, so its leaf buffer is a larger one.
foreach cluster $leaf_groups {
  set cell [expr {[[[[lindex $cluster 0] getInst] getMaster] isBlock] ? $sram_leaf_cell : $leaf_cell}]
  insert_buffer -buffer_cell $cell -net clk -load_pins [find_pins $cluster] -location [pins_centre $cluster] \
    -buffer_name clk_leaf -net_name clk_leaf_net
}
puts "Clock tree: [llength $ungated] ungated registers and [llength $srams] SRAMs on [llength $leaf_groups] leaf buffers"

# Buffer the enables, which now reach every copy of their clock gate
estimate_parasitics -placement
repair_design

# Sort the root's sinks into clusters that follow the floorplan
# The FIR band and the lane band are each split into four columns, one per lane pair span, so each cluster holds one
# quarter of a band.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x0}]
set core_height [expr {[microns [$core yMax]] - $core_y0}]
set fir_top [expr {$core_y0 + $fir_band_fraction * $core_height}]
set columns 4
set clusters {}
foreach iterm [$clock_net getITerms] {
  lassign [inst_centre [$iterm getInst]] x y
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / ($core_width / $columns))))}]
  set band [expr {$y < $fir_top ? "fir" : "lanes"}]
  dict lappend clusters ${band}_$column $iterm
}

# Place a tap buffer at the centre of each cluster
# The buffer takes the name given with a number appended, so each one is kept by the name it gets. Nets are named
# apart from buffers, since a parasitics file would read a net's node such as clk_leaf11224:73 as a buffer's pin.
set tap_buffers {}
set tap_pins {}
foreach name [lsort [dict keys $clusters]] {
  set sinks [dict get $clusters $name]
  set centre [pins_centre $sinks]
  set buffer [get_full_name [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins [find_pins $sinks] \
    -location $centre -buffer_name clk_tap_$name -net_name clk_tap_${name}_net]]
  dict set tap_buffers $name $buffer
  lappend tap_pins $buffer/A
  puts [format "Clock tree: tap %-8s %4d sinks at %6.1f %6.1f um" $name [llength $sinks] {*}$centre]
}

# Drive the taps of each band from a branch buffer at their centre, and reach the branches from the clock pin
# Splitting the taps between two branch buffers keeps each one's load small, so their output edges stay sharp.
set branch_buffers {}
set branch_pins {}
foreach band {fir lanes} {
  set pins {}
  set inputs {}
  dict for {name buffer} $tap_buffers {
    if {[string match ${band}_* $name]} {
      lappend pins $buffer/A
      lappend inputs [[$block findInst $buffer] findITerm A]
    }
  }
  set buffer [get_full_name [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins [get_pins $pins] \
    -location [pins_centre $inputs] -buffer_name clk_branch_$band -net_name clk_branch_${band}_net]]
  lappend branch_buffers $buffer
  lappend branch_pins $buffer/A
  puts [format "Clock tree: branch %-6s at %6.1f %6.1f um" $band {*}[pins_centre $inputs]]
}
set branch_inputs {}
foreach buffer $branch_buffers {
  lappend branch_inputs [[$block findInst $buffer] findITerm A]
}
set centre [pins_centre $branch_inputs]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMin]]
set halfway [list [expr {($pin_x + [lindex $centre 0]) / 2}] [expr {($pin_y + [lindex $centre 1]) / 2}]]
set middle_buffer [get_full_name [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins [get_pins $branch_pins] \
  -location $halfway -buffer_name clk_trunk -net_name clk_trunk_net]]
set first_buffer [get_full_name [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins [get_pins $middle_buffer/A] \
  -location [list [expr {$pin_x + 1.0}] [expr {$pin_y + 2.0}]] -buffer_name clk_root -net_name clk_root_net]]
puts [format "Clock tree: trunk buffer at %.1f %.1f um" {*}$halfway]

# Give the trunk three times the minimum width and twice the minimum spacing
# The sign-off deck forbids a wire width that is an even multiple of the layer's minimum (M4.W.3 to M7.W.3).
create_ndr -name clock_trunk -width {M4:M5 0.072 M6:M7 0.096} -spacing {M4:M5 0.048 M6:M7 0.064}
foreach buffer [concat $first_buffer $middle_buffer $branch_buffers] {
  assign_ndr -ndr clock_trunk -net [[[[$block findInst $buffer] findITerm Y] getNet] getName]
}

# Build the tree from each tap to its clock gates and leaf buffers, and the ring clock's tree
# The tap buffers are not in the builder's list, so it takes their nets as roots and leaves the trunk as it is.
set tree_nets {}
foreach buffer [dict values $tap_buffers] {
  lappend tree_nets [[[[$block findInst $buffer] findITerm Y] getNet] getName]
}
lappend tree_nets ring_clk
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
write_db $out_dir/5_1_cts_tree.odb
check_tap_trees [dict values $tap_buffers]

# Balance every leaf group to the latest one
# A group is the registers behind one clock gate or leaf buffer. An earlier group gets a chain of small buffers ahead
# of its gate or buffer. On this tree at SS the first buffer of a chain adds about 30 ps and each further one about
# 19 ps. A chain also lightens the net above it, which makes every group on that net earlier, so four passes each
# add what is still missing, rounding down, and the target follows the latest group down but never up.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set entry [$inst findITerm CLK]
  } elseif {[string match clk_leaf* [$inst getName]]} {
    set entry [$inst findITerm A]
  } else {
    continue
  }
  set sinks [clock_sinks_below $entry]
  if {[llength $sinks]} {
    lappend groups [list $entry $sinks 0]
  }
}
set means {}
foreach group $groups {
  lappend means [group_mean_arrival [lindex $group 1]]
}
set target [tcl::mathfunc::max {*}$means]
set first_delay 30.0
set next_delay 19.0
puts [format "Clock tree: %d groups, means from %.1f to %.1f ps" [llength $groups] [tcl::mathfunc::min {*}$means] $target]
for {set pass 1} {$pass <= 4} {incr pass} {
  set target [expr {min($target, [tcl::mathfunc::max {*}$means])}]
  set added 0
  set next_groups {}
  foreach group $groups mean $means {
    lassign $group entry sinks chain
    set shortfall [expr {$target - $mean}]
    if {$chain == 0} {
      set count [expr {$shortfall < $first_delay - $next_delay / 4 ? 0 : 1 + int(floor(($shortfall - $first_delay) / $next_delay + 0.25))}]
    } else {
      set count [expr {max(0, int(floor($shortfall / $next_delay + 0.25)))}]
    }
    if {$count > 0} {
      set entry [delay_clock_entry $entry $count $delay_cell]
      incr chain $count
      incr added $count
    }
    lappend next_groups [list $entry $sinks $chain]
  }
  set groups $next_groups
  estimate_parasitics -placement
  set means {}
  foreach group $groups {
    lappend means [group_mean_arrival [lindex $group 1]]
  }
  puts [format "Clock tree: balancing pass %d to %.1f ps, %d delay buffers, group means from %.1f to %.1f ps" $pass \
    $target $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
write_db $out_dir/5_2_cts_balanced.odb

# Legalize the clock cells
detailed_placement
check_placement

# Read the constraints again, now that port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
estimate_parasitics -placement
report_clock_figures $out_dir/reports/cts_tree.txt

# Repair setup at SS, then hold at SS and FF
repair_timing -setup -setup_margin 10 -repair_tns 50
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
report_clock_figures $out_dir/reports/cts.txt
report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 > $out_dir/reports/cts_setup_path.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $out_dir/reports/cts_hold_path.txt

write_db $out_dir/5_3_cts_func.odb
