include = "signoff/frc-b0.limits.toml"
name = "frc-b0"
design = "design-b0.json"

# -D layout=build/frc-b0/place/frc.def judges the placed design before routing.
# -D a0=FILE.def holds the drop-in to another routed A0, such as one built in a folder of its own.
[vars]
layout = "build/frc-b0/final/frc.def"
a0 = "build/frc/final/frc.def"

# Revision b0 is laid out from its own RTL (the release RTL with A1's two package switches and the power
# switches set, and the clock-gate wrapper), so the synthesized netlist is that of the b0 build.
[files]
synth = "build/frc-b0/synth/frc.v"
def = "$layout"
gds = "build/frc-b0/final/frc.gds"

# Drop-in for the released part
# b0 is a new layout from RTL, so only the die, the core and the signal pins are held to A0's routed
# DEF, from which its floorplan takes them. Every cell, wire and clock buffer may differ.
[frozen]
start = "$a0"
keep = ["outline", "pins", "pin_order"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize"]
reason = "the master issues only INCR bursts of 16-byte beats, so ARBURST and ARSIZE are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the master counts the beats of each burst itself, so RLAST carries nothing it needs"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

# Port budgets in shift mode: the functional ones against the scan clock
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is inserted in the layout: the flops are swapped after the floorplan and stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters each domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.*wr_gray", "u_cdc.*rd_gray"]
reason = "gray pointers of the three macro FIFOs and the request FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_quiesce.*", "u_cdc.u_error.*", "u_cdc.u_link_*"]
reason = "single-bit levels and handshakes: quiesce, its acknowledge and the drained state, the read error, and each domain's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_rq.entry"]
reason = "request FIFO entries are read on clk_fab only after their write pointer has crossed"

# Static IR drop, fed where the SoC's grid would feed it: 16 um pads of M9 at a 50 um pitch,
# VDD near (25, 25) um and VSS near (50, 50) um, each pad centred on a full-height M9 strap of its net.
# Each point is one of the five full-height straps of the net under a pad, at the pad's centre line.
# The die and the M9 straps are A0's, so the points are A0's, as in signoff/frc.toml. make VARIANT=b0 ir
# writes the lists of the present grid (build/frc-b0/place/ir/*.sources.toml) and stops when a point of
# this file is off its net; a grid change for b0 must change both lists.
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.385, 25.000], ["M9", 23.085, 25.000], ["M9", 25.785, 25.000], ["M9", 28.485, 25.000], ["M9", 31.185, 25.000],
  ["M9", 20.385, 75.000], ["M9", 23.085, 75.000], ["M9", 25.785, 75.000], ["M9", 28.485, 75.000], ["M9", 31.185, 75.000],
  ["M9", 20.385, 125.000], ["M9", 23.085, 125.000], ["M9", 25.785, 125.000], ["M9", 28.485, 125.000], ["M9", 31.185, 125.000],
  ["M9", 20.385, 175.000], ["M9", 23.085, 175.000], ["M9", 25.785, 175.000], ["M9", 28.485, 175.000], ["M9", 31.185, 175.000],
  ["M9", 68.985, 25.000], ["M9", 71.685, 25.000], ["M9", 74.385, 25.000], ["M9", 77.085, 25.000], ["M9", 79.785, 25.000],
  ["M9", 68.985, 75.000], ["M9", 71.685, 75.000], ["M9", 74.385, 75.000], ["M9", 77.085, 75.000], ["M9", 79.785, 75.000],
  ["M9", 68.985, 125.000], ["M9", 71.685, 125.000], ["M9", 74.385, 125.000], ["M9", 77.085, 125.000], ["M9", 79.785, 125.000],
  ["M9", 68.985, 175.000], ["M9", 71.685, 175.000], ["M9", 74.385, 175.000], ["M9", 77.085, 175.000], ["M9", 79.785, 175.000],
  ["M9", 120.285, 25.000], ["M9", 122.985, 25.000], ["M9", 125.685, 25.000], ["M9", 128.385, 25.000], ["M9", 131.085, 25.000],
  ["M9", 120.285, 75.000], ["M9", 122.985, 75.000], ["M9", 125.685, 75.000], ["M9", 128.385, 75.000], ["M9", 131.085, 75.000],
  ["M9", 120.285, 125.000], ["M9", 122.985, 125.000], ["M9", 125.685, 125.000], ["M9", 128.385, 125.000], ["M9", 131.085, 125.000],
  ["M9", 120.285, 175.000], ["M9", 122.985, 175.000], ["M9", 125.685, 175.000], ["M9", 128.385, 175.000], ["M9", 131.085, 175.000],
  ["M9", 168.885, 25.000], ["M9", 171.585, 25.000], ["M9", 174.285, 25.000], ["M9", 176.985, 25.000], ["M9", 179.685, 25.000],
  ["M9", 168.885, 75.000], ["M9", 171.585, 75.000], ["M9", 174.285, 75.000], ["M9", 176.985, 75.000], ["M9", 179.685, 75.000],
  ["M9", 168.885, 125.000], ["M9", 171.585, 125.000], ["M9", 174.285, 125.000], ["M9", 176.985, 125.000], ["M9", 179.685, 125.000],
  ["M9", 168.885, 175.000], ["M9", 171.585, 175.000], ["M9", 174.285, 175.000], ["M9", 176.985, 175.000], ["M9", 179.685, 175.000],
  ["M9", 220.185, 25.000], ["M9", 222.885, 25.000], ["M9", 225.585, 25.000], ["M9", 228.285, 25.000], ["M9", 230.985, 25.000],
  ["M9", 220.185, 75.000], ["M9", 222.885, 75.000], ["M9", 225.585, 75.000], ["M9", 228.285, 75.000], ["M9", 230.985, 75.000],
  ["M9", 220.185, 125.000], ["M9", 222.885, 125.000], ["M9", 225.585, 125.000], ["M9", 228.285, 125.000], ["M9", 230.985, 125.000],
  ["M9", 220.185, 175.000], ["M9", 222.885, 175.000], ["M9", 225.585, 175.000], ["M9", 228.285, 175.000], ["M9", 230.985, 175.000],
  ["M9", 268.785, 25.000], ["M9", 271.485, 25.000], ["M9", 274.185, 25.000], ["M9", 276.885, 25.000], ["M9", 279.585, 25.000],
  ["M9", 268.785, 75.000], ["M9", 271.485, 75.000], ["M9", 274.185, 75.000], ["M9", 276.885, 75.000], ["M9", 279.585, 75.000],
  ["M9", 268.785, 125.000], ["M9", 271.485, 125.000], ["M9", 274.185, 125.000], ["M9", 276.885, 125.000], ["M9", 279.585, 125.000],
  ["M9", 268.785, 175.000], ["M9", 271.485, 175.000], ["M9", 274.185, 175.000], ["M9", 276.885, 175.000], ["M9", 279.585, 175.000],
]
sources.VSS = [
  ["M9", 43.335, 50.000], ["M9", 46.035, 50.000], ["M9", 48.735, 50.000], ["M9", 51.435, 50.000], ["M9", 54.135, 50.000],
  ["M9", 43.335, 100.000], ["M9", 46.035, 100.000], ["M9", 48.735, 100.000], ["M9", 51.435, 100.000], ["M9", 54.135, 100.000],
  ["M9", 43.335, 150.000], ["M9", 46.035, 150.000], ["M9", 48.735, 150.000], ["M9", 51.435, 150.000], ["M9", 54.135, 150.000],
  ["M9", 94.635, 50.000], ["M9", 97.335, 50.000], ["M9", 100.035, 50.000], ["M9", 102.735, 50.000], ["M9", 105.435, 50.000],
  ["M9", 94.635, 100.000], ["M9", 97.335, 100.000], ["M9", 100.035, 100.000], ["M9", 102.735, 100.000], ["M9", 105.435, 100.000],
  ["M9", 94.635, 150.000], ["M9", 97.335, 150.000], ["M9", 100.035, 150.000], ["M9", 102.735, 150.000], ["M9", 105.435, 150.000],
  ["M9", 145.935, 50.000], ["M9", 148.635, 50.000], ["M9", 151.335, 50.000], ["M9", 154.035, 50.000], ["M9", 156.735, 50.000],
  ["M9", 145.935, 100.000], ["M9", 148.635, 100.000], ["M9", 151.335, 100.000], ["M9", 154.035, 100.000], ["M9", 156.735, 100.000],
  ["M9", 145.935, 150.000], ["M9", 148.635, 150.000], ["M9", 151.335, 150.000], ["M9", 154.035, 150.000], ["M9", 156.735, 150.000],
  ["M9", 194.535, 50.000], ["M9", 197.235, 50.000], ["M9", 199.935, 50.000], ["M9", 202.635, 50.000], ["M9", 205.335, 50.000],
  ["M9", 194.535, 100.000], ["M9", 197.235, 100.000], ["M9", 199.935, 100.000], ["M9", 202.635, 100.000], ["M9", 205.335, 100.000],
  ["M9", 194.535, 150.000], ["M9", 197.235, 150.000], ["M9", 199.935, 150.000], ["M9", 202.635, 150.000], ["M9", 205.335, 150.000],
  ["M9", 245.835, 50.000], ["M9", 248.535, 50.000], ["M9", 251.235, 50.000], ["M9", 253.935, 50.000], ["M9", 256.635, 50.000],
  ["M9", 245.835, 100.000], ["M9", 248.535, 100.000], ["M9", 251.235, 100.000], ["M9", 253.935, 100.000], ["M9", 256.635, 100.000],
  ["M9", 245.835, 150.000], ["M9", 248.535, 150.000], ["M9", 251.235, 150.000], ["M9", 253.935, 150.000], ["M9", 256.635, 150.000],
]
