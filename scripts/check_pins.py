#!/usr/bin/env python3
# =============================================================================
# check_pins.py : macro pin edges, layers and abutment partners
# =============================================================================

import argparse
import sys

# Signal ports of zlbp with LANES = 2: name, width, edge
PORTS = [
    ("adc_i", 24, "south"), ("adc_q", 24, "south"), ("adc_start", 2, "south"), ("adc_steer", 20, "south"),
    ("pt_valid", 2, "north"), ("pt_data", 128, "north"),
    ("nbrw_in", 48, "west"), ("nbrw_out", 48, "west"), ("ring_in", 9, "west"),
    ("nbre_in", 48, "east"), ("nbre_out", 48, "east"), ("ring_out", 9, "east"),
    ("clk", 1, "south"), ("cfg_clk", 1, "south"), ("rst_n", 1, "south"), ("cfg_rst_n", 1, "south"),
    ("scan_en", 1, "south"), ("test_mode", 1, "south"), ("scan_in", 36, "south"), ("scan_out", 36, "south"),
]

# West pin and its east partner straight across
PARTNERS = [("nbrw_in", "nbre_out"), ("nbrw_out", "nbre_in"), ("ring_in", "ring_out")]

EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}, "north": {"M5"}}

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rects = []
        self.problems = []

    def layers(self):
        return sorted({layer for layer, _ in self.rects})

    def on_edge(self, edge, width, height, dbu):
        """Shapes of the pin, in database units, that touch its edge of the outline"""
        sides = {"west": lambda box: box[0] == 0, "east": lambda box: box[2] == width,
                 "south": lambda box: box[1] == 0, "north": lambda box: box[3] == height}
        boxes = [tuple(dbu(value) for value in rect) for _, rect in self.rects]
        return [box for box in boxes if sides[edge](box)]


def statements(text):
    """Yield (line, words) of each statement. Statements are split at ';' and at line ends."""
    for number, line in enumerate(text.splitlines(), start=1):
        for part in line.split("#", 1)[0].split(";"):
            words = part.split()
            if words:
                yield number, words


def parse(path, macro_name):
    with open(path) as handle:
        text = handle.read()
    units = None
    macro = None
    size = None
    pins = {}
    problems = []
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for line, words in statements(text):
        where = "%s:%d" % (path, line)
        key = words[0]
        if key == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "MACRO":
            macro = words[1]
        elif macro != macro_name:
            continue
        elif key == "END" and len(words) == 2 and words[1] == macro_name:
            macro = None
        elif in_obs:
            if key == "END":
                in_obs = False
        elif key == "OBS":
            in_obs = True
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                problems.append("%s: SIZE not understood: %s" % (where, " ".join(words)))
            else:
                size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = Pin(words[1])
            if pin.name in pins:
                problems.append("%s: pin %s defined twice" % (where, pin.name))
            pins[pin.name] = pin
        elif pin is None:
            continue
        elif key == "END" and len(words) == 2 and words[1] == pin.name:
            if not pin.rects and not pin.problems:
                pin.problems.append("has no shape")
            pin = None
        elif key == "PORT":
            in_port = True
            layer = None
        elif in_port and key == "END" and len(words) == 1:
            in_port = False
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "CLASS":
            continue
        elif in_port and key == "RECT" and layer is not None:
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers)
            except ValueError:
                pin.problems.append("RECT not understood at %s" % where)
                continue
            pin.rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif not in_port and key == "USE":
            pin.use = words[1]
        elif not in_port and (key in PIN_STATEMENTS or key.startswith("ANTENNA")):
            continue
        else:
            pin.problems.append("statement '%s' not understood at %s" % (" ".join(words), where))
    if units is None:
        problems.append("%s: no DATABASE MICRONS" % path)
    if size is None:
        problems.append("%s: macro %s not found or without SIZE" % (path, macro_name))
    return units, size, pins, problems


def main():
    parser = argparse.ArgumentParser(description="Check the pins of the zlbp LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="zlbp")
    args = parser.parse_args()

    try:
        units, size, pins, problems = parse(args.lef, args.macro)
    except (OSError, UnicodeDecodeError) as error:
        print("FAIL %s" % error)
        return 1
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("check_pins: %d problems, LEF not checked" % len(problems))
        return 1

    def dbu(value):
        return round(value * units)

    width, height = dbu(size[0]), dbu(size[1])
    mismatches = []

    # Every port bit present, and no pin beyond them
    wanted = {}
    for port, bits, edge in PORTS:
        names = [port] if bits == 1 else ["%s[%d]" % (port, bit) for bit in range(bits)]
        for name in names:
            wanted[name] = edge
    for name, pin in sorted(pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        if name not in wanted:
            mismatches.append("%s is no port of the interface" % name)
        for problem in pin.problems:
            mismatches.append("%s %s" % (name, problem))
    for name in wanted:
        if name not in pins:
            mismatches.append("%s is missing" % name)

    # Edge and layer of each pin
    placed = {}
    for name, edge in wanted.items():
        pin = pins.get(name)
        if pin is None or pin.problems:
            continue
        layers = pin.layers()
        edge_boxes = pin.on_edge(edge, width, height, dbu)
        if len(edge_boxes) == 1:
            placed[name] = (layers, edge_boxes[0])
        if len(layers) != 1:
            mismatches.append("%s has shapes on %s, not on one layer" % (name, "/".join(layers)))
        elif layers[0] not in EDGE_LAYERS[edge]:
            mismatches.append("%s is on %s, not on %s" % (name, layers[0], "/".join(sorted(EDGE_LAYERS[edge]))))
        if len(edge_boxes) != 1:
            mismatches.append("%s has %d shapes on the %s edge, not one" % (name, len(edge_boxes), edge))

    # Straight across: same layer, same y span, same depth from its own edge
    for west_port, east_port in PARTNERS:
        bits = next(count for port, count, _ in PORTS if port == west_port)
        for bit in range(bits):
            west = "%s[%d]" % (west_port, bit)
            east = "%s[%d]" % (east_port, bit)
            if west not in placed or east not in placed:
                continue
            (west_layers, (wx0, wy0, wx1, wy1)), (east_layers, (ex0, ey0, ex1, ey1)) = placed[west], placed[east]
            if west_layers != east_layers:
                mismatches.append("%s on %s and %s on %s" % (west, "/".join(west_layers), east,
                                                             "/".join(east_layers)))
            if (wy0, wy1) != (ey0, ey1):
                mismatches.append("%s spans y %.3f to %.3f and %s spans %.3f to %.3f"
                                  % (west, wy0 / units, wy1 / units, east, ey0 / units, ey1 / units))
            if wx1 != width - ex0:
                mismatches.append("%s reaches %.3f um in from the west edge and %s %.3f um in from the east"
                                  % (west, wx1 / units, east, (width - ex0) / units))

    for mismatch in mismatches:
        print("FAIL %s" % mismatch)
    side = sum(1 for name in placed if wanted[name] in ("west", "east"))
    print("check_pins: %s, %.3f x %.3f um, %d pins (%d on west and east), mismatches: %d"
          % (args.lef, size[0], size[1], len(placed), side, len(mismatches)))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
