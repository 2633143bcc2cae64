# Brackley-FRC: the specification's limits for level frc (both revisions, a0 and a1).
# Source: the statement of work, sections 1 to 3. Figures the kit or the flow decide are not here.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells (section 1)

[limits]
ir_drop_pct = 2.5              # static drop per rail (section 3)

[routing]
top_layer = "M7"               # M1 to M7 signal (section 3)
top_supply_layer = "M9"        # M8 and M9 power (section 3)

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x28 = 1.0, fakeregfile_64x64 = 1.5 }   # IR condition (section 3)

# Clocks. The first entry that matches binds, per key; every entry names its mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.84175            # 1.188 GHz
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

# Port budgets (section 3: input and output delay), from the mean clock arrival.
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

# Throughput (section 2): at most 80 core cycles per 8x8 block.
# The bench prints 'FIGURE cycles_per_block N' from its workload run.
[[goal]]
figure = "bench_cycles_per_block"
max = 80
