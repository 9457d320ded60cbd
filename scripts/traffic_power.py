#!/usr/bin/env python3
"""Power of the routed block in each traffic, from sign-off's power runs, as the integration notes' table.

Usage:
  traffic_power.py passed REPORT CHECK ...
  traffic_power.py same-design DESIGN POWER_DESIGN
  traffic_power.py table OUTPUT --run NAME=FOLDER ... --hot FOLDER --bound PREDICTION --limits LIMITS
"""
import argparse
import csv
import json
import sys
import textwrap
import tomllib
from pathlib import Path

GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]


def fail(message):
    sys.exit(f"traffic_power: {message}")


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def figure(data, name, source):
    if name not in data["figures"]:
        fail(f"{source}: no figure {name}")
    return data["figures"][name]


def check_text(data, name, item):
    for entry in data["checks"][name]["items"]:
        if entry["name"] == item:
            return entry["text"]
    fail(f"sign-off check {name} has no item {item}")


# A run passes only when every named check ran and passed
def passed(options):
    data = json.loads(Path(options.report).read_text())
    for name in options.checks:
        check = data["checks"].get(name)
        if not check or check.get("status") != "pass":
            fail(f"{options.report}: check {name} is {check.get('status') if check else 'missing'}")
    print(f"{options.report}: {', '.join(options.checks)} passed")


def same_design(options):
    design, power = (json.loads(Path(path).read_text()) for path in (options.design, options.power_design))
    differences = [key for key in sorted(set(design) | set(power)) if key != "bench" and design.get(key) != power.get(key)]
    if differences:
        fail(f"{options.power_design} differs from {options.design} in {', '.join(differences)}")
    if design["bench"]["top"] == power["bench"]["top"]:
        fail(f"{options.power_design} names the locked testbench's top")
    print(f"{options.power_design}: the design and RTL of {options.design}, with a testbench of its own")


def read_bound(path):
    if not Path(path).is_file():
        fail(f"{path} is missing; run make macro-prediction TRAFFIC=stress after the stress power run")
    values = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if len(row) == 2 and (row[0].startswith("bound_") or row[0].startswith("measured_")):
                values[row[0]] = float(row[1])
    if "bound_mw" not in values:
        fail(f"{path}: no bound; run make macro-prediction TRAFFIC=stress after the stress power run")
    return values


def cell_leakage(folder, macros):
    """Leakage of every instance that is not a macro, from the run's instance table, in mW."""
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    total = 0.0
    macro_total = 0.0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in macros:
                macro_total += float(row["leakage_w"])
            else:
                total += float(row["leakage_w"])
    return total * 1e3, macro_total * 1e3


def table(options):
    locked_by_cell = tomllib.loads(Path(options.limits).read_text())["power"]["macro_mw"]
    runs = {}
    for entry in options.run:
        name, _, folder = entry.partition("=")
        runs[name] = (folder, report(folder))
    for name in ("idle", "workload", "stress"):
        if name not in runs:
            fail(f"no run {name}")
    hot = report(options.hot)
    bound = read_bound(options.bound)
    workload_bound = read_bound(options.workload_bound)["bound_mw"]

    # The locked powers are sign-off's per-instance additions, keyed by master
    instances_path = Path(runs["workload"][0]) / "power" / "instances.tsv"
    with open(instances_path) as handle:
        masters = [row["cell"] for row in csv.DictReader(handle, delimiter="\t") if row["cell"] in locked_by_cell]
    locked = sum(locked_by_cell[cell] for cell in masters)
    if len(masters) != 8:
        fail(f"{instances_path}: {len(masters)} macro instances, the block has 8")

    columns = []
    for name in ("idle", "workload", "stress"):
        folder, data = runs[name]
        source = Path(folder) / "report.json"
        groups = sum(figure(data, group, source) for group in GROUPS)
        total = figure(data, "power_mw", source)
        if abs(groups - total) > 0.001:
            fail(f"{source}: the groups add up to {groups:.3f} mW against {total:.3f}")
        cells, macro_leakage = cell_leakage(folder, locked_by_cell)
        columns.append({
            "name": name,
            "run": check_text(data, "power", "total").split(" on the run ")[1].split(",")[0],
            "configuration": data["name"],
            "window": f"{figure(data, 'workload_ns', source) / 1000:.1f} us",
            "total": total,
            "locked": locked,
            "models": figure(data, "macro_power_mw", source) - locked,
            "clock": figure(data, "clock_power_mw", source),
            "registers": figure(data, "sequential_power_mw", source),
            "logic": figure(data, "combinational_power_mw", source),
            "leakage_cells": cells,
            "leakage_macros": macro_leakage,
            "ir": figure(data, "ir_drop_pct", source),
            "folder": folder,
        })

    stress = columns[2]
    outside = bound["bound_outside_macros_measured_mw"]
    if abs(outside - (stress["total"] - stress["locked"] - stress["models"])) > 0.01:
        fail(f"{options.bound}: its power outside the macros does not match the stress run's")
    gates = bound["bound_gates_open_extra_mw"]
    bound_column = {
        "name": "bound", "run": stress["run"],
        "configuration": f"{stress['configuration']} and make macro-prediction TRAFFIC=stress",
        "window": stress["window"],
        "total": bound["bound_mw"], "locked": bound["bound_locked_mw"],
        "models": bound["bound_leakage_mw"] + bound["bound_clock_pin_every_edge_mw"]
        + bound["bound_signal_pin_and_switching_measured_mw"],
        "clock": stress["clock"] + gates, "registers": stress["registers"], "logic": stress["logic"],
        "leakage_cells": stress["leakage_cells"], "leakage_macros": bound["bound_leakage_mw"], "ir": None,
    }
    if abs(bound_column["locked"] - locked) > 0.001:
        fail(f"{options.bound}: locked powers {bound_column['locked']:.3f} against {locked:.3f} mW")
    columns.append(bound_column)

    hot_source = Path(options.hot) / "report.json"
    hot_cells, hot_macros = cell_leakage(options.hot, locked_by_cell)
    hot_corner = check_text(hot, "power", "total")
    if "corner SS" not in hot_corner:
        fail(f"{hot_source}: not a run at the slow corner ({hot_corner})")

    def cells(key, digits=2):
        return [("not run" if column[key] is None else f"{column[key]:.{digits}f}") for column in columns]

    rows = [
        ("Total", cells("total")),
        ("Locked macro powers", cells("locked")),
        ("Macros from the models", cells("models")),
        ("Clock network", cells("clock")),
        ("Registers", cells("registers")),
        ("Combinational logic", cells("logic")),
        ("Of which leakage, cells", cells("leakage_cells", 3)),
        ("Of which leakage, macros", cells("leakage_macros", 3)),
        ("Static IR drop, VDD (%)", cells("ir")),
    ]
    lines = [
        ".. Generated by scripts/traffic_power.py (make power-table) from sign-off's power runs; do not edit.",
        "",
        ".. list-table:: Power in each traffic, mW at TT (estimates: the SRAM models are typical-only)",
        "   :header-rows: 1",
        "   :stub-columns: 1",
        "",
        "   * - Figure",
    ]
    lines += [f"     - {column['name'].capitalize()}" for column in columns]
    for label, values in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in values]
    lines.append("   * - Run")
    lines += [f"     - ``{column['run']}``" for column in columns]
    lines.append("   * - Sign-off configuration")
    lines += [f"     - {column['configuration']}" for column in columns]
    lines.append("   * - Window")
    lines += [f"     - {column['window']}" for column in columns]
    per_master = ", ".join(f"{value:g} mW for each {cell}" for cell, value in sorted(locked_by_cell.items()))
    lines += [
        "",
        f"The locked macro powers are what sign-off adds to each macro instance, keyed by its master in the "
        f"locked limits ({per_master}), so all six 128x64 register files, the FIFO's two among them, count "
        f"3 mW.",
        "",
        f"The idle, workload and stress columns are sign-off's power and drop checks on the routed block "
        f"(``make power-runs``). The bound is the stress run's {outside:.2f} mW outside the macros, the "
        f"locked {locked:.2f} mW, the macros' leakage ({bound['bound_leakage_mw']:.3f} mW), their clock pins "
        f"on every edge from their Liberty ({bound['bound_clock_pin_every_edge_mw']:.2f} mW), their signal "
        f"pins and nets as the stress run measured them "
        f"({bound['bound_signal_pin_and_switching_measured_mw']:.3f} mW) and the macro clock gates open on "
        f"every edge ({gates:.3f} mW more, estimated from the Liberty and shown in the bound's clock network), "
        f"as ``make macro-prediction TRAFFIC=stress`` adds them. The gate term takes the gate alone on its "
        f"VDD groups, so it reads about 0.03 mW low against ``make macro-gate-options``, which models the "
        f"gate and the buffer after it on both supply groups. The bench's core period of 1.112 ns also "
        f"reads the clock pins about 0.03 mW lower than 1.111 ns would. On the same terms the workload's "
        f"logic gives {workload_bound:.2f} mW. Sign-off did not run the drop at the bound.",
        "",
        f"At the slow corner (0.63 V, 100 C) the workload run gives {figure(hot, 'power_mw', hot_source):.2f} mW "
        f"(``make power-hot``), and the cells leak {hot_cells:.3f} mW against "
        f"{columns[1]['leakage_cells']:.3f} mW at TT. The macros have no slow view, so that run takes their "
        f"typical Liberty ({hot_macros:.3f} mW of leakage) and their locked powers.",
        "",
    ]
    text = "\n".join(textwrap.fill(line, 100) if line and not line.startswith((" ", "..")) else line for line in lines)
    Path(options.output).write_text(text)
    print(f"wrote {options.output}")
    for label, values in rows:
        print(f"{label:<28} " + " ".join(f"{value:>9}" for value in values))
    print(f"{'Cell leakage, SS 100 C':<28} {hot_cells:>9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)
    command = modes.add_parser("passed")
    command.add_argument("report")
    command.add_argument("checks", nargs="+")
    command = modes.add_parser("same-design")
    command.add_argument("design")
    command.add_argument("power_design")
    command = modes.add_parser("table")
    command.add_argument("output")
    command.add_argument("--run", action="append", default=[])
    command.add_argument("--hot", required=True)
    command.add_argument("--bound", required=True)
    command.add_argument("--workload-bound", required=True)
    command.add_argument("--limits", required=True)
    options = parser.parse_args()
    {"passed": passed, "same-design": same_design, "table": table}[options.mode](options)


if __name__ == "__main__":
    main()
