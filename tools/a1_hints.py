#!/usr/bin/env python3
# Proof hints for the A1 netlists

import re
import shutil
import sys
from pathlib import Path

TIE_LOW = r"TIELOx1_ASAP7_75t_R \\u_rep\.u_cmp\.u_keep_last\.g_low\.u_cell  \(\.L\("
TIE_HIGH = "TIEHIx1_ASAP7_75t_R \\u_rep.u_cmp.u_keep_last.g_low.u_cell  (.H("

# The clip flag as the RTL has it, REG_CLIP being 8'h03 at bits 39 to 32 of the held word
CLIP_WIRES = """  wire eco_clip_decode;
  wire eco_clip_next;
  wire eco_clip_read_data_0;
  wire \\u_vfe.clip_flag ;
"""
CLIP_LOGIC = """  assign eco_clip_decode = \\u_cfg.held_body [32] & \\u_cfg.held_body [33] & ~\\u_cfg.held_body [34] & ~\\u_cfg.held_body [35] & ~\\u_cfg.held_body [36] & ~\\u_cfg.held_body [37] & ~\\u_cfg.held_body [38] & ~\\u_cfg.held_body [39];
  assign eco_clip_next = \\u_rst_core.u_sync.stage2 & ~\\u_vfe.start_take & (\\u_vfe.clip_flag | \\u_vfe.clip );
  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco_clip_flag (.CLK(clk_core),.D(eco_clip_next),.Q(\\u_vfe.clip_flag ));
  assign eco_clip_read_data_0 = \\u_cfg.read_data [0] | (eco_clip_decode & \\u_vfe.clip_flag );
"""


def change_tie(text, name):
    text, count = re.subn(TIE_LOW, lambda match: TIE_HIGH, text)
    if count != 1:
        sys.exit(f"a1_hints: {name} holds {count} tie cells of the tie rule, not 1")
    return text


def change_clip(text, name):
    # Move the reply FIFO's loads of read data bit 0 onto the joined bit, as the change script does
    lines = text.split("\n")
    moved = 0
    for index, line in enumerate(lines):
        if ".Q(\\u_cfg.reply_mem[" in line and ".D(\\u_cfg.read_data [0])" in line:
            lines[index] = line.replace(".D(\\u_cfg.read_data [0])", ".D(eco_clip_read_data_0)")
            moved += 1
    if moved != 4:
        sys.exit(f"a1_hints: {name} has {moved} reply FIFO loads of read data bit 0, not 4")
    text = "\n".join(lines)

    # Declare the flag's nets after the top module's header, ahead of their first use, and add its logic at the end
    start = text.index("\nmodule frc(")
    header = text.index(";\n", start) + 2
    end = text.index("\nendmodule", start)
    return text[:header] + CLIP_WIRES + text[header:end] + "\n" + CLIP_LOGIC.rstrip("\n") + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("tie", "clip", "both"):
        sys.exit("usage: a1_hints.py A0_STAGES OUT tie|clip|both")
    source = Path(sys.argv[1])
    out = Path(sys.argv[2])
    variant = sys.argv[3]
    if not (source / "hints.lec").is_file():
        sys.exit(f"a1_hints: {source} holds no hints.lec")
    shutil.copytree(source, out)

    # The tie change is one cell in every stage of synthesis
    if variant in ("tie", "both"):
        for path in sorted(out.glob("*.v")):
            path.write_text(change_tie(path.read_text(), path.name))
        print(f"a1_hints: tie cell changed in every stage")

    # The clip change is made in the netlists that hints.lec names alone; the earlier stages no longer match
    if variant in ("clip", "both"):
        hints = (out / "hints.lec").read_text()
        middles = re.findall(r"^middle \S+ (\S+) frc$", hints, re.MULTILINE)
        if not middles:
            sys.exit(f"a1_hints: {source}/hints.lec names no middle netlist")
        for name in middles:
            path = out / name
            path.write_text(change_clip(path.read_text(), name))
        print(f"a1_hints: clip flag added to {', '.join(middles)}")

        # Keep the other stages out of the ladder, since they lack the flag
        ladder = out / "ladder.txt"
        if ladder.is_file():
            kept = [line for line in ladder.read_text().split("\n")
                    if not line.startswith("stage\t") or line.split("\t")[2] in middles]
            ladder.write_text("\n".join(kept))
            print(f"a1_hints: ladder cut to {', '.join(middles)}")


main()
