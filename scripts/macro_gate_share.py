#!/usr/bin/env python3
"""Macro clock gate shares of a bench run against the port enables of a sign-off activity file."""

import re
import sys

# Energy of the kit's macro models on a clock pin: 1.345 pJ a rising and a falling edge
EDGE_PJ = 1.345
CLOCK_GHZ = {"core": 1 / 0.84175, "fab": 1.0}


def read_gates(path):
    gates = []
    pattern = re.compile(r"^gate: \S*?dut\.(\S+)\.u_(write_|read_)?gate_check edges (\d+) passed (\d+) enabled (\d+)")
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        macro, side, edges, passed, enabled = match.groups()
        if side == "write_":
            pin, enable, clock = "wclk", "wen_in", "fab"
        elif side == "read_":
            pin, enable, clock = "rclk", "ren_in", "core"
        else:
            pin, enable, clock = "clk", "ce_in", "core"
        gates.append((macro, pin, enable, clock, int(edges), int(passed), int(enabled)))
    return gates


def read_duties(path):
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((\S+\.u_macro\.\w+)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            duties[match.group(1)] = float(match.group(3))
    return duties


def main():
    if len(sys.argv) != 3:
        print("usage: macro_gate_share.py BENCH_LOG ACTIVITY_TCL")
        return 2
    gates = read_gates(sys.argv[1])
    duties = read_duties(sys.argv[2])
    if len(gates) != 22:
        print(f"macro-gate-share: FAIL, {len(gates)} gate lines in {sys.argv[1]}, not 22")
        return 1

    print(f"{'macro clock pin':34s} {'clock':5s} {'edges':>6s} {'gate open':>9s} {'port en':>8s} "
          f"{'A0 duty':>8s} {'saved mW':>8s}")
    total = 0.0
    covered = True
    for macro, pin, enable, clock, edges, passed, enabled in sorted(gates):
        duty = duties.get(f"{macro}.u_macro.{enable}")
        if duty is None:
            print(f"macro-gate-share: FAIL, no duty of {macro}.u_macro.{enable} in {sys.argv[2]}")
            return 1
        share = passed / edges
        pin_mw = 2 * EDGE_PJ * CLOCK_GHZ[clock]
        saved = (1 - share) * pin_mw
        total += saved
        covered = covered and share >= duty - 0.5 / edges
        print(f"{macro + '.u_macro.' + pin:34s} {clock:5s} {edges:6d} {100 * share:8.2f}% {100 * enabled / edges:7.2f}% "
              f"{100 * duty:7.2f}% {saved:8.2f}")
    print(f"macro-gate-share: 22 gates, {total:.2f} mW less in the macro models "
          f"(1.345 pJ an edge, both edges); every gate open at least its port's A0 duty: {'yes' if covered else 'NO'}")
    return 0 if covered else 1


if __name__ == "__main__":
    sys.exit(main())
