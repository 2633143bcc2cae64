#!/usr/bin/env python3
# A0's synthesized netlist with the A1 changes

import re
import sys
from pathlib import Path

CELL = "_ASAP7_75t_R"
TIE_LOW = re.compile(r"TIELOx1_ASAP7_75t_R (\\u_rep\.u_cmp\.u_keep_last\.g_low\.u_cell\s+)\(\s*\.L\(")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
READ_DATA = "\\u_cfg.read_data[0] "


def pins_of(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).rstrip() == name:
            return dict(PIN.findall(match.group(3)))
    sys.exit(f"a1_netlist: no instance {name}")


def net(name):
    return name if re.fullmatch(r"\w+", name) else name.rstrip() + " "


def gate(cell, name, pins):
    connections = ", ".join(f".{pin}({net(value)})" for pin, value in pins.items())
    return f"  {cell}{CELL} {name} ({connections});\n"


def change_tie(text):
    text, count = TIE_LOW.subn(r"TIEHIx1_ASAP7_75t_R \1(.H(", text)
    if count != 1:
        sys.exit(f"a1_netlist: {count} tie-low cells of the tie rule, not 1")
    print("a1_netlist: tie rule cell now ties high")
    return text


def change_clip(text):
    # Find the nets that the flag reads, from the registers' complemented outputs
    reset_high = pins_of(text, "\\u_rst_core.u_sync.stage2$_DFF_P_")["QN"]
    address_n = [pins_of(text, f"\\u_cfg.held_body[{32 + bit}]$_DFFE_PP_")["QN"] for bit in range(8)]
    for name in ("\\u_vfe.clip ", "\\u_vfe.start_take ", READ_DATA):
        if f"wire {name};" not in text:
            sys.exit(f"a1_netlist: no net {name}")

    # Move the loads of read data bit 0 onto the joined bit
    def move(match):
        if match.group(1) in OUTPUT_PINS:
            return match.group(0)
        move.count += 1
        return f".{match.group(1)}(eco_clip_read_data_0)"
    move.count = 0
    text = re.sub(r"\.(\w+)\(\s*" + re.escape(READ_DATA.rstrip()) + r"\s*\)", move, text)
    if move.count == 0:
        sys.exit("a1_netlist: read data bit 0 has no load")

    # Decode REG_CLIP (8'h03), hold the flag as the RTL names it, and join it into read data bit 0
    wires = ["eco_clip_upper_24", "eco_clip_upper_57", "eco_clip_upper", "eco_clip_decode", "eco_clip_keep",
             "eco_clip_next", "eco_clip_flag_n", "\\u_vfe.clip_flag ", "eco_clip_read_data_0_n",
             "eco_clip_read_data_0"]
    a0, a1, a2, a3, a4, a5, a6, a7 = address_n
    logic = (
        gate("NAND3x1", "eco_clip_upper_24", {"A": a2, "B": a3, "C": a4, "Y": "eco_clip_upper_24"})
        + gate("NAND3x1", "eco_clip_upper_57", {"A": a5, "B": a6, "C": a7, "Y": "eco_clip_upper_57"})
        + gate("OR2x2", "eco_clip_upper", {"A": "eco_clip_upper_24", "B": "eco_clip_upper_57", "Y": "eco_clip_upper"})
        + gate("NOR3x1", "eco_clip_decode", {"A": a0, "B": a1, "C": "eco_clip_upper", "Y": "eco_clip_decode"})
        + gate("NOR2x1", "eco_clip_keep", {"A": reset_high, "B": "\\u_vfe.start_take ", "Y": "eco_clip_keep"})
        + gate("OA21x2", "eco_clip_next", {"A1": "\\u_vfe.clip_flag ", "A2": "\\u_vfe.clip ", "B": "eco_clip_keep",
                                           "Y": "eco_clip_next"})
        + f"  DFFHQNx1{CELL} \\u_vfe.clip_flag$_DFFE_PP_  (.CLK(clk_core), .D(eco_clip_next), .QN(eco_clip_flag_n));\n"
        + gate("INVx1", "eco_clip_flag", {"A": "eco_clip_flag_n", "Y": "\\u_vfe.clip_flag "})
        + gate("AOI21x1", "eco_clip_read_join", {"A1": "eco_clip_decode", "A2": "\\u_vfe.clip_flag ",
                                                 "B": READ_DATA, "Y": "eco_clip_read_data_0_n"})
        + gate("INVx1", "eco_clip_read_bit", {"A": "eco_clip_read_data_0_n", "Y": "eco_clip_read_data_0"})
    )

    # Declare the nets after the top module's header and add the cells at its end
    start = text.index("\nmodule frc(")
    header = text.index(";\n", start) + 2
    end = text.index("\nendmodule", start)
    declarations = "".join(f"  wire {net(name)};\n" for name in wires)
    print(f"a1_netlist: clip flag added, {move.count} loads of read data bit 0 moved")
    return text[:header] + declarations + text[header:end] + "\n" + logic.rstrip("\n") + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("tie", "clip", "both"):
        sys.exit("usage: a1_netlist.py A0_NETLIST OUT tie|clip|both")
    variant = sys.argv[3]
    text = Path(sys.argv[1]).read_text()
    if variant in ("tie", "both"):
        text = change_tie(text)
    if variant in ("clip", "both"):
        text = change_clip(text)
    Path(sys.argv[2]).write_text(text)


main()
