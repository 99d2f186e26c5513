# Titanite-VTX sign-off limits, from the requirements

kind  = "block"
kit   = "asap7"
cells = 100000                    # twice the 50,000-cell estimate; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer        = "M7"           # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 5.0    # each track-store macro taken as active
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x256 = 4.0

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]   # hold, setup

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets

[[timing.port]]
name      = ["trk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

# Throughput and step turnaround, from the workload run

[[goal]]
figure = "bench_cycles_per_event"
max    = 7500

[[goal]]
figure = "bench_turnaround_cycles"
max    = 224

# Outline fixed at RTL freeze: the L's 4:3 bounding box, 300.024 x 225.180 um,
# at 53% starting utilization over the L

[[goal]]
figure = "die_area_um2"
min    = 67550
max    = 67560
