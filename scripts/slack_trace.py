"""Set traced setup paths of several stages side by side.

Reads the files that scripts/slack_trace.tcl wrote for one run, one a stage, and prints for each endpoint
the terms of its path at each stage: slack, stage margin, launch and capture clock arrival, clock-to-output,
data path delay split into cells and wires, the cells on the path, how many of them are buffers or
inverters, the nets' half-perimeter and routed length; then the cells of the routed path that the
placement path did not hold, or held at another size.

Usage: slack_trace.py [--cells] NAME=TRACE_FILE ...  (stages in the order given, the routed one last)
With --cells, each cell of the routed path follows with its size, place and delays at each stage.
       slack_trace.py --pick COUNT MEASURE_DIR MODE
The second form prints the COUNT endpoints, of the 1,000 worst routed ones, where the slack correlation
measure's tables (slack_MODE_STAGE.txt) show placement most optimistic.
"""
import re
import sys


def fail(message):
    print(f"slack_trace: FAIL {message}")
    sys.exit(1)


def read_trace(path):
    """Return {endpoint: path} from one trace file."""
    paths = {}
    current = None
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].startswith("stage "):
        fail(f"{path} does not start with its stage")
    margin = float(lines[0].split()[3])
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "endpoint":
            current = {"endpoint": words[1], "from": words[3], "points": [], "nets": [], "margin": margin}
            paths[words[1]] = current
        elif current is None:
            fail(f"{path}: a line before the first endpoint: {line}")
        elif words[0] == "slack":
            terms = dict(zip(words[0::2], words[1::2]))
            for key, value in terms.items():
                current[key] = float(value)
        elif words[0] == "launch_clock":
            current["launch_clock"] = None if words[1] == "-" else float(words[1])
        elif words[0] == "point" and len(words) == 6:
            name, cell, place, arrival, slew = words[1:]
            current["points"].append({"pin": name, "cell": cell, "place": place, "arrival": float(arrival),
                                      "slew": float(slew)})
        elif words[0] == "point" and words[2] == "port":
            current["points"].append({"pin": words[1], "cell": "port", "place": "-",
                                      "arrival": float(words[5]), "slew": 0.0})
        elif words[0] == "net" and len(words) == 10:
            net = {"net": words[1], "pins": int(words[3]), "hpwl": float(words[5]),
                   "routed": None if words[7] == "-" else float(words[7]), "load": float(words[9])}
            current["nets"].append(net)
            if not current["points"]:
                fail(f"{path}: a net before the first point: {line}")
            current["points"][-1]["net"] = net
        else:
            fail(f"{path}: a line that is not understood: {line}")
    return paths


def terms(path, period):
    """The path's terms in ns."""
    points = path["points"]
    if len(points) < 2:
        fail(f"the path to {path['endpoint']} has under two points")
    cell_delay = wire_delay = 0.0
    cells = []
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        instance = after["pin"].rsplit("/", 1)[0]
        if instance == before["pin"].rsplit("/", 1)[0]:
            cell_delay += step
            cells.append((instance, after["cell"], after["place"]))
        else:
            wire_delay += step
    launch = path.get("launch_clock")
    q_arrival = points[0]["arrival"]
    buffers = sum(1 for _, cell, _ in cells if re.match(r"sg13g2_(buf|inv)_", cell))
    return {
        "slack": path["slack"],
        "stage margin": path["margin"],
        "launch clock": launch if launch is not None else float("nan"),
        "clock to output": q_arrival - launch if launch is not None else float("nan"),
        "capture clock": path["target_arrival"] - period,
        "crpr": path["crpr"],
        "setup time": path["setup"],
        "data path": path["arrival"] - q_arrival,
        "  cells": cell_delay,
        "  wires": wire_delay,
        "cells on path": len(cells),
        "  buffers, inverters": buffers,
        "nets' half-perimeter um": sum(net["hpwl"] for net in path["nets"]),
        "nets' routed um": sum(net["routed"] or 0.0 for net in path["nets"]),
        "_cells": cells,
    }


def read_slacks(path):
    """Return {endpoint: slack} from one of the slack correlation measure's tables."""
    slacks = {}
    try:
        channel = open(path)
    except OSError:
        fail(f"no slack table {path}: run make measures first")
    with channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"\{?(\S+?)\}?\s+(\S+)\s+(clock|delay)", line.strip())
            if not match:
                fail(f"{path}: a line that is not an endpoint, a slack and its kind: {line.strip()}")
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def pick(count, measure_dir, mode):
    routed = read_slacks(f"{measure_dir}/slack_{mode}_final.txt")
    placed = read_slacks(f"{measure_dir}/slack_{mode}_4_detail_place.txt")
    worst = sorted(routed.items(), key=lambda item: item[1])[:1000]
    missing = [endpoint for endpoint, _ in worst if endpoint not in placed]
    if missing:
        fail(f"{len(missing)} routed endpoints are not timed at placement, such as {missing[0]}")
    ranked = sorted(worst, key=lambda item: placed[item[0]] - item[1], reverse=True)
    for endpoint, slack in ranked[:count]:
        print(endpoint)


def cell_terms(path):
    """{instance: (cell, place, cell delay, net, wire delay after it)} along the path, in order."""
    points = path["points"]
    cells = {}
    for index in range(1, len(points)):
        before, point = points[index - 1], points[index]
        instance = point["pin"].rsplit("/", 1)[0]
        if instance != before["pin"].rsplit("/", 1)[0]:
            continue
        wire = points[index + 1]["arrival"] - point["arrival"] if index + 1 < len(points) else 0.0
        cells[instance] = (point["cell"], point["place"], point["arrival"] - before["arrival"],
                           point.get("net"), wire)
    return cells


def print_cells(stages, endpoint):
    """Each cell of the routed path with its size, place and delays at every stage, then its net."""
    tables = [(name, cell_terms(paths[endpoint])) for name, paths in stages]
    routed_name, routed = tables[-1]
    print("  cells of the routed path: size at each stage (- where the stage's path does not pass it),"
          " routed place,")
    print("  cell delay and the wire delay after it at each stage in ns, the net's pins, half-perimeter"
          " and routed length in um")
    for instance, (cell, place, _, net, _) in routed.items():
        sizes = "/".join(table[instance][0].replace("sg13g2_", "") if instance in table else "-"
                         for _, table in tables)
        delays = " ".join(f"{table[instance][2]:.3f}" if instance in table else "-" for _, table in tables)
        wires = " ".join(f"{table[instance][4]:.3f}" if instance in table else "-" for _, table in tables)
        net_text = (f"{net['pins']} pins {net['hpwl']:.0f}/{net['routed']:.0f} um" if net and net["routed"]
                    is not None else "")
        print(f"    {instance:<26} {sizes:<28} {place:>14}  cell {delays:<19}  wire {wires:<19} {net_text}")
    first_name, first = tables[0]
    left = [instance for instance in first if instance not in routed]
    if left:
        print(f"  cells of the {first_name} path that the routed path does not pass: {len(left)},"
              f" {' '.join(left)}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--pick":
        pick(int(sys.argv[2]), sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) < 3:
        fail("give two or more NAME=TRACE_FILE")
    stages = []
    detail = "--cells" in sys.argv
    for argument in [argument for argument in sys.argv[1:] if argument != "--cells"]:
        name, _, path = argument.partition("=")
        stages.append((name, read_trace(path)))
    period = float(__import__("os").environ.get("TRACE_PERIOD", "9.708"))
    endpoints = list(stages[-1][1])
    for endpoint in endpoints:
        rows = {}
        for name, paths in stages:
            if endpoint not in paths:
                fail(f"{endpoint} is not traced at {name}")
            rows[name] = terms(paths[endpoint], period)
        print(f"\n{endpoint}, from {stages[-1][1][endpoint]['from']}")
        starts = {name: paths[endpoint]["points"][0]["pin"] for name, paths in stages}
        for name, start in starts.items():
            print(f"  startpoint at {name}: {start}")
        header = "  {:<26}".format("term") + "".join(f"{name:>16}" for name, _ in stages)
        print(header)
        for key in rows[stages[0][0]]:
            if key.startswith("_"):
                continue
            values = "".join(f"{rows[name][key]:>16.3f}" if isinstance(rows[name][key], float)
                             else f"{rows[name][key]:>16}" for name, _ in stages)
            print("  {:<26}".format(key) + values)
        first_cells = {instance: cell for instance, cell, _ in rows[stages[0][0]]["_cells"]}
        last_cells = rows[stages[-1][0]]["_cells"]
        new = [(instance, cell) for instance, cell, _ in last_cells if instance not in first_cells]
        resized = [(instance, first_cells[instance], cell) for instance, cell, _ in last_cells
                   if instance in first_cells and first_cells[instance] != cell]
        first_places = {instance: place for instance, _, place in rows[stages[0][0]]["_cells"]}
        moves = [abs(float(a) - float(b)) + abs(float(c) - float(d))
                 for instance, _, place in last_cells if instance in first_places
                 for (a, c), (b, d) in [(place.split(","), first_places[instance].split(","))]]
        ties = sum(1 for _, paths in stages for point in paths[endpoint]["points"]
                   if re.match(r"sg13g2_tie", point["cell"]))
        print(f"  routed path: {len(last_cells)} cells, {len(new)} not on the {stages[0][0]} path,"
              f" {len(resized)} resized since; the cells on both moved at most"
              f" {max(moves) if moves else 0.0:.1f} um (x plus y); tie cells on the paths: {ties}")
        for instance, before, after in resized:
            print(f"    resized {instance}: {before} to {after}")
        if detail:
            print_cells(stages, endpoint)


if __name__ == "__main__":
    main()
