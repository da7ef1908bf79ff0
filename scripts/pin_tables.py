#!/usr/bin/env python3
# =============================================================================
# pin_tables.py : pin tables of the datasheet from the LEF
# =============================================================================

import argparse
import re
import sys
import textwrap

BLOCKS = ("pin groups", "pin list")
EDGES = (("south", "x"), ("north", "x"), ("west", "y"), ("east", "y"))
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Largest gap between the first two pins of one run, in um
GROUP_GAP = 2.0

# Width of the document's text
LINE = 115


class Failure(Exception):
    pass


def read_lef(path):
    """Size of the macro and every signal pin shape with its layer."""
    size = None
    pins = []
    pin = None
    layer = None
    use = None
    direction = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise Failure("%s:%d: SIZE not understood" % (path, number))
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin, layer, use, direction = words[1], None, "SIGNAL", None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Failure("%s:%d: RECT of %s not understood" % (path, number, pin))
                if use == "SIGNAL":
                    pins.append((pin, DIRECTIONS[direction], layer, tuple(float(word) for word in words[1:])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if size is None:
        raise Failure("%s: no SIZE" % path)
    if not pins:
        raise Failure("%s: no signal pins" % path)
    return size, pins


def edges_touched(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    return [name for name, hit in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                    ("north", y1 == height)) if hit]


def edge_shapes(shapes, size):
    """The one shape of each pin on the outline; a pin's other shapes are its own wire inside."""
    found = {}
    names = []
    for pin, direction, layer, rect in shapes:
        if pin not in found:
            found[pin] = []
            names.append(pin)
        touches = edges_touched(rect, size)
        if len(touches) > 1:
            raise Failure("pin shape %s of %s touches %s of the outline" % (rect, pin, " and ".join(touches)))
        if touches:
            found[pin].append((pin, direction, layer, rect, touches[0]))
    for pin in names:
        if len(found[pin]) != 1:
            raise Failure("%s has %d shapes on an edge of the outline, not one" % (pin, len(found[pin])))
    return [found[pin][0] for pin in names]


def split(pin):
    match = re.match(r"(.+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def bits(name, numbers):
    if numbers[0] is None:
        return name
    if len(numbers) == 1:
        return "%s[%d]" % (name, numbers[0])
    step = numbers[1] - numbers[0]
    return "%s[%d] to [%d]%s" % (name, numbers[0], numbers[-1], "" if abs(step) == 1 else ", every %d" % abs(step))


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def joins(group, number, offset):
    """A pin joins a run of its bus and layer at a steady bit step and pin pitch."""
    numbers, offsets = group["numbers"], group["offsets"]
    if number is None or numbers[-1] is None:
        return False
    gap = offset - offsets[-1]
    if len(numbers) == 1:
        return abs(number - numbers[0]) in (1, 2) and gap <= GROUP_GAP
    return number - numbers[-1] == numbers[1] - numbers[0] and gap <= 1.5 * (offsets[1] - offsets[0])


def pin_groups(by_edge):
    """Runs of one bus on one layer along each edge."""
    lines = []
    for edge, axis in EDGES:
        pins = by_edge[edge]
        open_groups = {}
        groups = []
        for pin, direction, layer, offset in pins:
            name, number = split(pin)
            key = (name, layer)
            if key in open_groups and joins(open_groups[key], number, offset):
                open_groups[key]["numbers"].append(number)
                open_groups[key]["offsets"].append(offset)
                continue
            open_groups[key] = {"name": name, "direction": direction, "layer": layer, "numbers": [number],
                                "offsets": [offset]}
            groups.append(open_groups[key])
        rows = []
        for group in sorted(groups, key=lambda item: item["offsets"][0]):
            offsets = group["offsets"]
            span = "%.3f" % offsets[0] if len(offsets) == 1 else "%.3f to %.3f" % (offsets[0], offsets[-1])
            rows.append((bits(group["name"], group["numbers"]), group["direction"], group["layer"],
                         str(len(offsets)), span))
        lines.extend(textwrap.wrap("The %s edge holds %d pins. They are listed below by bus, in order of %s."
                                   % (edge, len(pins), axis), LINE))
        lines.append("")
        lines.extend(rst_table(("Pins", "Dir", "Layer", "Count", "Offset %s (um)" % axis), rows))
        lines.append("")
    return lines


def pin_list(by_edge):
    """Every pin, with the west and east edges side by side."""
    lines = []
    for edge in ("south", "north"):
        rows = [(pin, direction, layer, "%.3f" % offset) for pin, direction, layer, offset in by_edge[edge]]
        lines.append("The pins of the %s edge are listed below, west to east." % edge)
        lines.append("")
        lines.extend(rst_table(("Pin", "Dir", "Layer", "Offset x (um)"), rows))
        lines.append("")
    offsets = sorted(set((layer, offset) for edge in ("west", "east")
                         for pin, direction, layer, offset in by_edge[edge]), key=lambda item: (item[1], item[0]))
    west = {(layer, offset): pin for pin, direction, layer, offset in by_edge["west"]}
    east = {(layer, offset): pin for pin, direction, layer, offset in by_edge["east"]}
    rows = [("%.3f" % offset, layer, west.get((layer, offset), "none"), east.get((layer, offset), "none"))
            for layer, offset in offsets]
    lines.extend(textwrap.wrap("The pins of the west and east edges are listed below, south to north. Each west "
                               "pin stands beside the east pin at its offset, which is the pin of the next "
                               "instance to the west that it meets.", LINE))
    lines.append("")
    lines.extend(rst_table(("Offset y (um)", "Layer", "West pin", "East pin"), rows))
    lines.append("")
    return lines


def macro_name(lef):
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                return words[1]
    raise Failure("%s: no MACRO" % lef)


def generate(lef):
    size, shapes = read_lef(lef)
    by_edge = {edge: [] for edge, axis in EDGES}
    depth = {}
    for pin, direction, layer, rect, edge in edge_shapes(shapes, size):
        x0, y0, x1, y1 = rect
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        width = (x1 - x0) if edge in ("south", "north") else (y1 - y0)
        reach = (y1 - y0) if edge in ("south", "north") else (x1 - x0)
        depth.setdefault((layer, round(width, 4), round(reach, 4)), []).append(pin)
        by_edge[edge].append((pin, direction, layer, along))
    for edge in by_edge:
        by_edge[edge].sort(key=lambda item: (item[3], item[2]))
    shapes_rows = [(layer, "%.3f" % width, "%.3f" % reach, str(len(pins)))
                   for (layer, width, reach), pins in sorted(depth.items())]
    groups = textwrap.wrap("Every pin is a rectangle on the edge. Its sizes are listed below, width along the edge "
                           "and depth into the macro.", LINE) + [""]
    groups += rst_table(("Layer", "Width (um)", "Depth (um)", "Pins"), shapes_rows)
    groups += [""] + pin_groups(by_edge)
    return {"pin groups": groups, "pin list": pin_list(by_edge)}


def replace_blocks(text, blocks, macro):
    lines = text.split("\n")
    for block in BLOCKS:
        begin = ".. begin generated %s" % block
        end = ".. end generated %s" % block
        if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
            raise Failure("the document must hold one '%s' line and, after it, one '%s' line" % (begin, end))
        body = ["", ".. Generated by scripts/pin_tables.py from the abstract of %s; do not edit." % macro, ""]
        body += blocks[block]
        lines[lines.index(begin) + 1:lines.index(end)] = body
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the datasheet from the LEF.")
    parser.add_argument("lef", help="abstract of the macro")
    parser.add_argument("document", help="datasheet with the generated blocks")
    parser.add_argument("--check", action="store_true", help="fail if the document's tables differ from the LEF")
    args = parser.parse_args()

    with open(args.document) as handle:
        text = handle.read()
    updated = replace_blocks(text, generate(args.lef), macro_name(args.lef))
    if args.check:
        if updated != text:
            print("FAIL pin_tables: the pin tables of %s differ from %s; run without --check" % (args.document, args.lef))
            return 1
        print("pin_tables: %s matches %s" % (args.document, args.lef))
        return 0
    if updated != text:
        with open(args.document, "w") as handle:
            handle.write(updated)
    print("pin_tables: wrote the pin tables of %s from %s" % (args.document, args.lef))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError) as error:
        print("FAIL pin_tables: %s" % error)
        sys.exit(1)
