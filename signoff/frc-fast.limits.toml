# Brackley-FRC speed grade fast: the specification's limits for level frc, variant fast.
# As for revisions a0 and a1, except the core clock (765 ps) and the outline (that of a0, as a drop-in).
# Figures that the kit or the flow decide are not here.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 signal
top_supply_layer = "M9"        # M8 and M9 power

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x28 = 1.0, fakeregfile_64x64 = 1.5 }   # macro power for the IR condition

# Clocks. The first entry that matches binds, so every entry names its mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.765              # 1.307 GHz, 10% above the 1.188 GHz of a0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # scan shift 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0               # scan shift 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets: input and output delay from the mean clock arrival
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: at most 80 core cycles per 8x8 block.
# The bench prints 'FIGURE cycles_per_block N' from its workload run.
[[goal]]
figure = "bench_cycles_per_block"
max = 80

# Outline: a drop-in for a0, whose die is 300.888 x 200.610 um.
[[goal]]
figure = "die_width_um"
min = 300.85
max = 300.93

[[goal]]
figure = "die_height_um"
min = 200.57
max = 200.65
