# Field mapper constraints common to both modes

# Clock uncertainty
lassign [lmap ns [grade_limit timing.clock clk $sdc_mode uncertainty_ns] {grade_ps $ns}] hold_uncertainty setup_uncertainty
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads at the boundary
# A session that writes the block's timing views sets timing_view and leaves the driving cell out, because the view
# would count it into every arc and the level above adds its own driver.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell [grade_limit timing.port * $sdc_mode driver] -pin Y [all_inputs]
}
set_load [grade_limit timing.port * $sdc_mode load_ff] [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# Budgets against the mean clock arrival
# Each port group takes its budget from the mode in which it carries data, and keeps it in the other mode.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
lassign [grade_budget ring_in_data func input] budget_min budget_max
set_input_delay {*}$ring_outside -max $budget_max $ring_inputs
set_input_delay {*}$ring_outside -min $budget_min $ring_inputs
lassign [grade_budget ring_out_data func output] budget_min budget_max
set_output_delay {*}$ring_outside -max $budget_max $ring_outputs
set_output_delay {*}$ring_outside -min $budget_min $ring_outputs

# Symbol link from the framer
# Every port keeps its budget in both modes, so that no endpoint is left unconstrained in either. The mode files cut
# the ports that carry no transfers in their mode.
set symbol_inputs [get_ports {sym_valid sym_data[*]}]
lassign [grade_budget sym_data func input] budget_min budget_max
set_input_delay {*}$clk_outside -max $budget_max $symbol_inputs
set_input_delay {*}$clk_outside -min $budget_min $symbol_inputs
lassign [grade_budget sym_ready func output] budget_min budget_max
set_output_delay {*}$clk_outside -max $budget_max [get_ports sym_ready]
set_output_delay {*}$clk_outside -min $budget_min [get_ports sym_ready]

# DAC bus to the gearbox
set dac_outputs [get_ports {dac_valid dac_data[*]}]
lassign [grade_budget dac_stall func input] budget_min budget_max
set_input_delay {*}$clk_outside -max $budget_max [get_ports dac_stall]
set_input_delay {*}$clk_outside -min $budget_min [get_ports dac_stall]
lassign [grade_budget dac_data func output] budget_min budget_max
set_output_delay {*}$clk_outside -max $budget_max $dac_outputs
set_output_delay {*}$clk_outside -min $budget_min $dac_outputs

# Scan chains, eight on clk and one on ring_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
lassign [grade_budget scan_in shift input] budget_min budget_max
set_input_delay {*}$clk_outside -max $budget_max $clk_scan_inputs
set_input_delay {*}$clk_outside -min $budget_min $clk_scan_inputs
set_input_delay {*}$ring_outside -max $budget_max [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min $budget_min [get_ports {scan_in[8]}]
lassign [grade_budget scan_out shift output] budget_min budget_max
set_output_delay {*}$clk_outside -max $budget_max $clk_scan_outputs
set_output_delay {*}$clk_outside -min $budget_min $clk_scan_outputs
set_output_delay {*}$ring_outside -max $budget_max [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min $budget_min [get_ports {scan_out[8]}]

# Crossings between clk and ring_clk
# Every path between the clocks ends in a two-flop synchronizer or on a word that the handshake holds for two ring_clk
# periods before it is sampled, so the path is bounded to one clk period to keep its skew small.
set crossing_bound [grade_ps [grade_value timing max_delay_ns]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks have no fixed phase, so a hold check across them has no meaning. The synchronizers cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# An input delay of zero against each reset's own clock gives the bound below a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asynchronous at the pins and enter only their three-stage synchronizers, so they are bounded to one
# clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# A reset pin is asynchronous, so no hold check applies to it.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
