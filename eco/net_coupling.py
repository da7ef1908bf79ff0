#!/usr/bin/env python3
# ============================================================================
# net_coupling.py : net capacitance and neighbours in two SPEF files
# ============================================================================

import argparse
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total, ground and coupling capacitance by neighbour, in fF, of the wanted nets."""
    names = {}
    scale = 1.0
    totals = {}
    coupling = defaultdict(lambda: defaultdict(float))
    ground = defaultdict(float)
    net = None
    key = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(words) == 2 and head[1:].isdigit():
                names[head] = unescape(words[1])
            elif head == "*D_NET":
                section = None
                key = words[1]
                name = names.get(key, unescape(key))
                net = name if name in wanted else None
                if net:
                    totals[net] = float(words[2]) * scale
            elif head == "*CAP":
                section = "cap" if net else None
            elif head in ("*RES", "*CONN", "*END"):
                section = None
            elif section == "cap" and head.isdigit():
                if len(words) == 4:
                    nodes = [node.rsplit(":", 1)[0] for node in words[1:3]]
                    other = nodes[1] if nodes[0] == key else nodes[0]
                    coupling[net][names.get(other, unescape(other))] += float(words[3]) * scale
                elif len(words) == 3:
                    ground[net] += float(words[2]) * scale
    return totals, coupling, ground


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="SPEF of release 1.0")
    parser.add_argument("--eco", required=True, help="SPEF of the ECO")
    parser.add_argument("--least", type=float, default=0.05, help="smallest coupling change listed, fF")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    wanted = set(args.nets)
    base = read_spef(args.base, wanted)
    eco = read_spef(args.eco, wanted)
    status = 0
    for net in args.nets:
        if net not in base[0] or net not in eco[0]:
            print("%-40s missing in %s" % (net, "release 1.0" if net not in base[0] else "the ECO"))
            status = 1
            continue
        print("%-40s total %7.3f -> %7.3f fF  ground %7.3f -> %7.3f" % (
            net, base[0][net], eco[0][net], base[2][net], eco[2][net]))
        neighbours = set(base[1][net]) | set(eco[1][net])
        rows = []
        for other in neighbours:
            before = base[1][net].get(other, 0.0)
            after = eco[1][net].get(other, 0.0)
            if abs(after - before) >= args.least:
                rows.append((after - before, other, before, after))
        for change, other, before, after in sorted(rows, reverse=True):
            print("    %-36s %7.3f -> %7.3f  (%+.3f)" % (other, before, after, change))
    return status


if __name__ == "__main__":
    sys.exit(main())
