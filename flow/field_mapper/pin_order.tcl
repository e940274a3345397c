# Field mapper pin order

# Count the lanes and their bits
set lanes 8
set lane_bits 16
set output_file [expr {$argc > 0 ? [lindex $argv 0] : "flow/field_mapper/pin_order.cfg"}]
set channel [open $output_file w]
puts $channel "# Field mapper pin order, written by flow/field_mapper/pin_order.tcl"

# North edge, west to east: the DAC bus in the gearbox's lane order, valid and stall at the centre
puts $channel "#N"
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    puts $channel "dac_valid"
    puts $channel "dac_stall"
  }
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    puts $channel "dac_data\[[expr {$lane * $lane_bits + $bit}]\]"
  }
}

# South edge, west to east: the clock at the west corner, the symbol link at the centre
puts $channel "#S"
puts $channel "clk"
puts $channel "sym_valid"
for {set bit 0} {$bit < 8} {incr bit} {
  puts $channel "sym_data\[$bit\]"
}
puts $channel "sym_ready"

# West edge, south to north: the reset at the south end, then scan and the ring
puts $channel "#W"
puts $channel "rst_n"
puts $channel "scan_en"
puts $channel "scan_mode"
for {set chain 0} {$chain < 9} {incr chain} {
  puts $channel "scan_in\[$chain\]"
  puts $channel "scan_out\[$chain\]"
}
puts $channel "ring_rst_n"
puts $channel "ring_clk"
puts $channel "ring_in_valid"
for {set bit 0} {$bit < 8} {incr bit} {
  puts $channel "ring_in_data\[$bit\]"
}
puts $channel "ring_out_valid"
for {set bit 0} {$bit < 8} {incr bit} {
  puts $channel "ring_out_data\[$bit\]"
}
close $channel
puts "Wrote $output_file"
