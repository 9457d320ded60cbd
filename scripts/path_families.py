#!/usr/bin/env python3
"""Worst setup or hold slack of each path family in a sign-off timing table (make path-families).

Usage: path_families.py STA_TSV [setup|hold]

STA_TSV is the sta.tsv of one mode and corner of a sign-off run. Each endpoint goes to the first family
whose rule matches its endpoint and startpoint; an endpoint that no rule names is counted as other.
"""
import re
import sys

# Family, endpoint pattern, startpoint pattern
FAMILIES = [
    ("viol_ready into clock-gate enables", r"/ENA$", r"^viol_ready$"),
    ("clock-gate enables", r"/ENA$", r""),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("crossings", r"\.capture|cfg_capture|\.shadow\b", r""),
    ("crossings", r"", r"_gray\[|\.cfg_word|snapshot_word|cfg_request|_acknowledge\$|snapshot_request|core_running\$|running_echo|\.(core|trace)_alive\$"),
    ("counters", r"count", r""),
    ("graph loop", r"\.graph\.", r""),
    ("order-table loop", r"\.orders\.", r""),
    ("FIFO to decode", r"\.decode\.", r"^u_trace_fifo\."),
    ("store table", r"\.stores\.", r""),
    ("edge builder", r"\.edges\.", r""),
    ("violation log", r"^u_violation_log\.", r""),
    ("ring node", r"^u_ring_node\.", r""),
]


def family(endpoint, startpoint):
    for name, end_rule, start_rule in FAMILIES:
        if (not end_rule or re.search(end_rule, endpoint)) and (not start_rule or re.search(start_rule, startpoint)):
            return name
    return "other"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    check = sys.argv[2] if len(sys.argv) == 3 else "setup"
    worst = {}
    count = {}
    rows = 0
    with open(sys.argv[1]) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or check not in fields[1:3]:
                continue
            if len(fields) < 7:
                sys.exit(f"unparsed slack line: {line.strip()}")
            slack = float(fields[4]) * 1000
            endpoint, startpoint = fields[5], fields[6]
            name = family(endpoint, startpoint)
            rows += 1
            count[name] = count.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, endpoint, startpoint)
    if rows == 0:
        sys.exit(f"{sys.argv[1]}: no {check} slack found")
    print(f"{'family':36s} {'ends':>6s} {'worst ps':>9s}  endpoint (from)")
    for name, (slack, endpoint, startpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:36s} {count[name]:6d} {slack:9.1f}  {endpoint} ({startpoint})")


main()
