# Layout picture, run as: klayout -zz -r flow/picture.py -rd gds_file=GDS -rd def_file=DEF
#   -rd platform=DIR -rd png_file=PNG [-rd marked=FILE] [-rd marked_label=TEXT] [-rd marked_groups=REGEX]
#   [-rd used=FILE] [-rd used_label=TEXT]

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

marked = globals().get("marked", "")
marked_label = globals().get("marked_label", "") or "marked cell"
marked_groups = globals().get("marked_groups", "")
used = globals().get("used", "")
used_label = globals().get("used_label", "") or "used cell"


# KLayout exits with status 0 from sys.exit with a message, so a failure prints and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Macro sizes
sizes = {}
for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Placed components
# Names are compared without the DEF escapes, so that a marked list can be written either way.
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
boxes = {}
masters = {}
units = 1000.0
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(corners[0], corners[1], corners[2], corners[3])
        elif line.startswith("COMPONENTS"):
            break
    for line in def_text:
        if line.startswith("END COMPONENTS"):
            break
        match = component.search(line)
        if not match or match.group(2).startswith(("FILLER", "TAPCELL")):
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        name = name.replace("\\", "")
        boxes[name] = db.DBox(x, y, x + width, y + height)
        masters[name] = master

# Macro labels
labels = ((r"orders\.way_memory\[(\d+)\]", r"order \1"),
          (r"stores\.", "store table"),
          (r"u_trace_fifo\.u_high_half", "FIFO high"),
          (r"u_trace_fifo\.u_low_half", "FIFO low"),
          (r"u_violation_log\.", "violation log"))
macros = []
for name, master in masters.items():
    if master.startswith(("fakeram", "fakeregfile")):
        label = re.sub(r"\.u_macro$", "", name)
        for pattern, text in labels:
            found = re.search(pattern, name)
            if found:
                label = found.expand(text)
                break
        macros.append((boxes[name], label))
if not macros:
    fail("no fakeram or fakeregfile macros in the DEF")

# Graph matrix extent
# The outline is drawn around the reach matrix's bits, which are held as an array. The rest of the graph
# unit's cells sit in the band above it and up by the order table, and are only tinted.
graph = [box for name, box in boxes.items() if name.startswith("u_checker_pipeline.graph.")]
bits = [box for name, box in boxes.items() if name.startswith("u_checker_pipeline.graph.matrix_row")]
if not graph or not bits:
    fail("no u_checker_pipeline.graph cells or matrix bits in the DEF")
matrix = db.DBox(min(box.left for box in bits), min(box.bottom for box in bits),
                 max(box.right for box in bits), max(box.top for box in bits))

# Marked instances
spots = []
if marked:
    with open(marked) as marked_list:
        names = [line.strip().replace("\\", "") for line in marked_list]
    names = [name for name in names if name]
    missing = [name for name in names if name not in boxes]
    if missing:
        fail(f"{len(missing)} marked instances not in the DEF, first {missing[0]}")
    # Instances whose names match marked_groups are drawn as one spot for each group, at their mean place.
    members = {}
    for name in names:
        found = re.match(marked_groups, name) if marked_groups else None
        members.setdefault(found.group(1) if found else name, []).append(boxes[name].center())
    for centres in members.values():
        spots.append(db.DPoint(sum(point.x for point in centres) / len(centres),
                               sum(point.y for point in centres) / len(centres)))

# Used instances, one ring each at its own place
used_boxes = []
if used:
    with open(used) as used_list:
        names = [line.strip().replace("\\", "") for line in used_list if line.strip()]
    if not names:
        fail(f"{used} names no instance")
    missing = [name for name in names if name not in boxes]
    if missing:
        fail(f"{len(missing)} used instances not in the DEF, first {missing[0]}")
    used_boxes = [boxes[name] for name in names]

# View
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.clear_layers()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false"),
                   ("text-visible", "true"), ("text-font", "2"), ("apply-text-trans", "true"),
                   ("text-lazy-rendering", "false"), ("drop-small-cells", "false")):
    view.set_config(key, value)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Overlay shapes
# They go on spare layer numbers of the loaded copy and are drawn above the GDS layers. Text layers get
# a frame width of 0, which stops KLayout from drawing a dot at each text origin.
graph_layer, matrix_layer, macro_layer, spot_layer, die_layer, used_layer = range(1001, 1007)
matrix_text_layer, macro_text_layer, legend_layer = range(1011, 1014)


def overlay(number):
    return top.shapes(layout.layer(number, 0))


for box in graph:
    overlay(graph_layer).insert(box)
overlay(matrix_layer).insert(matrix)
overlay(matrix_text_layer).insert(db.DText("graph matrix", db.DTrans(db.DVector(matrix.left + 2, matrix.top - 6)), 4.5, -1))

for box, label in macros:
    overlay(macro_layer).insert(box)
    if box.height() > box.width():
        position = db.DTrans(db.DTrans.R90, box.center() - db.DPoint())
    else:
        position = db.DTrans(box.center() - db.DPoint())
    text = db.DText(label, position, 3.2, -1)
    text.halign = db.DText.HAlignCenter
    text.valign = db.DText.VAlignCenter
    overlay(macro_text_layer).insert(text)

for centre in spots:
    overlay(spot_layer).insert(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(2.25, 2.25), 24))

for box in used_boxes:
    ring = db.DPolygon.ellipse(db.DBox(box.center(), box.center()).enlarged(1.6, 1.6), 24)
    overlay(used_layer).insert(ring)

overlay(die_layer).insert(die)

# Legend
entries = [(macro_layer, "SRAM macro"), (graph_layer, "graph cell")]
if spots:
    entries.append((spot_layer, marked_label))
if used_boxes:
    entries.append((used_layer, used_label))
legend_x = die.left
legend_y = die.bottom - 10
for index, (number, text) in enumerate(entries):
    if index == 3:
        legend_x = die.left
        legend_y -= 8
    swatch = db.DBox(legend_x, legend_y, legend_x + 4.5, legend_y + 4.5)
    overlay(number).insert(db.DPolygon.ellipse(swatch, 24) if number in (spot_layer, used_layer) else swatch)
    overlay(legend_layer).insert(db.DText(text, db.DTrans(db.DVector(legend_x + 7, legend_y)), 3.8, -1))
    legend_x += 50

# Layer styles, lowest first
# Routing and cells are pale so that the macros and the matrix stand out. M8 and M9 carry only the
# supply straps, which would cover everything, so they are left out.
styles = ((19, 0xdcdcdc, 0xdcdcdc, 0, 1), (20, 0xd6dde8, 0xd6dde8, 0, 1), (30, 0xd6dde8, 0xd6dde8, 0, 1),
          (40, 0xcfd8e6, 0xcfd8e6, 0, 1), (50, 0xcfd8e6, 0xcfd8e6, 0, 1), (60, 0xc8d2e2, 0xc8d2e2, 0, 1),
          (70, 0xc8d2e2, 0xc8d2e2, 0, 1), (graph_layer, 0xf3c58a, 0xf3c58a, 0, 1),
          (matrix_layer, 0xb85400, 0xb85400, 1, 2), (macro_layer, 0x3f6fb8, 0x102a5a, 0, 1),
          (spot_layer, 0xe0001a, 0x700010, 0, 1), (used_layer, 0x00a040, 0x004018, 0, 1),
          (die_layer, 0x404040, 0x404040, 1, 2),
          (matrix_text_layer, 0xb85400, 0xb85400, 0, 0), (macro_text_layer, 0xffffff, 0xffffff, 0, 0),
          (legend_layer, 0x303030, 0x303030, 0, 0))
for number, fill, frame, stipple, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(db.DBox(die.left - 3, die.bottom - (22 if len(entries) > 3 else 14), die.right + 3, die.top + 3))
view.save_image_with_options(png_file, 500, 740, 0, 2)
