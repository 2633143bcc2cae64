#!/usr/bin/env python3
# A1 netlist with the clip flag held as the RTL holds it

import re
import sys
from pathlib import Path

FLAG = "\\u_vfe.clip_flag$_DFFE_PP_ "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: a1_flag.py NETLIST FLOP OUT")
    text = Path(sys.argv[1]).read_text()
    flop = sys.argv[2]

    # Find the spare flop by its name, as the only instance of that name
    found = list(re.finditer(r"^\s*(SDFHx\w+)\s+" + re.escape(flop) + r"\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
    if len(found) != 1:
        sys.exit(f"a1_flag: {len(found)} scan flops named {flop}, not 1")
    match = found[0]
    pins = {pin: net + " " if net.startswith("\\") else net
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2))}
    if set(pins) != {"CLK", "D", "QN", "SE", "SI"}:
        sys.exit(f"a1_flag: {flop} has pins {sorted(pins)}")
    if FLAG.rstrip() in text:
        sys.exit(f"a1_flag: the netlist already names {FLAG.rstrip()}")

    # Store the flag itself: an inverter in front of D, and one after QN that drives the flop's old output net
    cells = (
        f" {match.group(1)} {FLAG} (.CLK({pins['CLK']}), .D(eco_clip_flag_next), .QN(eco_clip_flag_n), "
        f".SE({pins['SE']}), .SI({pins['SI']}));\n"
        f" INVx1_ASAP7_75t_R eco_clip_flag_d (.A({pins['D']}), .Y(eco_clip_flag_next));\n"
        f" INVx1_ASAP7_75t_R eco_clip_flag_q (.A(eco_clip_flag_n), .Y({pins['QN']}));"
    )
    text = text[:match.start()] + "\n" + cells + text[match.end():]

    # Declare the two new nets after the top module's header
    start = re.search(r"^module frc\b", text, re.MULTILINE).start()
    header = text.index(";\n", start) + 2
    text = text[:header] + " wire eco_clip_flag_next;\n wire eco_clip_flag_n;\n" + text[header:]
    Path(sys.argv[3]).write_text(text)
    print(f"a1_flag: {flop} is now {FLAG.rstrip()}, holding the flag itself")


main()
