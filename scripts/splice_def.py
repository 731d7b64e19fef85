"""Splice routed nets into a patched DEF."""

import os
import sys

ROUTING = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}


def fail(message):
    print(f"splice_def: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, "rb") as file:
            return file.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def net_entries(lines, path):
    """Line ranges of the NETS section's entries, by net name."""
    start = next((index for index, line in enumerate(lines) if line.startswith(b"NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(b"END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != b"-" or len(words) < 2:
            fail(f"{path} line {index + 1}: expected a net entry")
        name = words[1]
        first = index
        while b";" not in lines[index].split():
            index += 1
            if index >= end:
                fail(f"{path}: the entry of {name.decode()} has no end")
        index += 1
        if name in entries:
            fail(f"{path} has two entries for {name.decode()}")
        entries[name] = (first, index)
    return entries


def without_routing(words):
    """The words of an entry less its routing statements."""
    kept = []
    skipping = False
    for position, word in enumerate(words):
        if word in (b"+", b";"):
            following = words[position + 1] if position + 1 < len(words) else b""
            skipping = word == b"+" and following in ROUTING
        if not skipping:
            kept.append(word)
    return kept


def main():
    if len(sys.argv) != 5:
        print("usage: splice_def.py PATCHED ROUTED NETS OUT")
        sys.exit(2)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]

    # Read the listed nets
    names = []
    for line in read_lines(nets_path):
        name = line.strip()
        if name and name not in names:
            names.append(name)
    if not names:
        fail(f"{nets_path} lists no net")

    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    patched_entries = net_entries(patched, patched_path)
    routed_entries = net_entries(routed, routed_path)
    print(f"splice_def: {len(patched_entries)} nets in {patched_path}, {len(routed_entries)} in {routed_path}")

    # Check that each listed net differs only in its routing
    replacements = {}
    faults = 0
    for name in names:
        label = name.decode()
        if name not in patched_entries:
            print(f"splice_def: FAIL {label} is not in the NETS section of {patched_path}")
            faults += 1
            continue
        if name not in routed_entries:
            print(f"splice_def: FAIL {label} is not in the NETS section of {routed_path}")
            faults += 1
            continue
        first, last = patched_entries[name]
        old = b"".join(patched[first:last])
        first, last = routed_entries[name]
        new = b"".join(routed[first:last])
        if without_routing(old.split()) != without_routing(new.split()):
            print(f"splice_def: FAIL {label} has other pins or properties in {routed_path}")
            faults += 1
            continue
        if b" ROUTED " not in new and b" FIXED " not in new:
            print(f"splice_def: {label} has no routing in {routed_path}")
        replacements[name] = new
    if faults:
        fail(f"{faults} of {len(names)} nets cannot be spliced")

    # Write the patched DEF with the routed entries in place
    spans = sorted((patched_entries[name], name) for name in replacements)
    pieces = []
    position = 0
    for (first, last), name in spans:
        pieces.append(b"".join(patched[position:first]))
        pieces.append(replacements[name])
        position = last
    pieces.append(b"".join(patched[position:]))
    temporary = out_path + ".part"
    with open(temporary, "wb") as file:
        file.write(b"".join(pieces))
    os.replace(temporary, out_path)
    print(f"splice_def: wrote {out_path} with {len(replacements)} routed nets")


if __name__ == "__main__":
    main()
