# Field mapper constraints, scan shift mode

# Grade limits
source constraints/field_mapper_limits.tcl

# Clocks
create_clock -name clk -period [grade_period clk shift] [get_ports clk]
create_clock -name ring_clk -period [grade_period ring_clk shift] [get_ports ring_clk]

# Mode
# Shift mode holds scan shift and the test enable of every clock gate high. The flow's own repair session leaves the
# test enable free (::scan_mode_free), since OpenROAD passes no clock edge through a clock gate whose test enable is
# held at 1 and would then leave every gated register, and the chain heads among them, untimed; sign-off reads the
# constraints as written.
set_case_analysis 1 [get_ports scan_en]
if {![info exists ::scan_mode_free] || !$::scan_mode_free} {
  set_case_analysis 1 [get_ports scan_mode]
}

# Boundary, derates, port budgets and crossings
set sdc_mode shift
source constraints/field_mapper_common.tcl

# Functional ports
# In scan shift the symbol link, the stall and the DAC bus carry no transfers, and every flip-flop takes its scan
# input, so their paths are cut in this mode.
set_false_path -from [get_ports {sym_valid sym_data[*] dac_stall}]
set_false_path -to [get_ports {sym_ready dac_valid dac_data[*]}]
