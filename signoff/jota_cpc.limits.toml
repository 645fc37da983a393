# Jota-CPC sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                        # planned size; synthesis may reach 1.5 times it (the plan now expects about 132,000)

[limits]
ir_drop_pct = 3                       # static drop per rail

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, by interface and mode
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and snoop response, from the testbench's workload and snoop runs
[[goal]]
figure = "bench_to_host_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_to_l2_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_snoop_response_cycles"
max = 6

# Outline frozen at RTL freeze: core 190.62 x 285.93 um at 56% starting
# utilization, die 192.78 x 288.09 um, long side north-south
[[goal]]
figure = "die_area_um2"
max = 55540

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
