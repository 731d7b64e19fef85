"""Abstract against the layout"""

import os
import re
import sys

import klayout.db as db

RUN_DIR = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("RUN_DIR", "build/pje")
TOP = os.environ.get("TOP", "pje_top")
ABSTRACT = os.environ.get("CHECK_LEF", os.path.join(RUN_DIR, "views", TOP + ".lef"))
LAYOUT = os.environ.get("CHECK_DEF", os.path.join(RUN_DIR, "final.def"))
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FREE_LAYERS = ["TopMetal2"]
ROTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3}

misses = []


def fail(message):
    print("check_views: " + message)
    print("FAIL")
    sys.exit(1)


def check(ok, message):
    print("check_views: %s %s" % ("ok   " if ok else "MISS ", message))
    if not ok:
        misses.append(message)


def to_dbu(text, units):
    return int(round(float(text) * units))


def read_abstract(path, units):
    """Outline, pins (direction, use, shapes by layer) and obstructions by layer, in the layout's units"""
    if not os.path.isfile(path):
        fail("no abstract " + path)
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(TOP), re.escape(TOP)), text, re.M | re.S)
    if not macro:
        fail("no macro %s in %s" % (TOP, path))
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail("the abstract gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (to_dbu(origin.group(1), units), to_dbu(origin.group(2), units)) if origin else (0, 0)
    outline = db.Box(0, 0, to_dbu(size.group(1), units), to_dbu(size.group(2), units))

    pins = {}
    obstructions = {}
    lines = iter(body.splitlines())
    section = None
    name = None
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "PIN":
            section = "pin"
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "shapes": {}}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and keyword == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif section == "pin" and keyword == "USE":
            pins[name]["use"] = words[1]
        elif section in ("pin", "obs") and keyword == "LAYER":
            layer = words[1]
        elif section in ("pin", "obs") and keyword == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if len(numbers) != 4:
                fail("a RECT that is not four numbers: " + line.strip())
            x1, y1, x2, y2 = (to_dbu(number, units) for number in numbers)
            box = db.Box(x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])
            shapes = pins[name]["shapes"] if section == "pin" else obstructions
            shapes.setdefault(layer, db.Region()).insert(box)
        elif section in ("pin", "obs") and keyword in ("POLYGON", "PATH", "VIA"):
            fail("a %s shape, which this check does not read: %s" % (keyword, line.strip()))
    return outline, pins, obstructions


def read_layout(path):
    """Die and pins of the routed layout, in database units from the die's lower left corner"""
    if not os.path.isfile(path):
        fail("no layout " + path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("the layout gives no UNITS")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        fail("the layout gives no rectangular DIEAREA")
    left, bottom, right, top = (int(value) for value in die.groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("the layout has no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            fail("a pin statement that does not start with '-': " + statement.strip()[:80])
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        ports = []
        port = None
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                position += 1
                continue
            if token == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif token == "NET":
                position += 1
            elif token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
                position += 1
            elif token == "USE":
                pin["use"] = tokens[position + 1]
                position += 1
            elif token == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                numbers = [value for value in tokens[position + 2:position + 10] if value not in ("(", ")")]
                if tokens[position + 2] != "(" or len(numbers) != 4:
                    fail("pin %s has a LAYER entry that this check does not read" % name)
                port["shapes"].append((tokens[position + 1], [int(value) for value in numbers]))
                position += 9
            elif token in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                x, y = int(tokens[position + 2]), int(tokens[position + 3])
                port["place"] = (x, y, tokens[position + 5])
                position += 5
            elif token in ("POLYGON", "VIA"):
                fail("pin %s has a %s shape, which this check does not read" % (name, token))
            position += 1
        for port in ports:
            if port["place"] is None:
                fail("pin %s has a port that is not placed" % name)
            x, y, orientation = port["place"]
            if orientation not in ROTATIONS:
                fail("pin %s is placed %s, which this check does not read" % (name, orientation))
            transform = db.Trans(ROTATIONS[orientation], False, x - left, y - bottom)
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                box = transform * db.Box(x1, y1, x2, y2)
                pin["shapes"].setdefault(layer, db.Region()).insert(box)
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        fail("the layout declares %s pins and lists %d" % (section.group(1), len(pins)))
    return db.Box(0, 0, right - left, top - bottom), pins, int(units.group(1))


def microns(box, units):
    return "(%.3f %.3f) (%.3f %.3f)" % (box.left / units, box.bottom / units, box.right / units, box.top / units)


def edges(region, outline):
    """Edges of the outline that the shapes touch, or inside"""
    touched = set()
    for box in region.each_merged():
        box = box.bbox()
        if box.left <= outline.left:
            touched.add("west")
        if box.right >= outline.right:
            touched.add("east")
        if box.bottom <= outline.bottom:
            touched.add("south")
        if box.top >= outline.top:
            touched.add("north")
    return touched or {"inside"}


print("check_views: abstract %s against layout %s" % (ABSTRACT, LAYOUT))
die, layout_pins, units = read_layout(LAYOUT)
outline, abstract_pins, obstructions = read_abstract(ABSTRACT, units)

# Compare the outlines
check(outline == die, "abstract outline %.2f x %.2f um, layout die %.2f x %.2f um" % (
    outline.width() / 1000, outline.height() / 1000, die.width() / 1000, die.height() / 1000))

# Compare the pins by name, direction, use, layer, edge and position
only_abstract = sorted(set(abstract_pins) - set(layout_pins))
only_layout = sorted(set(layout_pins) - set(abstract_pins))
check(not only_abstract and not only_layout, "%d pins in the abstract, %d in the layout%s" % (
    len(abstract_pins), len(layout_pins),
    "".join([", only in the abstract: " + " ".join(only_abstract[:5]) if only_abstract else "",
             ", only in the layout: " + " ".join(only_layout[:5]) if only_layout else ""])))
wrong = []
tally = {}
for name in sorted(set(abstract_pins) & set(layout_pins)):
    ours, theirs = abstract_pins[name], layout_pins[name]
    if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
        wrong.append("%s is %s %s in the abstract and %s %s in the layout" % (
            name, ours["direction"], ours["use"], theirs["direction"], theirs["use"]))
        continue
    if set(ours["shapes"]) != set(theirs["shapes"]):
        wrong.append("%s is on %s in the abstract and on %s in the layout" % (
            name, " ".join(sorted(ours["shapes"])), " ".join(sorted(theirs["shapes"]))))
        continue
    for layer in sorted(ours["shapes"]):
        mine, layout = ours["shapes"][layer], theirs["shapes"][layer]
        if not (mine ^ layout).is_empty():
            wrong.append("%s on %s stands at %s in the abstract and at %s in the layout" % (
                name, layer, microns(mine.bbox(), units), microns(layout.bbox(), units)))
            continue
        for edge in sorted(edges(layout, die)):
            tally[(edge, layer)] = tally.get((edge, layer), 0) + 1
for key in sorted(tally):
    print("check_views:       %-6s %-10s %4d pins" % (key[0], key[1], tally[key]))
for line in wrong[:20]:
    print("check_views:       " + line)
check(not wrong, "%d pins agree in direction, use, layer, edge and position, %d do not" % (
    len(set(abstract_pins) & set(layout_pins)) - len(wrong), len(wrong)))

# Check that the obstructions cover the routing layers and leave the chip's layer free
# The part of each routing layer that neither an obstruction nor a pin of the abstract covers must be empty.
area = outline.area()
for layer in BLOCKED_LAYERS:
    covered = obstructions.get(layer, db.Region()).dup()
    for pin in abstract_pins.values():
        covered += pin["shapes"].get(layer, db.Region())
    open_region = db.Region(outline) - covered
    check(open_region.is_empty(), "%s covered over %.3f%% of the outline, %.1f um2 open" % (
        layer, 100.0 * (area - open_region.area()) / area, open_region.area() / 1e6))
for layer in FREE_LAYERS:
    used = obstructions.get(layer, db.Region()).dup()
    for pin in abstract_pins.values():
        used += pin["shapes"].get(layer, db.Region())
    check(used.is_empty(), "%s free, %.1f um2 of obstructions and pins" % (layer, used.area() / 1e6))
others = sorted(set(obstructions) - set(BLOCKED_LAYERS) - set(FREE_LAYERS))
for layer in others:
    print("check_views:       %s obstructed over %.3f%% of the outline" % (
        layer, 100.0 * (obstructions[layer] & db.Region(outline)).area() / area))

print("check_views: %d misses in the abstract" % len(misses))
if misses:
    print("FAIL")
    sys.exit(1)
print("PASS")
