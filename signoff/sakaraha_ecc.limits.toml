kind = "block"
kit = "asap7"
cells = 170000                         # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 2.4                      # 3% per rail at 1.25 times full-load power

[routing]
top_layer = "M7"                       # a third of M7 tracks are reserved for the controller's bus
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5          # accessed every cycle
macro_mw.fakeregfile_64x64 = 1.5       # accessed every cycle

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678                      # 1.475 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]                           # lanes, output ports, core clock and test pins
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_max_decode_latency_cycles"      # last row in to first corrected row out, no contention
max = 40

[[goal]]
figure = "bench_max_frame_interval_cycles"      # every frame in error; 8,704 bits / (8 x 20 bits a cycle)
max = 54.4

[[goal]]
figure = "die_area_um2"                         # 2:1 outline at 62% starting utilization of the frozen RTL, 300.78 x 150.39 um
max = 45240
