#!/usr/bin/env python3
"""Compare two GDS files of the block layer by layer, or write a copy with one base-layer shape moved."""
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYER = re.compile(r"(M[1-9]|V[0-9]|PAD)", re.I)
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


class CompareError(Exception):
    pass


# Layer names from the kit
def kit_layer_names(kit_dir):
    technology = os.path.join(kit_dir, "KLayout", "asap7.lyt")
    properties = os.path.join(kit_dir, "KLayout", "asap7.lyp")
    names = {}

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        found = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if not found or not name:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        if words and words[-1].lower() in PURPOSES:
            label = "_".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            label = "_".join(words)
        names[(int(found.group(1)), int(found.group(2)))] = label

    # The merge streams the DEF with this map, so its names win over the display names.
    for layer_map in ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name

    if not names:
        raise CompareError(f"no layer names found in {kit_dir}/KLayout")
    return names


def layer_class(name):
    if name is None:
        return None
    return "metal/via" if ROUTING_LAYER.fullmatch(name.split(".")[0]) else "base"


# Reading
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        found = " ".join(cell.name for cell in tops) or "none"
        raise CompareError(f"{path} must have exactly one top cell, found {found}")
    return layout, tops[0]


# Shape keys
# Boxes and rectangular polygons get the same key, so a shape compares by its geometry and not by its
# GDS record type. Paths compare as their outline polygons.
def geometry(shape):
    if shape.is_box():
        return shape.box
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return shape.polygon
    if shape.is_text():
        return shape.text
    raise CompareError(f"unexpected shape {shape}")


def transformed(item, transform):
    if isinstance(item, db.Box) and not transform.is_ortho():
        item = db.Polygon(item)
    return item.transformed(transform)


def object_key(item, transform=None):
    if transform is not None:
        item = transformed(item, transform)
    if isinstance(item, db.Text):
        return ("text", str(item))
    box = item if isinstance(item, db.Box) else item.bbox() if item.is_box() else None
    if box is not None:
        return ("box", box.left, box.bottom, box.right, box.top)
    return ("polygon", str(item))


def shape_key(shape, transform=None):
    return object_key(geometry(shape), transform)


def instance_key(instance, signatures):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    key = (signatures[instance.cell_index], trans)
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


# Cell signatures
# Cells compare by content, not by name, so that a copy of a cell under a new name still matches and an
# edited cell under its old name does not.
def cell_signatures(layout, top):
    layers = sorted(((index, layout.get_info(index)) for index in layout.layer_indexes()),
                    key=lambda entry: (entry[1].layer, entry[1].datatype))
    signatures = {}
    flat_counts = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        content = []
        counts = collections.Counter()
        for layer_index, info in layers:
            shapes = cell.shapes(layer_index)
            if shapes.size():
                content.append((info.layer, info.datatype, sorted(shape_key(shape) for shape in shapes.each())))
                counts[(info.layer, info.datatype)] += shapes.size()
        children = []
        for instance in cell.each_inst():
            children.append(instance_key(instance, signatures))
            for layer, number in flat_counts[instance.cell_index].items():
                counts[layer] += number * instance.cell_inst.size()
        content.append(sorted(children))
        signatures[index] = hashlib.sha1(repr(content).encode()).hexdigest()
        flat_counts[index] = counts
    return signatures, flat_counts


# Top cell contents
def top_contents(layout, top, signatures, flat_counts):
    shapes = {}
    counts = collections.Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layer = (info.layer, info.datatype)
        keys = collections.Counter(shape_key(shape) for shape in top.shapes(layer_index).each())
        if keys:
            shapes[layer] = keys
            counts[layer] += sum(keys.values())
    instances = collections.Counter()
    multiplicity = collections.Counter()
    for instance in top.each_inst():
        instances[instance_key(instance, signatures)] += 1
        multiplicity[instance.cell_index] += instance.cell_inst.size()
    for index, number in multiplicity.items():
        for layer, count in flat_counts[index].items():
            counts[layer] += number * count
    return shapes, instances, counts


# Flat shapes of the instances that only one file has
# Each child cell is flattened once, in its own coordinates, and then placed at every instance.
def flatten_instances(layout, top, signatures, wanted, shapes):
    remaining = collections.Counter(wanted)
    selected = []
    for instance in top.each_inst():
        if not remaining:
            break
        key = instance_key(instance, signatures)
        if remaining[key] <= 0:
            continue
        remaining[key] -= 1
        if remaining[key] == 0:
            del remaining[key]
        selected.append((instance.cell_index, list(instance.cell_inst.each_cplx_trans())))

    contents = {}
    for index, members in selected:
        if index not in contents:
            contents[index] = []
            for layer_index in layout.layer_indexes():
                info = layout.get_info(layer_index)
                iterator = db.RecursiveShapeIterator(layout, layout.cell(index), layer_index)
                while not iterator.at_end():
                    item = transformed(geometry(iterator.shape()), iterator.trans())
                    contents[index].append(((info.layer, info.datatype), item))
                    iterator.next()
        for member in members:
            for layer, item in contents[index]:
                shapes[layer][object_key(item, member)] += 1


def compare(old_path, new_path, kit_dir, extra_names, out):
    started = time.time()
    names = kit_layer_names(kit_dir)
    names.update(extra_names)

    old_layout, old_top = read_layout(old_path)
    new_layout, new_top = read_layout(new_path)
    if old_layout.dbu != new_layout.dbu:
        raise CompareError(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
    if old_top.name != new_top.name:
        raise CompareError(f"top cells differ: {old_top.name} and {new_top.name}")
    read_time = time.time() - started

    old_signatures, old_flat = cell_signatures(old_layout, old_top)
    new_signatures, new_flat = cell_signatures(new_layout, new_top)
    old_shapes, old_instances, old_counts = top_contents(old_layout, old_top, old_signatures, old_flat)
    new_shapes, new_instances, new_counts = top_contents(new_layout, new_top, new_signatures, new_flat)

    # Differences
    # With C the shapes both files share, (C + R) - (C + A) = R - A as multisets, so only the top's own
    # shapes and instances that differ need flattening.
    layers = sorted(set(old_counts) | set(new_counts))
    removed = collections.defaultdict(collections.Counter)
    added = collections.defaultdict(collections.Counter)
    for layer in layers:
        removed[layer] = old_shapes.get(layer, collections.Counter()) - new_shapes.get(layer, collections.Counter())
        added[layer] = new_shapes.get(layer, collections.Counter()) - old_shapes.get(layer, collections.Counter())
    old_only = old_instances - new_instances
    new_only = new_instances - old_instances
    flatten_instances(old_layout, old_top, old_signatures, old_only, removed)
    flatten_instances(new_layout, new_top, new_signatures, new_only, added)
    compare_time = time.time() - started - read_time

    # Table
    rows = []
    changed_base = []
    changed_routing = []
    unclassified = []
    for layer in layers:
        name = names.get(layer)
        kind = layer_class(name)
        removed_count = sum((removed[layer] - added[layer]).values())
        added_count = sum((added[layer] - removed[layer]).values())
        label = name or "unknown"
        number = f"{layer[0]}/{layer[1]}"
        if kind is None:
            unclassified.append(number)
        elif removed_count or added_count:
            (changed_base if kind == "base" else changed_routing).append(label)
        rows.append((label, number, kind or "unclassified", old_counts[layer], new_counts[layer], removed_count, added_count))

    print(f"Old: {old_path} ({old_top.name}, {old_layout.cells()} cells, {sum(old_instances.values())} top instances)", file=out)
    print(f"New: {new_path} ({new_top.name}, {new_layout.cells()} cells, {sum(new_instances.values())} top instances)", file=out)
    print(f"Instances only in old: {sum(old_only.values())}, only in new: {sum(new_only.values())}", file=out)
    print("", file=out)
    header = ("Layer", "GDS", "Class", "Old shapes", "New shapes", "Removed", "Added")
    print(f"{header[0]:<16} {header[1]:>7}  {header[2]:<12} {header[3]:>11} {header[4]:>11} {header[5]:>8} {header[6]:>8}", file=out)
    for row in rows:
        print(f"{row[0]:<16} {row[1]:>7}  {row[2]:<12} {row[3]:>11} {row[4]:>11} {row[5]:>8} {row[6]:>8}", file=out)
    print("", file=out)
    print(f"Time: read {read_time:.1f} s, compare {compare_time:.1f} s, total {time.time() - started:.1f} s", file=out)

    # Verdict
    routing = " ".join(changed_routing) or "none"
    if unclassified:
        print(f"GDS compare: FAIL, layers without a class: {' '.join(unclassified)}", file=out)
        return 1
    if changed_base:
        print(f"GDS compare: FAIL, base layers changed: {' '.join(changed_base)} (metal and via layers changed: {routing})", file=out)
        return 1
    print(f"GDS compare: PASS, base layers equal, metal and via layers changed: {routing}", file=out)
    return 0


# Fault copy
# One Active shape of one standard cell instance moves by 1 nm. The instance gets its own copy of the
# cell, so the cell's other instances stay as they were.
def move_one_shape(gds_path, copy_path, layer, step_um):
    layout, top = read_layout(gds_path)
    layer_index = layout.find_layer(*layer)
    if layer_index is None:
        raise CompareError(f"{gds_path} has no layer {layer[0]}/{layer[1]}")
    step = round(step_um / layout.dbu)

    # Tap, filler and decap cells are skipped, so that the moved shape is in a logic cell.
    chosen = None
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if "_ASAP7_75t_" not in cell.name or cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if instance.is_regular_array() or cell.child_cells() or cell.shapes(layer_index).is_empty():
            continue
        chosen = instance
        break
    if chosen is None:
        raise CompareError(f"no standard cell instance with shapes on {layer[0]}/{layer[1]} in {gds_path}")

    cell = layout.cell(chosen.cell_index)
    copy = layout.cell(layout.add_cell(f"{cell.name}_MOVED"))
    copy.copy_shapes(cell)
    shape = next(iter(copy.shapes(layer_index).each()))
    before = str(shape)
    shape.transform(db.Trans(step, 0))
    chosen.cell_index = copy.cell_index()
    layout.write(copy_path)
    print(f"GDS fault: {layer[0]}/{layer[1]} shape {before} of the {cell.name} instance at {chosen.trans} moved by {step} dbu in x")
    print(f"GDS fault: wrote {copy_path}")
    return 0


def layer_pair(text):
    found = re.fullmatch(r"(\d+)/(\d+)", text)
    if not found:
        raise argparse.ArgumentTypeError(f"{text} is not LAYER/DATATYPE")
    return int(found.group(1)), int(found.group(2))


def extra_name(text):
    number, _, name = text.partition("=")
    if not name:
        raise argparse.ArgumentTypeError(f"{text} is not LAYER/DATATYPE=NAME")
    return layer_pair(number), name


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("old")
    compare_command.add_argument("new")
    compare_command.add_argument("--report")
    compare_command.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    compare_command.add_argument("--layer-name", type=extra_name, action="append", default=[])
    fault_command = commands.add_parser("fault")
    fault_command.add_argument("gds")
    fault_command.add_argument("out")
    fault_command.add_argument("--layer", type=layer_pair, default=(11, 0))
    fault_command.add_argument("--step", type=float, default=0.001)
    arguments = parser.parse_args()

    try:
        if arguments.command == "fault":
            return move_one_shape(arguments.gds, arguments.out, arguments.layer, arguments.step)
        lines = []

        class Output:
            def write(self, text):
                sys.stdout.write(text)
                lines.append(text)

        status = compare(arguments.old, arguments.new, arguments.kit, dict(arguments.layer_name), Output())
    except (CompareError, OSError, ElementTree.ParseError) as error:
        lines = [f"GDS {arguments.command}: FAIL, {error}\n"]
        sys.stdout.write(lines[0])
        status = 1
    if arguments.command == "compare" and arguments.report:
        with open(arguments.report, "w") as report:
            report.write("".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
