#!/usr/bin/env python3
"""Ring register map from doc/interface.rst: write it as a plain table, or hold a ring run's answers to it."""

import argparse
import csv
import re
import sys


def simple_tables(lines):
    """Yield (first line index, rows) for each reStructuredText simple table, rows as lists of cells."""
    index = 0
    while index < len(lines):
        if not re.match(r"^=+( +=+)+\s*$", lines[index]):
            index += 1
            continue
        border = lines[index].rstrip()
        spans = [match.span() for match in re.finditer(r"=+", border)]
        start = index
        borders = 1
        rows = []
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index].rstrip()
            if line == border:
                borders += 1
            elif line:
                cells = []
                for number, (left, right) in enumerate(spans):
                    end = right if number < len(spans) - 1 else len(line)
                    cells.append(line[left:max(end, right)].strip() if len(line) > left else "")
                if cells[0] == "" and rows and borders == 2:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        if borders < 3:
            raise ValueError(f"table at line {start + 1} has no closing border")
        yield start, rows


def parse_value(text):
    return int(text.replace("_", ""), 0)


def parse_bits(text):
    high, _, low = text.partition(":")
    return int(low or high), int(high)


def parse_release(text):
    if not re.fullmatch(r"\d+(\.\d+)*", text):
        raise ValueError(f"release {text!r} is not a number such as 1.2")
    return tuple(int(part) for part in text.split("."))


def columns(header, names, where):
    """Index of each named column, None for a Since column that the table does not have."""
    found = {"Since": header.index("Since") if "Since" in header else None}
    for name in names:
        if name not in header:
            raise ValueError(f"{where}: no {name} column")
        found[name] = header.index(name)
    return found


def row_cells(row, found):
    cells = {name: row[index] if index is not None else "" for name, index in found.items()}
    if cells["Since"]:
        parse_release(cells["Since"])
    return cells


def read_map(path):
    """Fields as dicts: address, register, low, high, field, access, reset, meaning.

    A row's Since entry names the release that added it and is only checked for its form.
    """
    lines = open(path).read().split("\n")
    try:
        section = next(i for i in range(len(lines) - 1) if lines[i] == "Registers" and lines[i + 1].startswith("==="))
    except StopIteration:
        raise ValueError(f"{path} has no Registers section")
    end = next((i for i in range(section + 2, len(lines) - 1)
                if lines[i] and re.match(r"^=+$", lines[i + 1])), len(lines))
    body = lines[section + 2:end]

    registers = []
    field_tables = {}
    for start, rows in simple_tables(body):
        header = rows[0]
        where = f"{path}, table at line {section + 3 + start}"
        if header[:4] == ["Address", "Name", "Access", "Reset"]:
            found = columns(header, ["Address", "Name", "Access", "Reset", "Content"], where)
            for row in rows[1:]:
                cells = row_cells(row, found)
                registers.append({"address": parse_value(cells["Address"]), "register": cells["Name"],
                                  "access": cells["Access"], "reset": parse_value(cells["Reset"]),
                                  "meaning": cells["Content"]})
        elif header[:4] == ["Bits", "Name", "Access", "Reset"]:
            found = columns(header, ["Bits", "Name", "Access", "Reset", "Meaning"], where)
            title = next((body[i] for i in range(start - 1, -1, -1) if body[i].strip()), "")
            if not title.endswith(":"):
                raise ValueError(f"field table at line {section + 3 + start} is not under a register name")
            field_tables[title[:-1].strip()] = [row_cells(row, found) for row in rows[1:]]
    if not registers:
        raise ValueError(f"{path}: no register table under Registers")

    fields = []
    for register in registers:
        rows = field_tables.pop(register["register"], None)
        if rows is None:
            rows = [{"Bits": "31:0", "Name": register["register"].lower(), "Access": register["access"],
                     "Reset": hex(register["reset"]), "Meaning": register["meaning"]}]
        covered = 0
        own = []
        for row in rows:
            bits = row["Bits"]
            low, high = parse_bits(bits)
            mask = ((1 << (high - low + 1)) - 1) << low
            if covered & mask:
                raise ValueError(f"{register['register']} bits {bits} overlap another field")
            covered |= mask
            value = parse_value(row["Reset"])
            if (register["reset"] >> low) & (mask >> low) != value:
                raise ValueError(f"{register['register']} bits {bits}: reset {row['Reset']} differs from the "
                                 "register's")
            if row["Access"] not in ("RW", "RO", "fixed"):
                raise ValueError(f"{register['register']} bits {bits}: unknown access {row['Access']}")
            own.append({"address": register["address"], "register": register["register"], "low": low,
                        "high": high, "field": row["Name"] or "reserved", "access": row["Access"], "reset": value,
                        "meaning": row["Meaning"]})
        if covered != 0xFFFFFFFF:
            raise ValueError(f"{register['register']}: fields leave bits {hex(~covered & 0xFFFFFFFF)} undescribed")
        fields += own
    if field_tables:
        raise ValueError(f"field tables of unknown registers: {', '.join(field_tables)}")
    return fields


def write_table(fields, source, path):
    with open(path, "w", newline="") as output:
        output.write(f"# Ring register map of marlow_mcc, generated by scripts/register_map.py from {source}\n")
        table = csv.writer(output)
        table.writerow(["address", "register", "bits", "field", "access", "reset", "meaning"])
        for field in fields:
            bits = str(field["low"]) if field["low"] == field["high"] else f"{field['high']}:{field['low']}"
            table.writerow([f"0x{field['address']:02X}", field["register"], bits, field["field"], field["access"],
                            f"0x{field['reset']:X}", field["meaning"]])


def read_run(path):
    """Events of the ring run in order: ('reset',) or (kind, register, data, answer)."""
    events = []
    for line in open(path, errors="replace"):
        words = line.split()
        if not words or words[0] != "RING":
            continue
        if words[2] == "reset":
            events.append(("reset",))
        elif words[2] in ("read", "write") and len(words) == 8:
            events.append((words[2], int(words[3], 16), int(words[5], 16), int(words[7], 16)))
        else:
            raise ValueError(f"{path}: unreadable line: {line.strip()}")
    return events


def judge(fields, events):
    """Lines of the verdict for each field, and the number of fields that were not reached."""
    addresses = {field["address"] for field in fields}
    unlisted = {"address": None, "register": "unlisted", "low": 0, "high": 31, "field": "any", "access": "fixed",
                "reset": 0, "meaning": ""}
    lines = []
    missed = 0
    for field in fields + [unlisted]:
        width = field["high"] - field["low"] + 1
        mask = (1 << width) - 1

        def part(value):
            return (value >> field["low"]) & mask

        def mine(register):
            if field["address"] is None:
                return register not in addresses
            return register == field["address"]

        reads = 0
        reset_seen = False
        ignored = False
        values = set()
        wrong = []
        written = {0: 0, 1: 0}
        since_reset = False
        pending = None
        for event in events:
            if event[0] == "reset":
                since_reset = True
                pending = None
                continue
            kind, register, data, answer = event
            if not mine(register):
                continue
            values.add(part(answer))
            if field["access"] == "fixed" and part(answer) != field["reset"]:
                wrong.append(f"{kind} of 0x{register:02X} answered 0x{answer:08X}")
            if kind == "read":
                reads += 1
                if since_reset and part(answer) == field["reset"]:
                    reset_seen = True
                since_reset = False
                if pending is not None and part(answer) == pending:
                    written[1] |= pending
                    written[0] |= ~pending & mask
                pending = None
            else:
                since_reset = False
                if part(data) != part(answer) and field["access"] != "RW":
                    ignored = True
                pending = part(data) if field["access"] == "RW" else None

        misses = []
        if not reads:
            misses.append("never read")
        if not reset_seen:
            misses.append("never read at its reset value right after a reset")
        if field["access"] == "RW":
            for value in (1, 0):
                if written[value] != mask:
                    misses.append(f"bits 0x{~written[value] & mask:X} never written as {value} and read back")
        else:
            if not ignored:
                misses.append("no write that it ignored")
            if field["access"] == "RO" and len(values) < 2:
                misses.append("never seen to change")
            misses += wrong[:3]
        bits = str(field["low"]) if field["low"] == field["high"] else f"{field['high']}:{field['low']}"
        name = f"{field['register']}.{field['field']}"
        if misses:
            missed += 1
            lines.append(f"FAIL  {name:26s} {bits:5s} {field['access']:5s} " + "; ".join(misses))
        else:
            lines.append(f"ok    {name:26s} {bits:5s} {field['access']:5s} {reads} reads, {len(values)} values")
    return lines, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the map as a CSV table")
    table.add_argument("source")
    table.add_argument("output")
    check = commands.add_parser("check", help="hold the ring run's answers to the map")
    check.add_argument("source")
    check.add_argument("run_log")
    check.add_argument("--fixed", action="append", default=[], metavar="REGISTER.FIELD=VALUE",
                       help="an earlier release's value of a fixed field, in place of the map's")
    arguments = parser.parse_args()

    try:
        fields = read_map(arguments.source)
        if arguments.command == "table":
            write_table(fields, arguments.source, arguments.output)
            print(f"Register map: {len(fields)} fields written to {arguments.output}")
            return 0
        for setting in arguments.fixed:
            name, _, value = setting.partition("=")
            matches = [field for field in fields if f"{field['register']}.{field['field']}" == name]
            if len(matches) != 1 or matches[0]["access"] != "fixed":
                raise ValueError(f"--fixed {setting}: no fixed field {name}")
            matches[0]["reset"] = int(value, 0)
        events = read_run(arguments.run_log)
    except (OSError, ValueError) as error:
        print(f"REGISTER MAP FAIL: {error}")
        return 1
    if not any(event[0] != "reset" for event in events):
        print(f"REGISTER MAP FAIL: {arguments.run_log} holds no ring answers")
        return 1
    lines, missed = judge(fields, events)
    print("\n".join(lines))
    registers = len({field["address"] for field in fields})
    answers = sum(event[0] != "reset" for event in events)
    verdict = "PASS" if missed == 0 else "FAIL"
    print(f"REGISTER MAP {verdict}: {len(fields) - missed} of {len(fields)} fields of {registers} registers, "
          f"and unlisted addresses {'reached' if not lines[-1].startswith('FAIL') else 'NOT reached'}, "
          f"over {answers} answers")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
