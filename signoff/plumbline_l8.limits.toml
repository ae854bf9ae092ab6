kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

# port budgets, each interface both ways
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput at the planned 8 lanes
[[goal]]
figure = "bench_weightset_cycles"
max = 20000

# outline fixed for the 8-lane configuration: 3:2 at 62% starting
# utilization of its first synthesis, 256.370 x 170.914 um
[[goal]]
figure = "die_area_um2"
max = 43818
