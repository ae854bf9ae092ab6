kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the 2 mW estimate at 1.35 GHz scaled to 1.5 GHz and rounded up
macro_mw = { fakeram_256x64 = 2.25, fakeram7_256x32 = 2.25 }

# clocks by mode, the core clock at 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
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

# port budgets, each interface both ways, the same absolute delays as at 1.35 GHz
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

# throughput at the accepted 4 lanes
[[goal]]
figure = "bench_weightset_cycles"
max = 36000

# outline and pins of the 1.35 GHz block, so that the faster bin drops in
[[goal]]
figure = "die_area_um2"
max = 37999
