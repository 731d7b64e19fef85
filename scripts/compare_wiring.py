"""Compare the wiring of two DEFs net by net."""

import argparse
import re
import sys

SECTIONS = (b"NETS", b"SPECIALNETS")


def fail(message):
    print(f"compare_wiring: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """The text outside the net sections, and each net's entry by section and name."""
    try:
        with open(path, "rb") as file:
            lines = file.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rest = []
    entries = {section: {} for section in SECTIONS}
    found = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 3 and words[0] in SECTIONS and words[2] == b";":
            section = words[0]
            found.add(section)
            rest.append(section + b"\n")
            index += 1
            while index < len(lines) and not lines[index].startswith(b"END " + section):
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
                    if index >= len(lines):
                        fail(f"{path}: the entry of {name.decode()} has no end")
                index += 1
                if name in entries[section]:
                    fail(f"{path} has two {section.decode()} entries for {name.decode()}")
                entries[section][name] = b"".join(lines[first:index])
            continue
        rest.append(lines[index])
        index += 1
    for section in SECTIONS:
        if section not in found:
            fail(f"{path} has no {section.decode()} section")
    return b"".join(rest), entries


def split_entry(entry):
    """The words of an entry's pins, and those of its properties and routing."""
    head, _, tail = entry.partition(b"+")
    return head.split(), tail.split()


def layers(entry):
    """Metal layers with wire and vias of an entry's routing."""
    words = entry.replace(b"(", b" ( ").replace(b")", b" ) ").split()
    metals = set()
    vias = set()
    index = 0
    while index < len(words):
        if words[index] not in (b"ROUTED", b"FIXED", b"COVER", b"NEW") or index + 1 >= len(words):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        points = 0
        while index < len(words) and words[index] not in (b"NEW", b"+", b";"):
            word = words[index]
            if word == b"(":
                points += 1
                index = words.index(b")", index)
            elif word == b"RECT":
                metals.add(layer)
                index = words.index(b")", index)
            elif word[:1].isalpha() and word != b"MASK":
                vias.add(word)
            index += 1
        if points > 1:
            metals.add(layer)
    return [name.decode() for name in sorted(metals) + sorted(vias)]


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs net by net.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--nets", help="file of the nets that may differ, one DEF name a line")
    arguments = parser.parse_args()

    allowed = set()
    if arguments.nets:
        try:
            with open(arguments.nets, "rb") as file:
                allowed = {line.strip() for line in file if line.strip()}
        except OSError as error:
            fail(f"cannot read {arguments.nets}: {error}")

    old_rest, old_entries = read_def(arguments.old)
    new_rest, new_entries = read_def(arguments.new)
    faults = 0

    # Compare every net of both sections
    for section in SECTIONS:
        old_nets = old_entries[section]
        new_nets = new_entries[section]
        same = 0
        for name in sorted(set(old_nets) | set(new_nets)):
            old = old_nets.get(name)
            new = new_nets.get(name)
            if old == new:
                same += 1
                continue
            if old is None:
                kind = "only in the new DEF"
            elif new is None:
                kind = "only in the old DEF"
            else:
                old_pins, old_routing = split_entry(old)
                new_pins, new_routing = split_entry(new)
                if old_pins == new_pins:
                    kind = "routing differs" if old_routing != new_routing else "spacing differs"
                else:
                    kind = "pins and routing differ" if old_routing != new_routing else "pins differ"
            listed = name in allowed
            label = "listed" if listed else "NOT LISTED"
            print(f"compare_wiring: {section.decode()} {name.decode()}: {kind} ({label})")
            if old is not None:
                print(f"compare_wiring:   old {' '.join(layers(old)) or 'no wire'}")
            if new is not None:
                print(f"compare_wiring:   new {' '.join(layers(new)) or 'no wire'}")
            if not listed:
                faults += 1
        print(f"compare_wiring: {section.decode()}: {same} of {len(set(old_nets) | set(new_nets))} nets the same")

    # Compare the rest of the file
    if old_rest == new_rest:
        print("compare_wiring: the text outside the net sections is the same")
    else:
        print("compare_wiring: FAIL the text outside the net sections differs")
        faults += 1

    missing = allowed - set(new_entries[b"NETS"]) - set(new_entries[b"SPECIALNETS"])
    for name in sorted(missing):
        print(f"compare_wiring: FAIL listed net {name.decode()} is not in {arguments.new}")
        faults += 1

    if faults:
        fail(f"{faults} differences outside the list")
    print("compare_wiring: passed")


if __name__ == "__main__":
    main()
