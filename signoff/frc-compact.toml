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
  ["M9", 0.0, 0.0],
]
sources.VSS = [
  ["M9", 0.0, 0.0],
]
