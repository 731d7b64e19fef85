#!/usr/bin/env python3
"""Cut the workload's port VCD at the start and end of every pass."""

import re
import sys
from pathlib import Path


def read_marks(log):
    marks = []
    for line in Path(log).read_text().splitlines():
        match = re.match(r"PASS_MARK (begin|end) (\d+)(?: +(\w+) scan (\d+))?", line)
        if match:
            marks.append((match[1], int(match[2]), match[3], match[4]))
    return marks


def windows(marks):
    # Pair each pass with its end, and each end with the next start
    found = []
    current = None
    for index, (kind, time, mode, scan) in enumerate(marks):
        if kind == "begin":
            current = (f"{mode}-{scan}", time)
        else:
            found.append((current[0], "pass", current[1], time))
            if index + 1 < len(marks):
                following = marks[index + 1]
                found.append((f"pause-before-{following[2]}-{following[3]}", "pause", time, following[1]))
    return found


def cut(vcd, times, out):
    lines = Path(vcd).read_text().splitlines(keepends=True)
    header = next(i for i, line in enumerate(lines) if line.startswith("$enddefinitions")) + 1
    pending = sorted(set(times))
    written = 0
    now = 0
    for index in range(header, len(lines) + 1):
        line = lines[index] if index < len(lines) else "#" + str(1 << 62) + "\n"
        if line.startswith("#"):
            stamp = int(line[1:])
            # Write the cuts that end before this stamp, with all changes up to and at their time
            while pending and pending[0] < stamp:
                time = pending.pop(0)
                text = "".join(lines[:index])
                if now != time:
                    text += f"#{time}\n"
                (out / f"cut_{time}.vcd").write_text(text)
                written += 1
            now = stamp
    return written


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_vcd.py PORTS.vcd WORKLOAD.log OUT_DIR")
    vcd, log, out = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    found = windows(read_marks(log))
    if not found:
        sys.exit("cut_vcd: no pass marks in " + log)

    # List the windows, then cut the VCD at every edge
    with open(out / "windows.txt", "w") as listing:
        for name, kind, start, end in found:
            listing.write(f"{name} {kind} {start} {end}\n")
    times = {time for _, _, start, end in found for time in (start, end)}
    written = cut(vcd, times, out)
    print(f"cut_vcd: {len(found)} windows, {written} cuts in {out}")


if __name__ == "__main__":
    main()
