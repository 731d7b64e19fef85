"""Compare the masks of two GDS files layer by layer, and fail on a difference on the layers given."""

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layer", action="append", default=[], metavar="NAME=L/D",
                    help="a layer that must be the same, as name=layer/datatype")
parser.add_argument("--report", action="store_true", help="list every layer of either file and its difference")
args = parser.parse_args()

# Read both layouts into one deep store, so that equal cells compare once
start = time.time()
layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
store = db.DeepShapeStore()
store.threads = 4


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
held = {}
for item in args.layer:
    name, _, number = item.partition("=")
    layer, _, datatype = number.partition("/")
    held[(int(layer), int(datatype))] = name
unknown = [name for key, name in held.items() if key not in pairs]

# Compare each layer
failures = 0
dbu = layouts[0].dbu
for key in sorted(pairs | set(held)):
    if key not in held and not args.report:
        continue
    difference = region(layouts[0], *key) ^ region(layouts[1], *key)
    area = difference.area() * dbu * dbu
    name = held.get(key, "")
    state = "same" if difference.is_empty() else "%d polygons differ, %.3f um2" % (difference.count(), area)
    print("mask_compare: %d/%d %s %s%s" % (key[0], key[1], name, state, "" if key in held else " (not held)"))
    if key in held and not difference.is_empty():
        failures += 1
for name in unknown:
    print("mask_compare: %s is in neither file, so both are empty on it" % name)
print("mask_compare: %d held layers, %d differ, %.0f s" % (len(held), failures, time.time() - start))
sys.exit(1 if failures else 0)
