#!/usr/bin/env python3
# =============================================================================
# compare_views.py : new macro views against the released ones
# =============================================================================

import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")

ARC_LIMIT_PS = 5.0
ARRIVAL_LIMIT_PS = 5.0
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0

# Tables of an arc's delay or constraint; slews are printed, not bounded
ARC_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
SLEW_TABLES = ("rise_transition", "fall_transition")

# The minimum period and pulse width of a clock pin come from paths inside
# the macro, which sign-off's timing check holds at the period
INTERNAL_TYPES = ("minimum_period", "min_pulse_width")

ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")

CLOCK_ARRIVAL = re.compile(r"^dict set zlbp_register_arrival\s+clk\s+\{early\s+(\S+)\s+mean\s+(\S+)\s+late\s+(\S+)\}")
INSERTION = re.compile(r"^clk insertion, latest late\s+(-?[0-9.]+) ps")
SKEW = re.compile(r"^clk skew, spread of registers\s+(-?[0-9.]+) ps")


class Problem(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    """Outline statements and pins of the one macro in an abstract"""
    macro = None
    outline = {}
    pins = {}
    pin = None
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                continue
            if pin is None:
                if keyword == "PIN":
                    pin = words[1]
                    pins[pin] = {"statements": [], "ports": []}
                elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                    outline[keyword] = " ".join(words[1:])
                elif keyword == "END" and words[1:] == [macro]:
                    break
                continue
            if keyword == "END" and words[1:] == [pin]:
                pin = None
            elif keyword == "PORT":
                port = []
                pins[pin]["ports"].append(port)
            elif keyword == "END" and port is not None:
                port = None
            elif port is not None:
                port.append(" ".join(words))
            else:
                pins[pin]["statements"].append(" ".join(words))
        else:
            raise Problem("%s: the macro %s has no END line" % (path, macro))
    if macro is None:
        raise Problem("%s holds no macro" % path)
    if "SIZE" not in outline:
        raise Problem("%s: macro %s has no SIZE" % (path, macro))
    if not pins:
        raise Problem("%s: macro %s has no pin" % (path, macro))
    return macro, outline, pins


def compare_lef(reference_path, new_path, failures):
    reference_macro, reference_outline, reference_pins = read_lef(reference_path)
    new_macro, new_outline, new_pins = read_lef(new_path)
    if reference_macro != new_macro:
        failures.append("abstract: macro %s, released %s" % (new_macro, reference_macro))
    for keyword in sorted(set(reference_outline) | set(new_outline)):
        before = reference_outline.get(keyword, "none")
        after = new_outline.get(keyword, "none")
        if before != after:
            failures.append("abstract: %s %s, released %s" % (keyword, after, before))
    for name in sorted(set(reference_pins) - set(new_pins)):
        failures.append("abstract: pin %s is missing" % name)
    for name in sorted(set(new_pins) - set(reference_pins)):
        failures.append("abstract: pin %s is new" % name)
    changed = 0
    for name in sorted(set(reference_pins) & set(new_pins)):
        before = reference_pins[name]
        after = new_pins[name]
        if before["statements"] != after["statements"]:
            failures.append("abstract: pin %s has %s, released %s" % (name, after["statements"], before["statements"]))
            changed += 1
        elif sorted(map(sorted, before["ports"])) != sorted(map(sorted, after["ports"])):
            shapes_before = {shape for port in before["ports"] for shape in port}
            shapes_after = {shape for port in after["ports"] for shape in port}
            gone = sorted(shapes_before - shapes_after)
            added = sorted(shapes_after - shapes_before)
            failures.append("abstract: pin %s has %d of its %d released statements and shapes missing and %d new%s" % (
                name, len(gone), len(shapes_before), len(added),
                ", first missing '%s'" % gone[0] if gone else ", or the same shapes in other ports"))
            changed += 1
    shapes = sum(len(port) for pin in reference_pins.values() for port in pin["ports"])
    print("abstract: %s, %d pins with %d statements and shapes, outline %s, %d pins changed" % (
        new_path, len(reference_pins), shapes, reference_outline["SIZE"], changed))


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse_group(items, position, path):
    """Statements up to the closing brace: attributes and groups"""
    attributes = []
    groups = []
    while position < len(items):
        name = items[position]
        if name == "}":
            return attributes, groups, position + 1
        if position + 1 >= len(items):
            break
        mark = items[position + 1]
        if mark not in (":", "("):
            raise Problem("%s: statement '%s %s' not understood" % (path, name, mark))
        try:
            end = items.index(";" if mark == ":" else ")", position + 2)
        except ValueError:
            raise Problem("%s ends inside the statement '%s'" % (path, name))
        if mark == ":":
            attributes.append((name, " ".join(items[position + 2:end]).strip('"')))
            position = end + 1
        else:
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                inner_attributes, inner_groups, position = parse_group(items, position + 1, path)
                groups.append({"type": name, "args": arguments, "attributes": inner_attributes,
                               "groups": inner_groups})
            else:
                attributes.append((name, arguments))
                if position < len(items) and items[position] == ";":
                    position += 1
    raise Problem("%s ends inside a group" % path)


def read_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    if len(items) < 5 or items[0] != "library" or items[4] != "{":
        raise Problem("%s does not begin with a library group" % path)
    attributes, groups, position = parse_group(items, 5, path)
    if position != len(items):
        raise Problem("%s: text after the library group" % path)
    library = {"attributes": dict((name, value) for name, value in attributes if isinstance(value, str)),
               "templates": {}, "cells": {}}
    if library["attributes"].get("time_unit") != "1ps":
        raise Problem("%s: time unit %s, not 1ps" % (path, library["attributes"].get("time_unit")))
    for group in groups:
        if group["type"] == "lu_table_template":
            indices = {name: numbers(value) for name, value in group["attributes"] if name.startswith("index_")}
            library["templates"][group["args"][0]] = indices
        elif group["type"] == "cell":
            library["cells"][group["args"][0]] = group
    if len(library["cells"]) != 1:
        raise Problem("%s holds %d cells, not one" % (path, len(library["cells"])))
    return library


def numbers(arguments):
    values = []
    for argument in arguments:
        values.append([float(word) for word in argument.split(",") if word.strip()])
    return values


def table(library, group, path):
    """Index 1, index 2 and rows of values of a table group"""
    indices = dict(library["templates"].get(group["args"][0], {})) if group["args"] else {}
    values = None
    for name, value in group["attributes"]:
        if name.startswith("index_"):
            indices[name] = numbers(value)
        elif name == "values":
            values = numbers(value)
    if values is None:
        raise Problem("%s: a %s table has no values" % (path, group["type"]))
    first = indices.get("index_1", [[0.0]])[0]
    second = indices.get("index_2", [[0.0]])[0]
    if "index_2" not in indices and len(values) == 1:
        values = [[value] for value in values[0]]
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise Problem("%s: a %s table of %d rows does not fit its indices (%d by %d)" % (
            path, group["type"], len(values), len(first), len(second)))
    return first, second, values


def interpolate(axis, values, point):
    """Linear in the segment around the point, extended past the ends"""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    if axis[upper] == axis[lower]:
        return values[lower]
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_difference(reference, new):
    """Largest difference at the reference's points, with the new table interpolated there"""
    first_reference, second_reference, values_reference = reference
    first_new, second_new, values_new = new
    largest = 0.0
    columns = [[interpolate(second_new, values, point_2) for values in values_new] for point_2 in second_reference]
    for row, point_1 in enumerate(first_reference):
        for column in range(len(second_reference)):
            value = interpolate(first_new, columns[column], point_1)
            largest = max(largest, abs(value - values_reference[row][column]))
    return largest


def arcs(library, path):
    """Tables of every timing group of every pin, by pin and arc"""
    cell = next(iter(library["cells"].values()))
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins += [pin for pin in group["groups"] if pin["type"] == "pin"]
    found = {}
    for pin in pins:
        name = pin["args"][0]
        seen = {}
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            attributes = dict((key, value) for key, value in timing["attributes"] if isinstance(value, str))
            key = tuple(attributes.get(item, "") for item in ARC_KEYS)
            seen[key] = seen.get(key, 0) + 1
            for kind in timing["groups"]:
                if kind["type"] in ARC_TABLES + SLEW_TABLES:
                    found[(name, key, seen[key], kind["type"])] = table(library, kind, path)
    if not found:
        raise Problem("%s has no timing arc" % path)
    return found


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare_liberty(corner, reference_path, new_path, failures, worst):
    reference = arcs(read_liberty(reference_path), reference_path)
    new = arcs(read_liberty(new_path), new_path)
    for key in sorted(set(reference) - set(new)):
        failures.append("%s: arc %s of %s (%s) is missing" % (corner, key[3], key[0], ", ".join(filter(None, key[1]))))
    for key in sorted(set(new) - set(reference)):
        failures.append("%s: arc %s of %s (%s) is new" % (corner, key[3], key[0], ", ".join(filter(None, key[1]))))
    for key in sorted(set(reference) & set(new)):
        pin, arc, _, kind = key
        difference = table_difference(reference[key], new[key])
        if arc[1] in INTERNAL_TYPES:
            category = "internal"
        elif kind in SLEW_TABLES:
            category = "slew"
        else:
            category = "arc"
        entry = worst.setdefault((port_group(pin), category), {})
        count, largest, where = entry.get(corner, (0, -1.0, None))
        if difference > largest:
            largest, where = difference, "%s %s %s" % (pin, arc[1], kind)
        entry[corner] = (count + 1, largest, where)
        if category == "arc" and difference > ARC_LIMIT_PS:
            failures.append("%s: %s %s from %s (%s) moved %.2f ps, limit %.0f" % (
                corner, pin, kind, arc[0] or "-", arc[1], difference, ARC_LIMIT_PS))


# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

def clock_arrival(path):
    with open(path) as handle:
        for line in handle:
            match = CLOCK_ARRIVAL.match(line)
            if match:
                return tuple(float(value) for value in match.groups())
    raise Problem("%s gives no arrival of clk" % path)


def clock_limits(path):
    insertion = skew = None
    verdict = False
    with open(path) as handle:
        for line in handle:
            match = INSERTION.match(line)
            if match:
                insertion = float(match.group(1))
            match = SKEW.match(line)
            if match:
                skew = float(match.group(1))
            if line.startswith("clock_report: pass"):
                verdict = True
    if insertion is None or skew is None:
        raise Problem("%s gives no insertion or skew of clk" % path)
    return insertion, skew, verdict


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold new macro views to the released ones")
    parser.add_argument("--reference", required=True, help="folder of the released views")
    parser.add_argument("--views", required=True, help="folder of the new views")
    parser.add_argument("--clock-reports", required=True, help="folder of the new clock reports")
    options = parser.parse_args()

    failures = []
    worst = {}
    arrivals = []
    try:
        compare_lef(os.path.join(options.reference, "zlbp.lef"), os.path.join(options.views, "zlbp.lef"), failures)
        for corner in CORNERS:
            compare_liberty(corner, os.path.join(options.reference, "zlbp_%s.lib" % corner),
                            os.path.join(options.views, "zlbp_%s.lib" % corner), failures, worst)
            before = clock_arrival(os.path.join(options.reference, "zlbp_clock_%s.tcl" % corner))
            after = clock_arrival(os.path.join(options.views, "zlbp_clock_%s.tcl" % corner))
            insertion, skew, verdict = clock_limits(os.path.join(options.clock_reports, "clock_%s.log" % corner))
            arrivals.append((corner, before[1], after[1], insertion, skew))
            if abs(after[1] - before[1]) > ARRIVAL_LIMIT_PS:
                failures.append("%s: mean clk arrival %.1f ps, released %.1f, limit %.0f ps apart" % (
                    corner, after[1], before[1], ARRIVAL_LIMIT_PS))
            if insertion > INSERTION_LIMIT_PS:
                failures.append("%s: clk insertion %.1f ps over %.0f" % (corner, insertion, INSERTION_LIMIT_PS))
            if skew > SKEW_LIMIT_PS:
                failures.append("%s: clk skew %.1f ps over %.0f" % (corner, skew, SKEW_LIMIT_PS))
            if not verdict:
                failures.append("%s: the clock report did not pass" % corner)
    except (OSError, Problem, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        print("compare_views: could not compare")
        return 1

    print("")
    print("Largest change of each port group's tables, ps (arcs bounded at %.0f ps)" % ARC_LIMIT_PS)
    print("%-12s %-9s %6s %8s %8s %8s  %s" % ("group", "tables", "count", "ss", "tt", "ff", "worst at ss"))
    for (group, category), by_corner in sorted(worst.items()):
        row = [by_corner.get(corner, (0, float("nan"), "-")) for corner in CORNERS]
        print("%-12s %-9s %6d %8.2f %8.2f %8.2f  %s" % (group, category, row[0][0], row[0][1], row[1][1],
                                                       row[2][1], row[0][2]))

    print("")
    print("%-6s %14s %14s %8s %14s %10s" % ("corner", "clk mean, 1.0", "clk mean, new", "change", "insertion", "skew"))
    for corner, before, after, insertion, skew in arrivals:
        print("%-6s %11.1f ps %11.1f ps %+8.1f %11.1f ps %7.1f ps" % (corner, before, after, after - before,
                                                                     insertion, skew))

    print("")
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("compare_views: %d failures" % len(failures))
        return 1
    print("compare_views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
