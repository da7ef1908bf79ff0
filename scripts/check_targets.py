#!/usr/bin/env python3
# =============================================================================
# check_targets.py : utilization, outline and SLVT share of a DEF
# =============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# Targets of the specification. The band is the floorplan check's: taps,
# repair and the clock tree add up to ten points to the floorplan's 66%.
UTILIZATION = 0.66
UTILIZATION_BAND = (UTILIZATION - 0.02, UTILIZATION + 0.10)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.10
SLVT_SHARE = 0.28

KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeram7_128x64.lef", "fakeram7_256x32.lef", "fakeregfile_64x64.lef"]

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def read_lef(path, masters, sites):
    name = None
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name = words
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if kind == "MACRO" and masters[name]["size"] is None:
                    raise Failure("%s:%d: macro %s has no SIZE" % (path, number, name))
                name = None
            elif name is not None and words[0] == "CLASS" and kind == "MACRO":
                masters[name]["class"] = " ".join(words[1:])
            elif name is not None and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Failure("%s:%d: SIZE not understood" % (path, number))
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise Failure("%s sets no %s" % (path, ", ".join(missing)))
    return values


ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*(?:\+.*)?$")


def read_def(path):
    """Units, die box, rows and (name, master) of every component, up to END COMPONENTS."""
    units = None
    die = None
    rows = []
    components = []
    declared = None
    pending = []
    with open(path) as handle:
        for line in handle:
            if not "".join(pending).strip() and line.split()[:1] == ["END"]:
                if line.split()[:2] == ["END", "COMPONENTS"]:
                    if len(components) != declared:
                        raise Failure("%s: %d components read, %d declared" % (path, len(components), declared))
                    return units, die, rows, components
                continue
            parts = line.split(";")
            pending.append(parts[0])
            for part in parts[1:]:
                statement = " ".join(pending).strip()
                pending = [part]
                words = statement.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if len(points) < 2:
                        raise Failure("%s: DIEAREA not understood" % path)
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = ROW.match(statement)
                    if match is None:
                        raise Failure("%s: row not understood: %s" % (path, statement))
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    rows.append((site, int(x), int(y), int(count_x or 1), int(count_y or 1),
                                 int(step_x or 0), int(step_y or 0)))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                elif words[0] == "-" and declared is not None:
                    if len(words) < 3:
                        raise Failure("%s: component not understood: %s" % (path, statement))
                    components.append((words[1], words[2]))
    raise Failure("%s ends before END COMPONENTS" % path)


def main():
    parser = argparse.ArgumentParser(description="Check a zlbp DEF against its utilization, outline and SLVT targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; the ASAP7 kit's by default")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            if "FLOW_HOME" not in os.environ:
                raise Failure("FLOW_HOME is not set and no --lef given")
            lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name) for name in KIT_LEFS]
        masters = {}
        sites = {}
        for lef in lefs:
            read_lef(lef, masters, sites)
        halo = read_settings(args.settings, ["macro_halo"])["macro_halo"]
        units, die, rows, components = read_def(args.def_file)
        if units is None or die is None or not rows:
            raise Failure("%s has no UNITS, DIEAREA or ROW" % args.def_file)
    except (OSError, ValueError, Failure) as error:
        print("FAIL %s" % error)
        return 1

    failures = []

    # Core: the box of the rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print("FAIL row site %s is in no LEF" % site)
            return 1
        site_width, site_height = (round(value * units) for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Cells by kind
    cell_area = 0.0
    macro_area = 0.0
    counts = {"macro": 0, "tap": 0, "fill": 0, "logic": 0}
    fill_area = 0.0
    vt = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        kind = masters[master]["class"] or ""
        if kind.startswith("BLOCK"):
            counts["macro"] += 1
            macro_area += (width + 2 * halo) * (height + 2 * halo)
        # Fillers and decaps take what placement left free, so they count in
        # neither the utilization nor the SLVT share. Taps count in the first.
        elif kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            counts["fill"] += 1
            fill_area += width * height
        elif kind == "CORE WELLTAP" or master.startswith("TAPCELL"):
            counts["tap"] += 1
            cell_area += width * height
        else:
            counts["logic"] += 1
            cell_area += width * height
            match = VT_SUFFIX.search(master)
            if match is None:
                unknown.add(master)
            else:
                vt[match.group(1)] += 1
    for master in sorted(unknown):
        failures.append("cell %s is in no LEF or has no R, L or SL suffix" % master)

    # Utilization of the core less the macros and their halos
    free_area = core_area - macro_area
    utilization = cell_area / free_area
    low, high = UTILIZATION_BAND
    verdict = "pass" if low <= utilization <= high else "FAIL"
    print("utilization  %5.1f%%  band %.0f to %.0f%%  %s" % (100 * utilization, 100 * low, 100 * high, verdict))
    if verdict != "pass":
        failures.append("utilization %.1f%% outside %.0f to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    # Outline, height over width
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = die_height / die_width
    verdict = "pass" if abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT else "FAIL"
    print("outline      %.2f x %.2f um  %.2f:1  target %.0f:1 within %.0f%%  %s"
          % (die_width, die_height, aspect, ASPECT, 100 * ASPECT_TOLERANCE, verdict))
    if verdict != "pass":
        failures.append("outline %.2f:1 not within %.0f%% of %.0f:1" % (aspect, 100 * ASPECT_TOLERANCE, ASPECT))

    # SLVT share of the logic cells
    logic = counts["logic"]
    share = vt["SL"] / logic if logic else 1.0
    verdict = "pass" if logic and share <= SLVT_SHARE else "FAIL"
    print("slvt share   %5.1f%%  limit %.0f%%  %s" % (100 * share, 100 * SLVT_SHARE, verdict))
    if verdict != "pass":
        failures.append("SLVT share %.1f%% of %d logic cells over %.0f%%" % (100 * share, logic, 100 * SLVT_SHARE))

    print("core %.2f um2, macros and halos %.2f um2, cells %.2f um2, halo %.3f um"
          % (core_area, macro_area, cell_area, halo))
    print("cells: %d logic (RVT %d, LVT %d, SLVT %d), %d taps, %d fillers and decaps (%.2f um2, not counted), %d macros"
          % (logic, vt["R"], vt["L"], vt["SL"], counts["tap"], counts["fill"], fill_area, counts["macro"]))
    for failure in failures:
        print("FAIL %s" % failure)
    print("check_targets: %s, %s" % (args.def_file, "%d failures" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
