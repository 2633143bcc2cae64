#!/usr/bin/env python3
"""Power breakdown of a sign-off run of frc.

Reads what the sign-off command left in its run folder (build/signoff/NAME):
  power/instances.tsv   each instance's internal, switching and leakage power on the workload
  activity/activity.tcl each pin's toggle rate and duty on the workload
  layout/final.v        the final netlist, to trace the clock network
  report.json           the power figures, for the specification's macro power and the totals

and writes the power by part, by unit, by clock-tree level and by gated or free register.

Parts:
  spec macro power   the specification's macro power, added by the command (power_mw less the instances' sum)
  macro models       the kit's macro models (fakeram*, fakeregfile*)
  tree buffers       buffers and inverters on the clock network, from the clock ports to the sinks
  clock gates        ICG cells on the clock network
  registers          cells with a clock pin that the clock network reaches, other than macros
  logic              the rest (hold and repair buffers, spares and tie cells among them)
  leakage            the leakage column of all instances, also counted in the parts above

A unit is the first component of an instance's hierarchical name (u_band, u_rep, ...). Cells that synthesis
named flat (logic, clock gates, tree buffers) take the unit that most of their loads have, found by walking
from the registers and macros back along the nets: a tree cell takes the unit of most sinks below it, a logic
cell that of most of the cells that it drives.

Usage: power_breakdown.py RUN_FOLDER [--out FILE] [--name NAME]
Fails (exit 1) when a file is missing, a line does not parse, or the parts do not add up to the total.
"""

import argparse
import collections
import json
import os
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_fab")
MACRO_PREFIXES = ("fakeram", "fakeregfile")


def fail(msg):
    print(f"power_breakdown: {msg}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for n, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                fail(f"{path}:{n}: {len(parts)} fields")
            try:
                vals = [float(x) for x in parts[2:]]
            except ValueError:
                fail(f"{path}:{n}: not a number")
            rows[parts[0]] = (parts[1], *vals)
    return rows


ACT_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    act = {}
    with open(path) as f:
        for line in f:
            if not line.startswith('set "::so::activity('):
                continue
            m = ACT_RE.match(line.rstrip("\n"))
            if not m:
                fail(f"{path}: unparsed line {line[:80]!r}")
            name = m.group(1).replace("\\", "")
            act[name] = (float(m.group(2)), float(m.group(3)))
    if not act:
        fail(f"{path}: no activity")
    return act


INST_RE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$")
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} for a flat netlist written by the layout tool."""
    insts = {}
    with open(path) as f:
        text = f.read()
    body = text.split(");", 1)[1] if ");" in text else text
    for stmt in body.split(";"):
        s = stmt.strip()
        if not s or s.startswith(("input", "output", "inout", "wire", "assign", "endmodule", "//")):
            continue
        m = INST_RE.match(s.replace("\n", " "))
        if not m:
            continue
        cell, name, rest = m.group(1), m.group(2).strip(), m.group(3)
        name = name.lstrip("\\")
        pins = {}
        for p, n in PIN_RE.findall(rest):
            n = n.strip()
            if n.startswith("{"):
                # a bus pin joined to a concatenation, most significant bit first
                parts = [x.strip().lstrip("\\") for x in n.strip("{}").split(",")]
                for i, part in enumerate(reversed(parts)):
                    pins[f"{p}[{i}]"] = part
            else:
                pins[p] = n.lstrip("\\")
        insts[name] = (cell, pins)
    if not insts:
        fail(f"{path}: no instances")
    return insts


def is_macro(cell):
    return cell.startswith(MACRO_PREFIXES)


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def is_icg(cell):
    return cell.startswith("ICG")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("run")
    ap.add_argument("--out")
    ap.add_argument("--name")
    args = ap.parse_args()
    run = args.run
    for sub in ("power/instances.tsv", "activity/activity.tcl", "layout/final.v", "report.json"):
        if not os.path.exists(os.path.join(run, sub)):
            fail(f"missing {sub} in {run}")
    rows = read_instances(os.path.join(run, "power/instances.tsv"))
    act = read_activity(os.path.join(run, "activity/activity.tcl"))
    insts = read_netlist(os.path.join(run, "layout/final.v"))
    report = json.load(open(os.path.join(run, "report.json")))
    figs = report.get("figures", {})
    for k in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if k not in figs:
            fail(f"report.json has no figure {k}")

    missing = [n for n in rows if n not in insts and rows[n][4] > 0]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, e.g. {missing[:3]}")

    # net -> loads (instance, pin); net -> driver
    loads = collections.defaultdict(list)
    driver = {}
    out_pins = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
    for name, (cell, pins) in insts.items():
        for p, net in pins.items():
            if not net:
                continue
            if p in out_pins or p.startswith(("rd_out", "rdata_out")):
                driver[net] = (name, p)
            else:
                loads[net].append((name, p))

    # Trace the clock network from each clock port
    tree = {}        # tree cell -> (kind, level, clock)
    sink_of = {}     # sink instance -> (clock, level of its driver, gated)
    for clock in CLOCK_PORTS:
        frontier = [(clock, 0, False)]
        while frontier:
            net, level, gated = frontier.pop()
            for inst, pin in loads.get(net, []):
                cell, pins = insts[inst]
                if is_buffer(cell) and pin == "A":
                    tree[inst] = ("tree buffer", level + 1, clock)
                    frontier.append((pins.get("Y"), level + 1, gated))
                elif is_icg(cell) and pin == "CLK":
                    tree[inst] = ("clock gate", level + 1, clock)
                    frontier.append((pins.get("GCLK"), level + 1, True))
                elif pin in ("CLK", "clk", "wclk", "rclk"):
                    sink_of[inst] = (clock, level, gated)

    # Part of each instance
    part = {}
    for name, (cell, *_rest) in rows.items():
        if is_macro(cell):
            part[name] = "macro models"
        elif name in tree:
            part[name] = tree[name][0] + "s"
        elif name in sink_of:
            part[name] = "registers"
        else:
            part[name] = "logic"

    # Units: named cells first, then tree cells by their sinks, then logic by its loads
    unit = {n: unit_of(n) for n in insts}
    below = collections.defaultdict(collections.Counter)
    # walk each sink up to the root, counting the sink's unit on every tree cell above it
    for sink, (clock, level, gated) in sink_of.items():
        u = unit[sink] or "(top)"
        cell, pins = insts[sink]
        net = next((pins[p] for p in ("CLK", "clk", "wclk", "rclk") if p in pins), None)
        seen = set()
        while net in driver:
            d, _ = driver[net]
            if d not in tree or d in seen:
                break
            seen.add(d)
            below[d][u] += 1
            dcell, dpins = insts[d]
            net = dpins.get("A") if is_buffer(dcell) else dpins.get("CLK")
    for t in tree:
        unit[t] = below[t].most_common(1)[0][0] if below[t] else "(top)"
    for _ in range(12):
        changed = 0
        for name, (cell, pins) in insts.items():
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for p, net in pins.items():
                if driver.get(net, (None,))[0] == name:
                    for l, _ in loads.get(net, []):
                        if unit.get(l):
                            votes[unit[l]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for name in insts:
        if unit[name] is None:
            unit[name] = "(top)"

    # Sums
    total_inst = sum(r[4] for r in rows.values())
    spec_macro = figs["power_mw"] - total_inst * 1e3
    by_part = collections.Counter()
    leak_part = collections.Counter()
    count_part = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        p = part[name]
        by_part[p] += total * 1e3
        leak_part[p] += leakage * 1e3
        if total > 0 or p != "logic":
            count_part[p] += 1
        by_unit[unit.get(name, "(top)")][p] += total * 1e3

    # Tree levels
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for t, (kind, level, clock) in tree.items():
        e = by_level[(clock, level, kind)]
        e[0] += 1
        e[1] += rows.get(t, ("", 0, 0, 0, 0))[4] * 1e3
    # Registers gated and free
    regs = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for sink, (clock, level, gated) in sink_of.items():
        cell = insts[sink][0]
        if is_macro(cell):
            continue
        key = (unit[sink] or "(top)", "gated" if gated else "free")
        e = regs[key]
        e[0] += 1
        e[1] += rows.get(sink, ("", 0, 0, 0, 0))[4] * 1e3
        clkpin = next((p for p in ("CLK",) if p in insts[sink][1]), None)
        rate = act.get(f"{sink}.{clkpin}", (None, None))[0]
        if rate is None:
            fail(f"no activity for {sink}.{clkpin}")
        e[2] += rate
    # Macro clock pins
    macro_clk = []
    for name, (cell, pins) in insts.items():
        if not is_macro(cell):
            continue
        for p in ("clk", "wclk", "rclk"):
            if p in pins:
                rate = act.get(f"{name}.{p}", (0, 0))[0]
                macro_clk.append((name, p, rate, rows[name][4] * 1e3))

    lines = []
    w = lines.append
    title = args.name or os.path.basename(os.path.normpath(run))
    w(f"Power breakdown of {title} (scripts/power_breakdown.py on {run})")
    w(f"workload {figs.get('workload_ns', 0):.0f} ns; power_mw {figs['power_mw']:.2f}, macro_power_mw {figs['macro_power_mw']:.2f}, "
      f"cell power {figs['power_mw'] - figs['macro_power_mw']:.2f}; command's groups: clock {figs['clock_power_mw']:.2f}, "
      f"sequential {figs['sequential_power_mw']:.2f}, combinational {figs['combinational_power_mw']:.2f}, "
      f"leakage {figs.get('leakage_power_mw', 0):.2f}")
    w("")
    w("By part                    mW     cells   leakage mW")
    w(f"  spec macro power    {spec_macro:8.2f}")
    for p in ("macro models", "tree buffers", "clock gates", "registers", "logic"):
        w(f"  {p:<18}{by_part[p]:8.2f}  {count_part[p]:8d}   {leak_part[p]:8.3f}")
    cell_sum = sum(by_part[p] for p in ("tree buffers", "clock gates", "registers", "logic"))
    w(f"  {'cells (no macro)':<18}{cell_sum:8.2f}")
    w(f"  {'leakage, all':<18}{sum(leak_part.values()):8.2f}")
    check = spec_macro + sum(by_part.values())
    w(f"  {'total':<18}{check:8.2f}")
    if abs(check - figs["power_mw"]) > 0.01:
        fail(f"parts add to {check:.3f} mW, not {figs['power_mw']:.3f}")
    w("")
    w("By unit (mW)      macro models  tree buffers  clock gates  registers   logic   cells")
    for u in sorted(by_unit, key=lambda k: -sum(v for p, v in by_unit[k].items() if p != "macro models")):
        c = by_unit[u]
        cells = sum(v for p, v in c.items() if p != "macro models")
        w(f"  {u:<16}{c['macro models']:10.2f}{c['tree buffers']:14.2f}{c['clock gates']:13.2f}{c['registers']:11.2f}"
          f"{c['logic']:9.2f}{cells:8.2f}")
    w("")
    w("By clock-tree level (level 1 is driven by the port)")
    w("  clock     level  kind          cells      mW")
    for (clock, level, kind) in sorted(by_level):
        n, mw, _ = by_level[(clock, level, kind)]
        w(f"  {clock:<9}{level:6d}  {kind:<12}{n:7d}{mw:9.3f}")
    w("")
    w("Registers, gated or free (clock-pin rate is the mean of toggles a ns over registers)")
    w("  unit            kind    regs      mW   mean clock rate /ns")
    for (u, kind) in sorted(regs):
        n, mw, rate = regs[(u, kind)]
        w(f"  {u:<16}{kind:<6}{n:6d}{mw:9.3f}   {rate / n / 1e9:6.3f}")
    tot_g = [sum(v[i] for (u, k), v in regs.items() if k == "gated") for i in range(3)]
    tot_f = [sum(v[i] for (u, k), v in regs.items() if k == "free") for i in range(3)]
    w(f"  {'all':<16}{'gated':<6}{int(tot_g[0]):6d}{tot_g[1]:9.3f}   {tot_g[2] / max(tot_g[0], 1) / 1e9:6.3f}")
    w(f"  {'all':<16}{'free':<6}{int(tot_f[0]):6d}{tot_f[1]:9.3f}   {tot_f[2] / max(tot_f[0], 1) / 1e9:6.3f}")
    w("")
    w("Macro clock pins (toggles a ns on the workload; the macro's model power)")
    for name, p, rate, mw in sorted(macro_clk):
        w(f"  {name + '.' + p:<34}{rate / 1e9:7.3f}{mw:8.3f}")
    out = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as f:
            f.write(out)
    sys.stdout.write(out)


if __name__ == "__main__":
    main()
