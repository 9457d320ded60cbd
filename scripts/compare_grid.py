#!/usr/bin/env python3
"""Compare the power grid (SPECIALNETS) and the supply pins of two DEFs, or make a copy with one strap moved."""
import re
import sys


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"no {name} section")
    return found.group(1)


def supply_pins(text):
    pins = section(text, "PINS")
    return [entry for entry in re.split(r"^\s*- ", pins, flags=re.M)[1:] if "+ SPECIAL" in entry]


def shapes(text):
    lines = [" ".join(line.split()) for line in section(text, "SPECIALNETS").splitlines()]
    return [line for line in lines if line]


def compare(reference_file, layout_file):
    reference = open(reference_file).read()
    layout = open(layout_file).read()
    reference_shapes = shapes(reference)
    layout_shapes = shapes(layout)
    missing = sorted(set(reference_shapes) - set(layout_shapes))
    extra = sorted(set(layout_shapes) - set(reference_shapes))
    pins_equal = supply_pins(reference) == supply_pins(layout)
    print(f"Grid: {len(reference_shapes)} lines of special wiring in {reference_file}, {len(layout_shapes)} in {layout_file}")
    print(f"Grid: {len(missing)} missing, {len(extra)} added, supply pins {'equal' if pins_equal else 'different'}")
    for line in (missing + extra)[:5]:
        print(f"  differs: {line[:150]}")
    if missing or extra or not pins_equal or not reference_shapes:
        print("Grid comparison: FAIL")
        return 1
    print("Grid comparison: PASS")
    return 0


def move_strap(layout_file, copy_file):
    text = open(layout_file).read()
    start = text.index("\nSPECIALNETS ")
    strap = re.compile(r"(M9 \d+ \+ SHAPE STRIPE \( )(\d+)( )")
    found = strap.search(text, start)
    if not found:
        sys.exit("no M9 strap found")
    moved = str(int(found.group(2)) + 640)
    text = text[:found.start(2)] + moved + text[found.end(2):]
    open(copy_file, "w").write(text)
    print(f"Grid fault: one M9 strap moved by 0.64 um in {copy_file}")
    return 0


if sys.argv[1] == "compare":
    sys.exit(compare(sys.argv[2], sys.argv[3]))
sys.exit(move_strap(sys.argv[2], sys.argv[3]))
