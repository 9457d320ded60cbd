# Read-back of the hand-off GDS against the routed DEF, run as:
#   klayout -zz -r flow/handoff_gds_check.py -rd gds_file=GDS -rd def_file=DEF
# The outline and every pin shape of the DEF must stand in the GDS on the pin purpose of their layer, named by
# the shape's property, and every signal pin must carry its label. The GDS may hold no other pin shape.

import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
METAL = {f"M{number}": number * 10 for number in range(2, 10)}
METAL["M1"] = 19


def read_def(path):
    """Die box and pin shapes, in DEF units: {pin: (use, [(layer, x0, y0, x1, y1)])}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = tuple(int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {name} has a port without a placement")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise ValueError(f"pin {name} is placed with orientation {orientation}, which this check does not turn")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins[name] = (use, shapes)
    return units, die, pins


failures = []


def verdict(ok, text):
    if not ok:
        failures.append(text)
    print(f"{'ok  ' if ok else 'FAIL'}  {text}")


try:
    units, die, pins = read_def(def_file)
except (OSError, ValueError, AttributeError) as error:
    print(f"GDS READ-BACK FAIL: {def_file} could not be read: {error}")
    sys.exit(1)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = round(1.0 / (layout.dbu * units))


def micron(value):
    return value / units


# Outline
die_gds = db.Box(*(value * scale for value in die))
die_shapes = []
die_index = layout.find_layer(*DIE_LAYER)
if die_index is not None:
    die_shapes = [shape.box for shape in top.shapes(die_index).each() if shape.is_box()]
verdict(top.name == "marlow_mcc", f"top cell {top.name}")
verdict(die_shapes == [die_gds],
        f"outline: DEF die {micron(die[2] - die[0]):.3f} x {micron(die[3] - die[1]):.3f} um, "
        f"GDS die area shapes {[str(box) for box in die_shapes][:2]}")
verdict(top.bbox().inside(die_gds), f"every shape inside the die, GDS extent {top.bbox()}")

# Pin shapes and labels
found = {}
labels = {}
for layer, number in METAL.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.box
            key = (layer, str(shape.property(1)), box.left, box.bottom, box.right, box.top)
            found[key] = found.get(key, 0) + 1
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x, shape.text_pos.y))

missing = []
unlabelled = []
expected = set()
for name, (use, shapes) in sorted(pins.items()):
    for layer, x0, y0, x1, y1 in shapes:
        key = (layer, name, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
        expected.add(key)
        if key not in found:
            missing.append(f"{name} {layer} ({micron(x0):.3f} {micron(y0):.3f})")
    if use == "SIGNAL":
        boxes = [(layer, db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale)) for layer, x0, y0, x1, y1 in shapes]
        if not any(layer == label_layer and box.contains(db.Point(x, y))
                   for label_layer, x, y in labels.get(name, []) for layer, box in boxes):
            unlabelled.append(name)
extra = sorted(f"{key[1]} {key[0]}" for key in found if key not in expected)
count = sum(len(shapes) for use, shapes in pins.values())
verdict(not missing, f"pin shapes: {count} in the DEF, {len(missing)} not found in the GDS {missing[:4]}")
verdict(not extra, f"pin shapes in the GDS that the DEF lacks: {len(extra)} {extra[:4]}")
verdict(not unlabelled, f"signal pins without their label: {len(unlabelled)} {unlabelled[:4]}")

print(f"GDS READ-BACK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
