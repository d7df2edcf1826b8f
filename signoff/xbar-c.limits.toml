kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeram_256x128 = 6.0 }

# clocks of revision C: core at 880 MHz, AXI4-Lite at half the core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1363
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.2726
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# receive interfaces, west edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# transmit interfaces, east edge
[[timing.port]]
name = "tx*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# register interface, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput and latency from the testbench
[[goal]]
figure = "bench_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline fixed at RTL freeze: 48% utilization, aspect 1.4
[[goal]]
figure = "die_area_um2"
max = 32409

# standard-cell area after the rounds: revision B's bound kept through the rounds
[[goal]]
figure = "cell_area_um2"
max = 8220
