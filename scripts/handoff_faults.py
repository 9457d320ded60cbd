#!/usr/bin/env python3
"""Bad copies of the hand-off views and the register map, one fault each, for the read-back checks to catch."""

import argparse
import re
import sys


def lef_pin(source, target, pin, shift):
    """Moves every shape of one pin along y."""
    text = open(source).read()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{source} has no pin {pin}")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0:.3f} {y0 + shift:.3f} {x1:.3f} {y1 + shift:.3f} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, match.group(0))
    open(target, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"{target}: pin {pin} moved by {shift} um")


def sdc_period(source, target, clock, change):
    """Shortens or lengthens one clock's period."""
    text = open(source).read()
    pattern = re.compile(rf"^(create_clock -name {re.escape(clock)} -period )(\S+)", re.M)
    if not pattern.search(text):
        sys.exit(f"{source} creates no clock {clock}")
    text = pattern.sub(lambda match: f"{match.group(1)}{float(match.group(2)) + change:.4f}", text)
    open(target, "w").write(text)
    print(f"{target}: period of {clock} changed by {change} ps")


def liberty_arc(source, target, pin, change):
    """Adds a delay to every value of one pin's timing tables."""
    text = open(source).read()
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"{source} has no pin {pin}")
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0 and text[end] == "}":
            break
    block = text[start:end + 1]

    def shift(table):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + change:g}",
                        table.group(2))
        return table.group(1) + values + table.group(3)

    tables = re.compile(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)")
    block, count = tables.subn(shift, block)
    if not count:
        sys.exit(f"{source}: pin {pin} has no delay table")
    open(target, "w").write(text[:start] + block + text[end + 1:])
    print(f"{target}: {count} delay tables of pin {pin} raised by {change} ps")


def gds_pin(source, target, pin, shift):
    """Moves the pin shape and label of one pin along y, in a copy of the GDS."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    step = round(shift / layout.dbu)
    moved = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if (shape.is_box() and str(shape.property(1)) == pin) or (shape.is_text() and shape.text_string == pin):
                shape.transform(db.Trans(0, step))
                moved += 1
    if not moved:
        sys.exit(f"{source} has no shape of pin {pin}")
    layout.write(target)
    print(f"{target}: {moved} shapes of pin {pin} moved by {shift} um")


def map_register(source, target):
    """Adds a register that no run reaches to the register table."""
    lines = open(source).read().split("\n")
    rows = [index for index, line in enumerate(lines) if re.match(r"^0x18\s", line)]
    if len(rows) != 1:
        sys.exit(f"{source}: no single row for address 0x18")
    row = lines[rows[0]]
    columns = [match.start() for match in re.finditer(r"(?<=\s)\S", " " + row)]
    cells = ["0x19", "SPARE", "RW", "0x0000_0000", "a register that no run reaches"]
    spare = ""
    for column, cell in zip(columns, cells):
        spare = spare.ljust(column - 1) + cell
    lines.insert(rows[0] + 1, spare)
    open(target, "w").write("\n".join(lines))
    print(f"{target}: register 0x19 SPARE added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["lef-pin", "sdc-period", "liberty-arc", "gds-pin", "map-register"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", help="pin or clock")
    parser.add_argument("--change", type=float, help="shift in um, or time in ps")
    arguments = parser.parse_args()
    if arguments.fault == "lef-pin":
        lef_pin(arguments.source, arguments.target, arguments.name, arguments.change)
    elif arguments.fault == "sdc-period":
        sdc_period(arguments.source, arguments.target, arguments.name, arguments.change)
    elif arguments.fault == "liberty-arc":
        liberty_arc(arguments.source, arguments.target, arguments.name, arguments.change)
    elif arguments.fault == "gds-pin":
        gds_pin(arguments.source, arguments.target, arguments.name, arguments.change)
    else:
        map_register(arguments.source, arguments.target)


if __name__ == "__main__":
    main()
