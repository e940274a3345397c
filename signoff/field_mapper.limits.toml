# Field mapper: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# Symbol link from the framer, two blocks away, both directions
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Registered stall from the abutting gearbox
[[timing.port]]
name = "dac_stall"
modes = ["func"]
input_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# DAC bus to the abutting gearbox
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.355]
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

# Outline fixed at RTL freeze: 191.16 x 127.44 um, 3:2 with the long side north, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 24361.0
max = 24362.0
