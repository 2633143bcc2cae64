#!/usr/bin/env python3
"""Hold buffers of a final netlist, and those that drive a band macro input.

The flow names the buffers that hold repair puts in hold*; a band macro is an instance u_band.*.u_macro.
Usage: hold_count.py NETLIST.v [NETLIST.v ...]; prints one line a netlist. Fails (exit 1) on a netlist
without instances or without any band macro.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as pb  # noqa: E402


def count(path):
    insts = pb.read_netlist(path)
    band = [n for n in insts if n.startswith("u_band.") and n.endswith(".u_macro")]
    if not band:
        pb.fail(f"{path}: no band macro")
    band_nets = set()
    for name in band:
        cell, pins = insts[name]
        for pin, net in pins.items():
            if pin not in ("rd_out",) and not pin.startswith("rd_out") and pin != "clk":
                band_nets.add(net)
    hold = [n for n in insts if n.startswith("hold")]
    at_band = [n for n in hold if insts[n][1].get("Y") in band_nets]
    return len(hold), len(at_band), len(band)


for path in sys.argv[1:]:
    total, at_band, macros = count(path)
    print(f"{path}: {total} hold buffers, {at_band} of them driving an input of the {macros} band macros")
