#!/usr/bin/env python3
"""Standard-cell area of a finished run by class, and the stage that added each class."""

import re
import sys
from collections import defaultdict
from pathlib import Path

STAGES = ["2_floorplan", "3_place", "4_detail_place", "5_cts", "6_groute", "7_route", "8_eco", "final"]

# Classes of cells added after synthesis, by instance name, in the order they are tried
NAME_CLASSES = [
    ("clock tree", r"^(clkbuf|clkload|hclk_delay|clone_clk)"),
    ("scan-enable trees", r"^scan_en_(tree|gate)"),
    ("reset trees", r"^_\d+__tree_"),
    ("timing repair", r"^(rebuffer|split|gate_clone|wire)\d"),
    ("design-rule repair", r"^(load_slew|fanout|max_cap|max_length)\d"),
    ("port buffers", r"^(input|output)\d"),
    ("hold cells", r"^hold\d"),
]
MASTER_CLASSES = [
    ("fill", r"_(fill|decap)_"),
    ("ties", r"_tie(hi|lo)$"),
    ("taps", r"tap"),
    ("antenna diodes", r"antenna"),
]


def lef_areas(files):
    areas = {}
    for file in files:
        master = None
        for line in Path(file).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def def_components(file):
    cells = {}
    inside = False
    with open(file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match[1].replace("\\", "")] = match[2]
    return cells


def netlist_cells(file):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(")
    with open(file) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                cells[match[2].replace("\\", "")] = match[1]
    return cells


def classify(name, master):
    for label, pattern in MASTER_CLASSES:
        if re.search(pattern, master):
            return label
    for label, pattern in NAME_CLASSES:
        if re.search(pattern, name):
            return label
    return "other added"


def plain_twin(master):
    return master.replace("sg13g2_sdfrbpq", "sg13g2_dfrbpq")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: area_breakdown.py RUN_DIR TECH_DIR")
    run, tech = Path(sys.argv[1]), Path(sys.argv[2])
    areas = lef_areas([tech / "cells.lef"])
    synth = netlist_cells(run / "1_synth.v")
    print(f"area_breakdown: {len(synth)} synthesized cells in {run / '1_synth.v'}")

    # Read every stage, and note where each added cell first appears
    stages = {}
    for stage in STAGES:
        stages[stage] = def_components(run / f"{stage}.def")
        print(f"area_breakdown: {stage} {len(stages[stage])} components")
    final = stages["final"]
    first_stage = {}
    for stage in STAGES:
        for name in stages[stage]:
            first_stage.setdefault(name, stage)

    area = defaultdict(float)
    count = defaultdict(int)
    added = defaultdict(lambda: defaultdict(int))
    masters = defaultdict(lambda: defaultdict(int))
    unknown = set()

    def add(label, value, cells=1):
        area[label] += value
        count[label] += cells

    # Synthesized cells, as synthesized, and what became of them
    for name, master in synth.items():
        if master.startswith("RM_"):
            continue
        add("logic as synthesized", areas[master])
        if name not in final:
            add("synthesized cells removed", -areas[master])
            continue
        now = final[name]
        if now == master:
            continue
        if now != plain_twin(now):
            add("scan flops' extra area", areas[now] - areas[plain_twin(now)])
        if plain_twin(now) != master:
            add("upsizing", areas[plain_twin(now)] - areas[master])

    # Cells added after synthesis
    for name, master in final.items():
        if name in synth or master.startswith("RM_"):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        label = classify(name, master)
        add(label, areas[master])
        added[label][first_stage[name]] += 1
        masters[label][master] += 1

    if unknown:
        sys.exit(f"area_breakdown: no LEF size for {sorted(unknown)}")

    # Report
    order = ["logic as synthesized", "scan flops' extra area", "upsizing", "synthesized cells removed",
             "clock tree", "scan-enable trees", "reset trees", "timing repair", "design-rule repair",
             "port buffers", "hold cells", "ties", "taps", "antenna diodes", "other added"]
    total = sum(area[label] for label in order)
    print(f"area_breakdown: {'class':28s} {'cells':>7s} {'area um2':>12s} {'share':>7s}")
    for label in order:
        print(f"area_breakdown: {label:28s} {count[label]:7d} {area[label]:12.1f} {100 * area[label] / total:6.2f}%")
    print(f"area_breakdown: {'standard cells, no fill':28s} {'':7s} {total:12.1f}")
    check = sum(areas[master] for master in final.values()
                if not master.startswith("RM_") and classify("", master) != "fill")
    print(f"area_breakdown: final DEF standard cells without fill {check:.1f} um2")
    print(f"area_breakdown: fill {area['fill']:.1f} um2 in {count['fill']} cells")

    print("area_breakdown: added cells by the stage that first holds them")
    for label in order[4:] + ["fill"]:
        if added[label]:
            spread = ", ".join(f"{stage} {added[label][stage]}" for stage in STAGES if added[label][stage])
            kinds = ", ".join(f"{master} {number}" for master, number in
                              sorted(masters[label].items(), key=lambda item: -item[1])[:4])
            print(f"area_breakdown: {label:20s} {spread}; {kinds}")

    # Cells and area of each class at every stage, and the area that resizing moved into each stage
    print("area_breakdown: cells of each class at each stage")
    print("area_breakdown: " + " ".join(f"{stage[:9]:>9s}" for stage in STAGES) + "  class")
    present = {}
    for stage in STAGES:
        tally = defaultdict(int)
        for name, master in stages[stage].items():
            if master.startswith("RM_"):
                continue
            tally["synthesized" if name in synth else classify(name, master)] += 1
        present[stage] = tally
    for label in ["synthesized"] + order[4:] + ["fill"]:
        if any(present[stage][label] for stage in STAGES):
            print("area_breakdown: " + " ".join(f"{present[stage][label]:9d}" for stage in STAGES) + f"  {label}")
    row = []
    for stage in STAGES:
        row.append(sum(areas[master] for master in stages[stage].values()
                       if not master.startswith("RM_") and classify("", master) != "fill"))
    print("area_breakdown: " + " ".join(f"{value:9.0f}" for value in row) + "  area without fill, um2")
    resized = []
    previous = {}
    for stage in STAGES:
        current = stages[stage]
        resized.append(sum(areas[current[name]] - areas[previous[name]] for name in current
                           if name in previous and previous[name] != current[name]
                           and not current[name].startswith("RM_")))
        previous = current
    print("area_breakdown: " + " ".join(f"{value:9.0f}" for value in resized) + "  resizing at the stage, um2")
    for label in ["timing repair", "design-rule repair"]:
        row = []
        for stage in STAGES:
            row.append(sum(areas[master] for name, master in stages[stage].items()
                           if name not in synth and classify(name, master) == label))
        print("area_breakdown: " + " ".join(f"{value:9.0f}" for value in row) + f"  {label}, um2")
    row = []
    for stage in STAGES:
        row.append(sum(areas[master] for name, master in synth.items()
                       if not master.startswith("RM_") and name not in stages[stage]))
    print("area_breakdown: " + " ".join(f"{value:9.0f}" for value in row) + "  synthesized area dropped so far, um2")

    # Synthesized cells by the stage that dropped them
    dropped = defaultdict(int)
    for name, master in synth.items():
        if name not in final:
            last = [stage for stage in STAGES if name in stages[stage]]
            dropped[STAGES[STAGES.index(last[-1]) + 1] if last else "2_floorplan"] += 1
    print("area_breakdown: synthesized cells dropped at " +
          ", ".join(f"{stage} {dropped[stage]}" for stage in STAGES if dropped[stage]))
    print("FIGURE standard_cell_area_um2 %.1f" % total)


if __name__ == "__main__":
    main()
