# Field mapper constraints, functional mode

# Grade limits
source constraints/field_mapper_limits.tcl

# Clocks
create_clock -name clk -period [grade_period clk func] [get_ports clk]
create_clock -name ring_clk -period [grade_period ring_clk func] [get_ports ring_clk]

# Mode
# Functional mode holds scan shift and the test enable of every clock gate low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Boundary, derates, port budgets and crossings
set sdc_mode func
source constraints/field_mapper_common.tcl

# Scan ports
# Scan data moves only in shift mode. Here scan_in reaches only scan inputs whose enable is held low, and scan_out
# feeds no receiver, so their paths are cut in this mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
