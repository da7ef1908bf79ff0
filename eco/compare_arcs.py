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


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def arcs(path):
    """Tables of every arc with their breakpoints, keyed by pin, related pin,
    timing type and table, in the order that the writer gives the arcs of one
    key. The writer picks breakpoints arc by arc."""
    templates = {}
    tables = defaultdict(list)
    template = pin = related = kind = table = None
    values = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        templates[match.group(1)] = indices
    for line in text.splitlines():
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
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w*)\)", line)
        if match:
            table = match.group(1)
            template = templates.get(match.group(2), [])
            values = []
            continue
        if table and ("values(" in line or values):
            values += numbers(line.split("values(")[-1])
            if line.rstrip().endswith(");"):
                tables[(pin, related, kind, table)].append((template, values))
                table = None
    if not tables:
        sys.exit(f"compare_arcs: no arcs in {path}")
    return tables


def lookup(indices, values, point):
    """Value of a table of one or two indices at a point, linear between
    breakpoints and clamped at the ends"""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                break
        span = axis[index + 1] - axis[index]
        return index, index + 1, (value - axis[index]) / span if span else 0.0
    if len(indices) < 2:
        axis = indices[0] if indices else [0.0]
        low, high, share = bracket(axis, point[0])
        return values[low] + share * (values[high] - values[low])
    first, second = indices[0], indices[1]
    low1, high1, share1 = bracket(first, point[0])
    low2, high2, share2 = bracket(second, point[1])
    width = len(second)
    corner = lambda row, column: values[row * width + column]
    top = corner(low1, low2) + share2 * (corner(low1, high2) - corner(low1, low2))
    bottom = corner(high1, low2) + share2 * (corner(high1, high2) - corner(high1, low2))
    return top + share1 * (bottom - top)


def change(base_table, eco_table):
    base_indices, base_values = base_table
    eco_indices, eco_values = eco_table
    if len(base_indices) < 2:
        points = [(value,) for value in (base_indices[0] if base_indices else [0.0])]
    else:
        points = [(first, second) for first in base_indices[0] for second in base_indices[1]]
    if len(points) != len(base_values):
        raise ValueError("breakpoints and values differ in number")
    return max(abs(value - lookup(eco_indices, eco_values, point)) for point, value in zip(points, base_values))


failures = 0
print(f"Timing view arcs of each port group, largest change from release 1.0 in ps at release 1.0's breakpoints,"
      f" bound {args.bound}\n")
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
        for base_table, eco_table in zip(tables, eco[key]):
            try:
                change_ps = change(base_table, eco_table)
            except (ValueError, IndexError):
                print(f"FAIL {corner} {key} has a table that can't be read")
                failures += 1
                continue
            field = "delay" if key[3].startswith("cell_") else "constraint"
            groups[group][field] = max(groups[group][field], change_ps)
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
