# Field mapper hold repair in scan shift

source flow/lib/open.tcl
read_db $out_dir/5_3_cts_func.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the constraints once the tree has parasitics
# The port budgets take their reference register from the tree's mean arrival when the constraints are read, so
# the parasitics come first and are estimated again after the constraints' loads.
# The clock gates' test enable stays free in this session (see the mode's constraints), so that OpenROAD passes the
# clock through them and times the scan inputs of gated registers.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::scan_mode_free 1
read_sdc constraints/${design}_shift.sdc
estimate_parasitics -placement

proc report_shift_hold {label} {
  puts [format "Scan shift %s: worst hold slack at SS %.1f ps, at FF %.1f ps" $label \
    [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
}

# Repair hold with the mode's own constraints
# The functional constraints cut the scan inputs, so their paths to the first flip-flop of each chain are repaired
# only here and in the shift round of the ECO. The wide margin leaves room for the routing's delays.
report_shift_hold "before repair"
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift_hold "after repair"

write_db $out_dir/5_cts.odb
