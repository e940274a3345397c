# Field mapper detailed routing

source flow/lib/open.tcl
source flow/lib/route_gate.tcl
read_db $out_dir/6_1_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "6_1_grt.odb holds no global routes"
}

# Route on the global routes' layers
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
write_db $out_dir/6_route_unfilled.odb

# Stop on any violation that the router left
if {![file exists $out_dir/reports/route_drc.rpt]} {
  error "the router wrote no violation report"
}
set channel [open $out_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Routing: $violations violations left by the router"
if {$violations > 0} {
  write_db $out_dir/6_route_failed.odb
  error "detailed routing left $violations violations"
}

# Fill the rows and connect the supplies of every cell
# Plain fillers only: a decap cell placed after routing can break the spacing to the wires above it.
# Each threshold flavour's implant takes fillers of its own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out_dir/6_route.odb
