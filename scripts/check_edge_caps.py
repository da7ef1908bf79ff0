#!/usr/bin/env python3
# =============================================================================
# check_edge_caps.py : edge input capacitance against the edge output load
# =============================================================================

import argparse
import re
import sys

# Edge input and the output of the abutted neighbour that drives it
COUNTERPARTS = {"nbrw_in": "nbre_out", "nbre_in": "nbrw_out", "ring_in": "ring_out"}

CAP_UNITS_FF = {"ff": 1.0, "pf": 1000.0}

PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
PIN_CAP = re.compile(r"^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-+0-9.eE]+)\s*;")
PIN_CAP_RANGE = re.compile(r"^\s*(?:rise|fall)_capacitance_range\s*\(\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\)")
LOAD_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)")
EDGE_LOAD = re.compile(r"^\s*set\s+edge_load\s+(\S+)\s*$")
EDGE_SET_LOAD = re.compile(r"^\s*set_load\s+\$edge_load\s+\[get_ports\s+\{([^}]*)\}\]")
SOURCE = re.compile(r"^\s*source\s+(\S+)")


class Problem(Exception):
    pass


def sdc_lines(path, seen=None):
    """Lines of an SDC file and of the files it sources, in order"""
    seen = set() if seen is None else seen
    if path in seen:
        raise Problem("%s is sourced twice" % path)
    seen.add(path)
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = SOURCE.match(line)
            if match:
                yield from sdc_lines(match.group(1), seen)
            else:
                yield path, line


def edge_load(path):
    """Value of edge_load in a mode's SDC, and the port patterns that set_load gives it"""
    value = None
    patterns = []
    for name, line in sdc_lines(path):
        match = EDGE_LOAD.match(line)
        if match:
            try:
                value = float(match.group(1))
            except ValueError:
                raise Problem("%s: edge_load '%s' is no number" % (name, match.group(1)))
        match = EDGE_SET_LOAD.match(line)
        if match:
            patterns += match.group(1).split()
    if value is None:
        raise Problem("%s sets no edge_load" % path)
    return value, patterns


def port_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def liberty_pins(path):
    """Worst stated capacitance of each pin in fF"""
    scale = None
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = LOAD_UNIT.match(line)
            if match:
                unit = match.group(2).lower()
                if unit not in CAP_UNITS_FF:
                    raise Problem("%s: capacitive_load_unit %s not understood" % (path, match.group(2)))
                scale = float(match.group(1)) * CAP_UNITS_FF[unit]
            match = PIN_START.match(line)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
                pins[pin] = []
            elif pin is not None and depth == pin_depth + 1:
                match = PIN_CAP.match(line)
                if match:
                    pins[pin].append(float(match.group(2)))
                match = PIN_CAP_RANGE.match(line)
                if match:
                    pins[pin].append(float(match.group(2)))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    if scale is None:
        raise Problem("%s has no capacitive_load_unit" % path)
    if depth != 0:
        raise Problem("%s ends inside a group" % path)
    return {name: max(values) * scale if values else None for name, values in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Check edge input capacitance against the edge output load.")
    parser.add_argument("--sdc", action="append", required=True, help="a mode's SDC file; repeat for each mode")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    failures = 0
    try:
        # The SDC's capacitances are in fF, the unit of the ASAP7 libraries
        loads = {}
        for sdc in args.sdc:
            value, patterns = edge_load(sdc)
            for output in COUNTERPARTS.values():
                if not any(port_pattern(pattern).match(output + "[0]") for pattern in patterns):
                    raise Problem("%s gives %s[*] no set_load $edge_load" % (sdc, output))
            loads[sdc] = value
            print("%s: edge_load %.3f fF on %s" % (sdc, value, " ".join(patterns)))
        binding = min(loads, key=loads.get)
        limit = loads[binding]

        for liberty in args.liberty:
            caps = liberty_pins(liberty)
            checked = 0
            over = []
            worst = None
            for name, cap in sorted(caps.items()):
                bus = name.split("[", 1)[0]
                if bus not in COUNTERPARTS:
                    continue
                counterpart = COUNTERPARTS[bus] + name[len(bus):]
                if counterpart not in caps:
                    raise Problem("%s: %s has no counterpart %s" % (liberty, name, counterpart))
                if cap is None:
                    raise Problem("%s: %s states no capacitance" % (liberty, name))
                checked += 1
                if worst is None or cap > worst[1]:
                    worst = (name, cap)
                if cap > limit:
                    over.append(name)
                    print("FAIL %s: %s %.4f fF over %.3f fF, the load of %s in %s"
                          % (liberty, name, cap, limit, counterpart, binding))
            inputs = {output: bus for bus, output in COUNTERPARTS.items()}
            for name in caps:
                bus = name.split("[", 1)[0]
                if bus in inputs and inputs[bus] + name[len(bus):] not in caps:
                    raise Problem("%s: %s has no edge input %s" % (liberty, name, inputs[bus] + name[len(bus):]))
            if checked == 0:
                raise Problem("%s has no edge input pins" % liberty)
            failures += len(over)
            print("check_edge_caps: %s, %d edge inputs, worst %s %.4f fF, %d over %.3f fF"
                  % (liberty, checked, worst[0], worst[1], len(over), limit))
    except (OSError, Problem) as error:
        print("FAIL %s" % error)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
