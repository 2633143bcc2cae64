# Brackley-FRC derivative compact: the specification's limits for level frc, variant compact (area recovery).
# As for revision b0 (clock, port budgets, power on the workload), in a 3:2 die at most 80% of a0's area.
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

# Outline: a 3:2 die at most 80% of a0's 60,361 um2.
[[goal]]
figure = "die_area_um2"
max = 48289

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505

# Power on the workload at TT, as the power check reports it.
# power_mw is the final netlist's power by the kit's models plus the macro power above (56.5 mW in all):
# at most 130 mW, as for b0 (a0 174.6 mW).
[[goal]]
figure = "power_mw"
max = 130

# The clock tree, registers and logic, which no macro model enters: at most 38 mW, as for b0 (a0 46.5 mW).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 38
