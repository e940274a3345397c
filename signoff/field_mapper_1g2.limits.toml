# Field mapper, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# The grade is the same design, about 81,000 cells at synthesis; this is the ceiling
cells = 162000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets keep the base grade's share of the period
# Symbol link from the framer, two blocks away, both directions
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Registered stall from the abutting gearbox
[[timing.port]]
name = "dac_stall"
modes = ["func"]
input_ns = [0.0, 0.291]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# DAC bus to the abutting gearbox
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Ring data ports; ring_clk and ring_rst_n are not among them
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clocks, resets and scan controls: driver and load only
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeram7_256x32 = 1.5

# Sustained workload: eight samples every cycle, no bubbles while unstalled
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# The base grade's outline and pins, so that the grade drops into the same place: 191.16 x 127.44 um
[[goal]]
figure = "die_area_um2"
min = 24361.0
max = 24362.0
