#!/usr/bin/env python3
"""Write the measured figures of the integration notes from one build's layout and reports."""

import argparse
import hashlib
import json
import os
import re
import sys

SIDES = ("north", "east", "south", "west")
PIN_GROUPS = [
    ("trace_valid trace_data", "trace stream in"),
    ("trace_ready", "trace stream ready"),
    ("viol_valid viol_data", "violation stream out"),
    ("viol_ready", "violation stream ready"),
    ("ring_in_valid ring_in_data", "ring in"),
    ("ring_out_valid ring_out_data", "ring out"),
    ("ring_node_id", "ring node id strap"),
    ("clk_core rst_core_n", "core clock and reset"),
    ("clk_trace rst_trace_n", "trace clock and reset"),
    ("clk_ring rst_ring_n", "ring clock and reset"),
    ("scan_en scan_in scan_out", "scan"),
]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_trace", "clk_ring"]


class Figures:
    """Tables of rst text, each under a marker that the notes include by."""

    def __init__(self):
        self.parts = []

    def table(self, marker, header, rows, note=None):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        border = "  ".join("=" * width for width in widths)
        lines = [f".. {marker}", "", border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
                 border]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [border, ""]
        if note:
            lines += [note, ""]
        lines += [f".. end of {marker}", ""]
        self.parts.append("\n".join(lines))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    row_height = min(b[1] - a[1] for a, b in zip(rows, rows[1:]) if b[1] > a[1])
    core = [min(x for x, y, count, step in rows) / units, min(y for x, y, count, step in rows) / units,
            max(x + count * step for x, y, count, step in rows) / units, (max(y for x, y, c, s in rows) + row_height) / units]

    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", entry)
        shapes = [(layer, (int(place.group(1)) + int(x0)) / units, (int(place.group(2)) + int(y0)) / units,
                   (int(place.group(1)) + int(x1)) / units, (int(place.group(2)) + int(y1)) / units)
                  for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        pins[name] = (direction, use, shapes)

    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    signal_layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d) (?:TAPER )?\( [-\d]+ [-\d]+(?: [-\d]+)? \) \(", nets)),
                           key=lambda name: int(name[1:]))

    straps = {}
    supply_layers = {}
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for entry in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, shape in re.findall(r"(?:ROUTED|NEW) (M\d) [1-9]\d* \+ SHAPE (STRIPE|FOLLOWPIN)", entry):
            supply_layers.setdefault(shape, set()).add(layer)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
            if width == "0":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault((net, layer), []).append(
                (int(width) / units, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return die, core, pins, straps, signal_layers, supply_layers


def side(shape, die):
    layer, x0, y0, x1, y1 = shape
    for name, hit in zip(SIDES, (y1 >= die[3], x1 >= die[2], y0 <= die[1], x0 <= die[0])):
        if hit:
            return name
    return "inside"


def config_value(path, name):
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"{path} sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("layout", "config", "clock-report", "rules-report", "signoff-report", "scan-chains", "specification",
                 "constraints", "output"):
        parser.add_argument(f"--{name}", required=True)
    arguments = parser.parse_args()

    layout_sum = hashlib.sha256(open(arguments.layout, "rb").read()).hexdigest()
    report = json.load(open(arguments.signoff_report))
    if report.get("inputs", {}).get(os.path.normpath(arguments.layout)) != layout_sum:
        sys.exit(f"{arguments.signoff_report} is not of this layout: it does not give {arguments.layout} with its checksum")
    figures = report["figures"]
    run = os.path.dirname(arguments.signoff_report)
    die, core, pins, straps, signal_layers, supply_layers = read_def(arguments.layout)
    out = Figures()

    # Outline
    out.table("outline", ["Item", "Figure", "Source"], [
        ["die, from its origin", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", "final.def"],
        ["core", f"{core[0]:.3f}, {core[1]:.3f} to {core[2]:.3f}, {core[3]:.3f} um", "final.def"],
        ["signal wires", ", ".join(signal_layers), "final.def"],
        ["supply rails", ", ".join(sorted(supply_layers.get("FOLLOWPIN", []))), "final.def"],
        ["supply straps", ", ".join(sorted(supply_layers.get("STRIPE", []))), "final.def"],
        ["die area", f"{(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2", "final.def"],
    ])

    # Pins by group
    rows = []
    for names, meaning in PIN_GROUPS:
        members = [pin for pin in pins if re.sub(r"\[\d+\]$", "", pin) in names.split()]
        shapes = [shape for pin in members for shape in pins[pin][2]]
        edges = sorted({side(shape, die) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes})
        along = [((shape[1] + shape[3]) / 2 if side(shape, die) in ("north", "south") else (shape[2] + shape[4]) / 2)
                 for shape in shapes]
        directions = sorted({pins[pin][0].lower() for pin in members})
        rows.append([names.replace(" ", ", "), meaning, "/".join(directions), len(members), ", ".join(edges),
                     ", ".join(layers), f"{min(along):.3f} to {max(along):.3f}"])
    out.table("pins", ["Ports", "Use", "Dir", "Pins", "Side", "Layer", "Position (um)"], rows,
              "Positions are pin centres from the die origin, as x on the north and south edges and as y on the "
              "east edge (final.def).")

    # Reserved tracks
    offset = config_value(arguments.config, "RESERVED_M7_OFFSET")
    period = config_value(arguments.config, "RESERVED_M7_PERIOD")
    count = int((die[2] - offset) // period) + 1
    rules = open(arguments.rules_report).read()
    reserved = re.search(r"^Reserved M7 tracks: (.*)$", rules, re.M).group(1)
    out.table("tracks", ["Item", "Figure", "Source"], [
        ["reserved M7 tracks", f"x = {offset:.3f} + {period:.3f} k um, k = 0 to {count - 1}", "flow/config.mk"],
        ["first and last", f"{offset:.3f} and {offset + (count - 1) * period:.3f} um", "flow/config.mk"],
        ["block shapes on them", reserved, "rules report"],
    ])

    # Power straps
    rows = []
    for net in ("VDD", "VSS"):
        m9 = sorted(shape for shape in pins[net][2] if shape[0] == "M9")
        centres = [(shape[1] + shape[3]) / 2 for shape in m9]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([net, "M9, pins", len(m9), f"{m9[0][3] - m9[0][1]:.3f}", f"x {centres[0]:.3f} to {centres[-1]:.3f}",
                     ", ".join(f"{step:.3f}" for step in steps), f"y {m9[0][2]:.3f} to {m9[0][4]:.3f}"])
        m8 = straps.get((net, "M8"), [])
        if m8:
            ys = sorted({shape[2] for shape in m8})
            rows.append([net, "M8, over macros", len(m8), f"{m8[0][0]:.3f}", f"y {ys[0]:.3f} to {ys[-1]:.3f}", "",
                         "within the macros' halos"])
    out.table("power", ["Net", "Layer", "Straps", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"], rows,
              "From final.def. The M9 straps are the block's supply pins.")

    # IR drop
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rows = []
    for item in items:
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not item["name"].startswith("drop/") or not match:
            sys.exit(f"{arguments.signoff_report}: unreadable drop item {item}")
        percent, limit, millivolts, instance, x, y = match.groups()
        rows.append([item["name"][5:], f"{float(millivolts):.1f} mV ({float(percent):.2f}%)", f"{float(limit):g}%",
                     f"at {instance} ({x}, {y})", f"sign-off ir ({run}), estimate"])
    if len(rows) != 2:
        sys.exit(f"{arguments.signoff_report}: expected the drop on VDD and VSS, found {len(rows)} nets")
    out.table("drop", ["Net", "Static drop", "Block's share", "Worst place (um)", "Source"], rows)

    # Clocks
    clock_text = open(arguments.clock_report).read()
    rows = []
    for clock, block in re.findall(r"^(clk_\w+): .*?\n((?:  .*\n)+)", clock_text, re.M):
        for corner in ("slow", "fast"):
            match = re.search(rf"^  {corner}\s+insertion\s+([\d.]+) ps .*?skew\s+([\d.]+) ps, mean\s+([\d.]+) ps", block, re.M)
            if not match:
                sys.exit(f"{arguments.clock_report}: no {corner} corner for {clock}")
            insertion, skew, mean = match.groups()
            grade = {"slow": "SS", "fast": "FF"}[corner]
            signed = 1000 * figures[f"clock_arrival_{clock}_func_{grade}_ns"]
            rows.append([clock, grade, f"{float(insertion):.1f}", f"{signed:.1f}", f"{float(skew):.1f}",
                         f"clock report, mean from sign-off clocks ({run})"])
    out.table("clocks", ["Clock", "Corner", "Insertion (ps)", "Mean arrival (ps)", "Skew (ps)", "Source"], rows,
              "Insertion is the latest arrival at a register or macro clock pin. The mean arrival is taken over the "
              "registers, and the port budgets count from it.")

    # Port budgets and sign-off slack
    constraints = open(arguments.constraints).read()
    periods = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", constraints, re.M))
    budgets = {}
    for direction, delay, clock, bound, port in re.findall(
            r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*-reference_pin .*"
            r"\[get_ports \{([^\[\}]+)", constraints, re.M):
        if bound == "max":
            budgets.setdefault((port.split("_")[0], clock), set()).add((direction, float(delay)))
    rows = []
    for (interface, clock), entries in sorted(budgets.items()):
        text = ", ".join(f"{direction} {delay:.0f} ps" for direction, delay in sorted(entries))
        name = {"trace": "trace stream", "viol": "violation stream", "ring": "register ring"}.get(interface, interface)
        rows.append([name, clock, f"{float(periods[clock]):.0f} ps", text, "hand-off SDC, func"])
    out.table("budgets", ["Interface", "Clock", "Period", "Outside delay (max)", "Source"], rows)
    rows = []
    for mode in ("func", "shift"):
        for grade in ("SS", "TT", "FF"):
            rows.append([mode, grade, f"{1000 * figures[f'setup_slack_{mode}_{grade}_ns']:.1f}",
                         f"{1000 * figures[f'hold_slack_{mode}_{grade}_ns']:.1f}", f"sign-off slack ({run})"])
    out.table("slack", ["Mode", "Corner", "Setup slack (ps)", "Hold slack (ps)", "Source"], rows,
              "Paths through the macros rest on their typical-only models, so these slacks are estimates.")

    # Resets
    spec = open(arguments.specification).read()
    section = spec[spec.index("Minimum reset lengths"):]
    resets = re.findall(r"^``(rst_\w+)``\s+([\d.]+)\s+.*?\s([\d.]+ ns)\s+([\d.]+ ns)\s+([\d.]+ ns)\s*$", section, re.M)
    if len(resets) != 3:
        sys.exit(f"{arguments.specification}: the minimum reset lengths table was not found")
    out.table("resets", ["Reset", "Clock period (ns)", "Least length (ns)", "Tested length (ns)", "Source"],
              [[f"``{name}``", period, least.replace(" ns", ""), chosen.replace(" ns", ""),
                "specification, Minimum reset lengths"] for name, period, needs, least, chosen in resets])

    # Scan chains
    lengths = [int(length) for length in re.findall(r"^chain \d+: (\d+) flops", open(arguments.scan_chains).read(), re.M)]
    if len(lengths) != len(CHAIN_CLOCKS):
        sys.exit(f"{arguments.scan_chains}: expected {len(CHAIN_CLOCKS)} chains, found {len(lengths)}")
    shift_periods = {float(value) for value in re.findall(r"^create_clock -name \S+ -period ([\d.]+)",
                                                           open(arguments.constraints.replace("_func", "_shift")).read(), re.M)}
    if len(shift_periods) != 1:
        sys.exit("the shift constraints give the clocks different periods")
    shift_mhz = 1e6 / shift_periods.pop()
    out.table("scan", ["Chain", "Clock", "Ports", "Flops", "Shift", "Source"],
              [[chain, clock, f"``scan_in[{chain}]``, ``scan_out[{chain}]``", length, f"{shift_mhz:.0f} MHz",
                "scan chains of final.v"] for chain, (clock, length) in enumerate(zip(CHAIN_CLOCKS, lengths))])

    header = (f".. Generated by scripts/integration_figures.py (make integration-figures); do not edit.\n"
              f".. Layout: {os.path.normpath(arguments.layout)}, sha256 {layout_sum[:16]}, timed in {run}.\n\n")
    open(arguments.output, "w").write(header + "\n".join(out.parts))
    print(f"Integration figures: {len(out.parts)} tables written to {arguments.output}")


if __name__ == "__main__":
    main()
