kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the 10-bank derivative's estimate of 48,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times full-load power; static drop is linear in current

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 2.5           # shadow bank, active at full load
fakeram7_256x32 = 1.5          # affinity map, active at full load

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["req0_*", "req1_*", "dec0_*", "dec1_*", "crd_*", "rcl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["h*", "scan_*", "test_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# GOALS
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.6

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 10

# OUTLINE, fixed at the derivative's first synthesis: 54% starting utilization at 10 shadow banks,
# width 1.5 times height, a die of 203.040 x 136.080 um
[[goal]]
figure = "die_area_um2"
min = 27629.2
max = 27630.2
