#!/usr/bin/env python3
"""Power of a sign-off power run by group and by unit, and the share of flops behind a clock gate."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

FLOP = re.compile(r"sg13g2_s?dfrbpq_\d")
GATE = "sg13g2_slgcp_1"
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|hclk_delay)")
DATA_PINS = ("D", "SCD", "Q")


def read_netlist(file):
    # Scalar pin connections of every cell; the macros' buses are left out
    cells = {}
    drivers = {}
    text = Path(file).read_text()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match[1], match[2].replace("\\", ""), match[3]
        pins = dict(re.findall(r"\.(\w+)\((\\?[^\s(){},]+)\s*\)", body))
        cells[name] = (master, pins)
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


def read_activity(file):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(file) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match[1].replace("\\", "")] = float(match[2])
    return activity


def unit_of(name):
    match = re.match(r"(u_[a-z_]+\d*)\.", name)
    return match[1] if match else "top level"


def clock_source(net, cells, drivers):
    # Follow buffers up from a clock pin's net to a gate or a port
    gates = []
    for _ in range(64):
        if net not in drivers:
            return net, gates
        name, pin = drivers[net]
        master, pins = cells[name]
        if master == GATE:
            gates.append(name)
            net = pins["CLK"]
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = pins["A"]
        else:
            return name, gates
    return net, gates


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_breakdown.py POWER_RUN NETLIST")
    run, netlist = Path(sys.argv[1]), sys.argv[2]
    with open(run / "power" / "instances.tsv") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    activity = read_activity(run / "activity" / "activity.tcl")
    cells, drivers = read_netlist(netlist)
    print(f"power_breakdown: {len(rows)} instances, {len(activity)} pin activities, {len(cells)} netlist cells")

    # Split each flop's internal power by a fit on its pins' toggle rates, one fit a master
    flops = [row for row in rows if FLOP.fullmatch(row["cell"])]
    clock_part = {}
    for master in sorted({row["cell"] for row in flops}):
        group = [row for row in flops if row["cell"] == master]
        rates = numpy.array([[activity.get(f"{row['instance']}.{pin}", 0.0) for pin in ("CLK",) + DATA_PINS]
                             for row in group])
        power = numpy.array([float(row["internal_w"]) for row in group])
        coefficients, *_ = numpy.linalg.lstsq(rates, power, rcond=None)
        fitted = rates @ coefficients
        spread = 1 - ((power - fitted) ** 2).sum() / ((power - power.mean()) ** 2).sum()
        print(f"power_breakdown: {master} {len(group)} flops, fJ a toggle: " +
              ", ".join(f"{pin} {value * 1e15:.2f}" for pin, value in zip(("CLK",) + DATA_PINS, coefficients)) +
              f", R2 {spread:.4f}")
        for row, rate in zip(group, rates):
            clock_part[row["instance"]] = coefficients[0] * rate[0]

    # Group every instance
    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for row in rows:
        name, master = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        groups["leakage"] += leakage
        if master.startswith("RM_"):
            group = "SRAMs"
        elif master == GATE:
            group = "clock gates"
        elif CLOCK_TREE.match(name):
            group = "clock trees"
        elif FLOP.fullmatch(master):
            groups["flops, clock pins"] += clock_part[name]
            internal -= clock_part[name]
            units[unit_of(name)]["flops, clock pins"] += clock_part[name]
            group = "flops, data"
        elif name.startswith(("rebuffer", "load_slew", "fanout", "max_cap", "hold", "input", "output",
                              "scan_en_", "ANTENNA")) or re.match(r"_\d+__tree_", name):
            group = "buffers added in layout"
        else:
            group = "logic"
        groups[group] += internal + switching
        units[unit_of(name)][group] += internal + switching
        units[unit_of(name)]["leakage"] += leakage
    total = sum(groups.values())
    print(f"power_breakdown: {'group':26s} {'mW':>8s} {'share':>7s}")
    for group in ["clock trees", "clock gates", "flops, clock pins", "flops, data", "logic",
                  "buffers added in layout", "SRAMs", "leakage"]:
        print(f"power_breakdown: {group:26s} {groups[group] * 1e3:8.3f} {100 * groups[group] / total:6.1f}%")
    print(f"power_breakdown: {'total':26s} {total * 1e3:8.3f}")

    # Units, with flops and gated flops
    flop_count = defaultdict(int)
    gated_count = defaultdict(int)
    domains = defaultdict(int)
    for name, (master, pins) in cells.items():
        if not FLOP.fullmatch(master):
            continue
        source, gates = clock_source(pins["CLK"], cells, drivers)
        unit = unit_of(name)
        flop_count[unit] += 1
        domains[source] += 1
        if gates:
            gated_count[unit] += 1
    print("power_breakdown: flop clock roots: " + ", ".join(f"{root} {count}" for root, count in domains.items()))
    print(f"power_breakdown: {'unit':16s} {'mW':>8s} {'clk pins':>8s} {'leak uW':>8s} {'flops':>6s} {'gated':>6s} "
          f"{'share':>6s}")
    for unit in sorted(set(units) | set(flop_count), key=lambda key: -sum(units[key].values())):
        power = sum(units[unit].values())
        share = 100 * gated_count[unit] / flop_count[unit] if flop_count[unit] else 0
        print(f"power_breakdown: {unit:16s} {power * 1e3:8.3f} {units[unit]['flops, clock pins'] * 1e3:8.3f} "
              f"{units[unit]['leakage'] * 1e6:8.2f} {flop_count[unit]:6d} {gated_count[unit]:6d} {share:5.1f}%")
    flops_all = sum(flop_count.values())
    gated_all = sum(gated_count.values())
    print(f"power_breakdown: {flops_all} flops, {gated_all} behind a clock gate ({100 * gated_all / flops_all:.1f}%)")
    print(f"FIGURE gated_flop_share {100 * gated_all / flops_all:.1f}")


if __name__ == "__main__":
    main()
