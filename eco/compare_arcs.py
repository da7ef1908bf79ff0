#!/usr/bin/env python3
# ============================================================================
# compare_arcs.py : timing view arcs of the ECO against release 1.0's
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="folder of release 1.0's zlbp_CORNER.lib")
parser.add_argument("--eco", required=True, help="folder of the ECO's")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--bound", type=float, default=5.0, help="ps")
args = parser.parse_args()


def arcs(path):
    """Table values of every arc, keyed by pin, related pin, timing type and
    table, in the order that the writer gives the arcs of one key"""
    tables = defaultdict(list)
    pin = related = kind = table = None
    values = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*timing\(\)", line):
                related = kind = None
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?;', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if match:
                table = match.group(1)
                values = []
                continue
            if table and "values(" in line or (table and values and line.startswith(' "')):
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values(")[-1])]
                if line.rstrip().endswith(");"):
                    tables[(pin, related, kind, table)].append(values)
                    table = None
    if not tables:
        sys.exit(f"compare_arcs: no arcs in {path}")
    return tables


failures = 0
print(f"Timing view arcs of each port group, largest change from release 1.0 in ps, bound {args.bound}\n")
print(f"{'corner':<6} {'group':<12} {'arcs':>5} {'delay':>8} {'constraint':>11}")
for corner in args.corners.split():
    base = arcs(f"{args.base}/zlbp_{corner}.lib")
    eco = arcs(f"{args.eco}/zlbp_{corner}.lib")
    groups = defaultdict(lambda: {"arcs": 0, "delay": 0.0, "constraint": 0.0})
    for key, tables in base.items():
        group = re.sub(r"\[\d+\]$", "", key[0])
        if key not in eco or len(eco[key]) != len(tables):
            print(f"FAIL {corner} {key} differs in the number of arcs")
            failures += 1
            continue
        for base_values, eco_values in zip(tables, eco[key]):
            if len(base_values) != len(eco_values):
                print(f"FAIL {corner} {key} has tables of other sizes")
                failures += 1
                continue
            change = max(abs(a - b) for a, b in zip(base_values, eco_values))
            field = "delay" if key[3].startswith("cell_") else "constraint"
            groups[group][field] = max(groups[group][field], change)
            groups[group]["arcs"] += 1
    for key in eco:
        if key not in base:
            print(f"FAIL {corner} {key} is new in the ECO's view")
            failures += 1
    for group in sorted(groups):
        figures = groups[group]
        verdict = ""
        if max(figures["delay"], figures["constraint"]) > args.bound:
            verdict = "  FAIL"
            failures += 1
        print(f"{corner:<6} {group:<12} {figures['arcs']:>5} {figures['delay']:>8.2f} {figures['constraint']:>11.2f}{verdict}")

print(f"\ncompare_arcs: {failures} failures")
sys.exit(1 if failures else 0)
