#!/usr/bin/env python3
# ============================================================================
# wire_changes.py : nets whose wires differ between two DEF files
# ============================================================================

import argparse
import re
import sys


def nets(path):
    """Connections and wire text of every net in the NETS section."""
    table = {}
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                body = " ".join(text)
                routed = body.find("+ ROUTED")
                head = body if routed < 0 else body[:routed]
                wire = "" if routed < 0 else re.sub(r"\+ (USE|WEIGHT|SOURCE) \S+", "", body[routed:])
                pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                table[name] = (pins, wire.strip(" ;"))
                name = None
    if not table:
        sys.exit(f"wire_changes: no nets in {path}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of release 1.0")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--nets", help="file of net names to report on alone")
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    chosen = None
    if args.nets:
        with open(args.nets) as handle:
            chosen = {line.split()[0] for line in handle if line.strip()}
    same_pins = 0
    for name in sorted(start):
        if name not in final or (chosen is not None and name not in chosen):
            continue
        pins, wire = start[name]
        final_pins, final_wire = final[name]
        if pins != final_pins:
            continue
        same_pins += 1
        if wire != final_wire:
            print(f"moved {name}")
    print(f"wire_changes: {same_pins} nets with the same pins in both")


if __name__ == "__main__":
    sys.exit(main())
