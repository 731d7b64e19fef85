"""Compare the base of two layouts: outline, pins, supply grid, macros and spare cells.

Usage: compare_base.py NEW_DEF BASE_DEF

Reads the DIEAREA line, the PINS and SPECIALNETS sections, the SRAM macros' component lines and the spare
cells' component lines (instances named spare_g<group>_<kind>, their ties included) of each DEF, and prints
for each whether it is the same text in both. Exits 1 if any differs or cannot be found, so a layout that
is to keep another's base can be held to it.
"""
import hashlib
import re
import sys


def fail(message):
    print(f"compare_base: FAIL {message}")
    sys.exit(1)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    die = re.search(r"^DIEAREA .*$", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    found["outline"] = die.group(0)
    for name, key in (("PINS", "pins"), ("SPECIALNETS", "supply grid")):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"{path} has no {name} section")
        found[key] = match.group(1)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    lines = [line.strip() for line in components.group(1).split(";")]
    macros = sorted(line for line in lines if "RM_IHPSG13" in line)
    spares = sorted(line for line in lines if re.match(r"- spare_g\d+_", line))
    if not macros:
        fail(f"{path} places no SRAM macro")
    found["macros"] = "\n".join(macros)
    found["spare cells"] = "\n".join(spares)
    found["_counts"] = (len(macros), len(spares))
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_base.py NEW_DEF BASE_DEF")
    new, base = sections(sys.argv[1]), sections(sys.argv[2])
    differ = []
    for key in ("outline", "pins", "supply grid", "macros", "spare cells"):
        same = new[key] == base[key]
        digest = hashlib.sha256(new[key].encode()).hexdigest()[:12]
        print(f"compare_base: {'same     ' if same else 'DIFFERENT'} {key} (sha256 {digest}...)")
        if not same:
            differ.append(key)
    print(f"compare_base: {new['_counts'][0]} and {base['_counts'][0]} macros, "
          f"{new['_counts'][1]} and {base['_counts'][1]} spare cells with their ties")
    if differ:
        print(f"compare_base: FAIL {', '.join(differ)} differ")
        sys.exit(1)
    print("compare_base: PASS")


if __name__ == "__main__":
    main()
