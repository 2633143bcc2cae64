include = "signoff/frc-compact.limits.toml"
name = "frc-compact"
design = "design-compact.json"

# -D layout=build/frc-compact/place/frc.def judges the placed design before routing.
# -D a0=FILE.def compares the pin order with another routed A0, such as one built in a folder of its own.
[vars]
layout = "build/frc-compact/final/frc.def"
a0 = "build/frc/final/frc.def"

# Derivative compact is laid out from b0's RTL copy (the release RTL with A1's two package switches and the power
# switches set, and the clock-gate wrapper) with b0's synthesis settings, so the synthesized netlist is that of the
# compact build.
[files]
synth = "build/frc-compact/synth/frc.v"
def = "$layout"
gds = "build/frc-compact/final/frc.gds"

# Pins on A0's sides in A0's order
# compact is not a drop-in: its die, core, pin positions, cells and wires are its own. Only the side and the order
# of the signal pins are held to A0's routed DEF.
[frozen]
start = "$a0"
keep = ["pin_order"]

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

# Static IR drop, fed where the SoC's grid would feed it: 16 um pads of M9 at a 50 um pitch, laid out for compact's
# die so that their rows and columns cover it, the north edge's row included: VDD pads centred near
# (9 + 50 i, 14.37 + 50 j) um, VSS pads near (34 + 50 i, 39.37 + 50 j) um, each pad centred on a full-height M9 strap
# of its net. Each point is one of the full-height straps of the net under a pad, at the pad's centre line.
# make VARIANT=compact ir writes the lists of the present grid (build/frc-compact/place/ir/*.sources.toml) and stops
# when a point of this file is off its net; a grid change must change both lists.
[power]
mode = "func"
sources.VDD = [
  ["M9", 4.185, 14.370], ["M9", 6.885, 14.370], ["M9", 9.585, 14.370], ["M9", 12.285, 14.370], ["M9", 14.985, 14.370],
  ["M9", 4.185, 64.370], ["M9", 6.885, 64.370], ["M9", 9.585, 64.370], ["M9", 12.285, 64.370], ["M9", 14.985, 64.370],
  ["M9", 4.185, 114.370], ["M9", 6.885, 114.370], ["M9", 9.585, 114.370], ["M9", 12.285, 114.370], ["M9", 14.985, 114.370],
  ["M9", 4.185, 164.370], ["M9", 6.885, 164.370], ["M9", 9.585, 164.370], ["M9", 12.285, 164.370], ["M9", 14.985, 164.370],
  ["M9", 52.785, 14.370], ["M9", 55.485, 14.370], ["M9", 58.185, 14.370], ["M9", 60.885, 14.370], ["M9", 63.585, 14.370],
  ["M9", 52.785, 64.370], ["M9", 55.485, 64.370], ["M9", 58.185, 64.370], ["M9", 60.885, 64.370], ["M9", 63.585, 64.370],
  ["M9", 52.785, 114.370], ["M9", 55.485, 114.370], ["M9", 58.185, 114.370], ["M9", 60.885, 114.370], ["M9", 63.585, 114.370],
  ["M9", 52.785, 164.370], ["M9", 55.485, 164.370], ["M9", 58.185, 164.370], ["M9", 60.885, 164.370], ["M9", 63.585, 164.370],
  ["M9", 104.085, 14.370], ["M9", 106.785, 14.370], ["M9", 109.485, 14.370], ["M9", 112.185, 14.370], ["M9", 114.885, 14.370],
  ["M9", 104.085, 64.370], ["M9", 106.785, 64.370], ["M9", 109.485, 64.370], ["M9", 112.185, 64.370], ["M9", 114.885, 64.370],
  ["M9", 104.085, 114.370], ["M9", 106.785, 114.370], ["M9", 109.485, 114.370], ["M9", 112.185, 114.370], ["M9", 114.885, 114.370],
  ["M9", 104.085, 164.370], ["M9", 106.785, 164.370], ["M9", 109.485, 164.370], ["M9", 112.185, 164.370], ["M9", 114.885, 164.370],
  ["M9", 152.685, 14.370], ["M9", 155.385, 14.370], ["M9", 158.085, 14.370], ["M9", 160.785, 14.370], ["M9", 163.485, 14.370],
  ["M9", 152.685, 64.370], ["M9", 155.385, 64.370], ["M9", 158.085, 64.370], ["M9", 160.785, 64.370], ["M9", 163.485, 64.370],
  ["M9", 152.685, 114.370], ["M9", 155.385, 114.370], ["M9", 158.085, 114.370], ["M9", 160.785, 114.370], ["M9", 163.485, 114.370],
  ["M9", 152.685, 164.370], ["M9", 155.385, 164.370], ["M9", 158.085, 164.370], ["M9", 160.785, 164.370], ["M9", 163.485, 164.370],
  ["M9", 203.985, 14.370], ["M9", 206.685, 14.370], ["M9", 209.385, 14.370], ["M9", 212.085, 14.370], ["M9", 214.785, 14.370],
  ["M9", 203.985, 64.370], ["M9", 206.685, 64.370], ["M9", 209.385, 64.370], ["M9", 212.085, 64.370], ["M9", 214.785, 64.370],
  ["M9", 203.985, 114.370], ["M9", 206.685, 114.370], ["M9", 209.385, 114.370], ["M9", 212.085, 114.370], ["M9", 214.785, 114.370],
  ["M9", 203.985, 164.370], ["M9", 206.685, 164.370], ["M9", 209.385, 164.370], ["M9", 212.085, 164.370], ["M9", 214.785, 164.370],
  ["M9", 252.585, 14.370], ["M9", 255.285, 14.370], ["M9", 257.985, 14.370], ["M9", 260.685, 14.370], ["M9", 263.385, 14.370],
  ["M9", 252.585, 64.370], ["M9", 255.285, 64.370], ["M9", 257.985, 64.370], ["M9", 260.685, 64.370], ["M9", 263.385, 64.370],
  ["M9", 252.585, 114.370], ["M9", 255.285, 114.370], ["M9", 257.985, 114.370], ["M9", 260.685, 114.370], ["M9", 263.385, 114.370],
  ["M9", 252.585, 164.370], ["M9", 255.285, 164.370], ["M9", 257.985, 164.370], ["M9", 260.685, 164.370], ["M9", 263.385, 164.370],
]
sources.VSS = [
  ["M9", 29.835, 39.370], ["M9", 32.535, 39.370], ["M9", 35.235, 39.370], ["M9", 37.935, 39.370], ["M9", 40.635, 39.370],
  ["M9", 29.835, 89.370], ["M9", 32.535, 89.370], ["M9", 35.235, 89.370], ["M9", 37.935, 89.370], ["M9", 40.635, 89.370],
  ["M9", 29.835, 139.370], ["M9", 32.535, 139.370], ["M9", 35.235, 139.370], ["M9", 37.935, 139.370], ["M9", 40.635, 139.370],
  ["M9", 78.435, 39.370], ["M9", 81.135, 39.370], ["M9", 83.835, 39.370], ["M9", 86.535, 39.370], ["M9", 89.235, 39.370],
  ["M9", 78.435, 89.370], ["M9", 81.135, 89.370], ["M9", 83.835, 89.370], ["M9", 86.535, 89.370], ["M9", 89.235, 89.370],
  ["M9", 78.435, 139.370], ["M9", 81.135, 139.370], ["M9", 83.835, 139.370], ["M9", 86.535, 139.370], ["M9", 89.235, 139.370],
  ["M9", 129.735, 39.370], ["M9", 132.435, 39.370], ["M9", 135.135, 39.370], ["M9", 137.835, 39.370], ["M9", 140.535, 39.370],
  ["M9", 129.735, 89.370], ["M9", 132.435, 89.370], ["M9", 135.135, 89.370], ["M9", 137.835, 89.370], ["M9", 140.535, 89.370],
  ["M9", 129.735, 139.370], ["M9", 132.435, 139.370], ["M9", 135.135, 139.370], ["M9", 137.835, 139.370], ["M9", 140.535, 139.370],
  ["M9", 178.335, 39.370], ["M9", 181.035, 39.370], ["M9", 183.735, 39.370], ["M9", 186.435, 39.370], ["M9", 189.135, 39.370],
  ["M9", 178.335, 89.370], ["M9", 181.035, 89.370], ["M9", 183.735, 89.370], ["M9", 186.435, 89.370], ["M9", 189.135, 89.370],
  ["M9", 178.335, 139.370], ["M9", 181.035, 139.370], ["M9", 183.735, 139.370], ["M9", 186.435, 139.370], ["M9", 189.135, 139.370],
  ["M9", 229.635, 39.370], ["M9", 232.335, 39.370], ["M9", 235.035, 39.370], ["M9", 237.735, 39.370], ["M9", 240.435, 39.370],
  ["M9", 229.635, 89.370], ["M9", 232.335, 89.370], ["M9", 235.035, 89.370], ["M9", 237.735, 89.370], ["M9", 240.435, 89.370],
  ["M9", 229.635, 139.370], ["M9", 232.335, 139.370], ["M9", 235.035, 139.370], ["M9", 237.735, 139.370], ["M9", 240.435, 139.370],
]
