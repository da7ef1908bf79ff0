#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cells by unit in synthesis and after layout
# =============================================================================

import argparse
import collections
import os
import re
import sys

KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeram7_128x64.lef", "fakeram7_256x32.lef", "fakeregfile_64x64.lef"]

# Rows of the plan's cell budget, each a set of units of one lane
LANE_GROUPS = [
    ("Ingest, sample delay, calibration", ["u_ingest", "u_cal"]),
    ("NCO, sine table, rotator, gain", ["u_nco", "u_rotator"]),
    ("Window", ["u_window"]),
    ("FFT", ["u_fft"]),
    ("Magnitude, spectrum buffer, peak detector", ["u_mag", "u_specbuf", "u_peak"]),
    ("Ghost unit, parameter queue, stitcher", ["u_ghost", "u_queue", "u_stitch"]),
    ("Lane glue (lane level, control, gate)", ["", "u_control", "u_gate"]),
]

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def settings_list(name):
    """A list variable of the flow's settings, such as the inputs buffered at their pins."""
    with open(SETTINGS) as handle:
        match = re.search(r"^set\s+%s\s+\{([^}]*)\}" % name, handle.read(), re.M)
    if not match or not match.group(1).split():
        sys.exit("FAIL cell_count: %s sets no %s" % (SETTINGS, name))
    return match.group(1).split()


# Cells that layout adds, by the name the layout tool or the flow gives
# them. A name that matches none of these is reported under its own prefix.
ADDED_KINDS = [
    (r"hold\d", "hold buffers and delay cells"),
    (r"(rebuffer|load_slew)\d", "repair buffers and inverters"),
    (r"remap\d", "logic rebuilt by repair"),
    (r"(clkbuf|clkload)_", "clock tree"),
    (r"scan_en_buffer_", "scan enable tree"),
    (r"(cfg_)?rst_n_buffer\d", "reset pin buffers"),
    (r"(%s)_buffer_\d" % "|".join(settings_list("buffered_inputs")), "input pin buffers"),
    (r"port_clock_\d", "port clock buffers"),
]

# Added cells that serve the whole macro rather than one unit
SHARED_KINDS = {"clock tree", "port clock buffers", "scan enable tree", "reset pin buffers", "input pin buffers"}

REGISTER = re.compile(r"^(S?DFF|SDF|DFF|DHL|DLL)")
INVERTER = re.compile(r"^INV")
HOLD_MASTER = re.compile(r"^HB\d")
PASS_THROUGH = re.compile(r"^(HB\d|BUF|INV)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[().,{}=\[\]:]")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

def read_lef(path, masters):
    """Class and pin directions of every macro of a LEF."""
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.alias = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def clean(token):
    token = re.sub(r"\s+", "", token)
    return token[1:] if token.startswith("\\") else token


def port_bits(words, direction, netlist):
    names = [word for word in words if word not in (",",)]
    msb = lsb = None
    if len(names) >= 5 and names[0] == "[":
        msb, lsb = int(names[1]), int(names[3])
        names = names[5:]
    for name in names:
        name = clean(name)
        if msb is None:
            netlist.ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                netlist.ports["%s[%d]" % (name, bit)] = direction


def read_netlist(path):
    """Cells with their pin connections, ports and assign aliases of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "endmodule" not in text:
        raise Failure("%s: no endmodule, the netlist is cut" % path)
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        words = TOKEN.findall(statement)
        if not words:
            continue
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head == "endmodule":
            continue
        if head in ("input", "output", "inout"):
            port_bits(words[1:], head, netlist)
            continue
        if head in ("wire", "supply0", "supply1"):
            continue
        if head == "assign":
            if len(words) != 4 or words[2] != "=":
                raise Failure("%s: assign not understood: %s" % (path, statement.strip()[:120]))
            left, right = clean(words[1]), clean(words[3])
            if not re.match(r"\d*'", right):
                netlist.alias[left] = right
            continue
        if len(words) < 3 or words[2] != "(":
            raise Failure("%s: statement not understood: %s" % (path, statement.strip()[:120]))
        master, name = head, clean(words[1])
        pins = []
        index = 3
        while index < len(words) - 1:
            if words[index] == "." and words[index + 2] == "(":
                pin = words[index + 1]
                depth = 0
                index += 3
                nets = []
                while True:
                    word = words[index]
                    if word == ")" and depth == 0:
                        break
                    if word == "{":
                        depth += 1
                    elif word == "}":
                        depth -= 1
                    elif word != "," and not re.match(r"\d*'", word):
                        nets.append(clean(word))
                    index += 1
                pins.append((pin, nets))
            index += 1
        if name in netlist.cells:
            raise Failure("%s: cell %s appears twice" % (path, name))
        netlist.cells[name] = (master, pins)
    if modules != 1:
        raise Failure("%s: %d modules, a flat netlist has one" % (path, modules))
    return netlist


def connect(netlist, masters, path):
    """Driver and loads of every net root."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master not in masters:
            raise Failure("%s: cell %s of %s, which no LEF holds" % (path, name, master))
        directions = masters[master]["pins"]
        for pin, nets in pins:
            if pin not in directions:
                raise Failure("%s: %s has no pin %s in its LEF" % (path, master, pin))
            for net in nets:
                net = netlist.root(net)
                if directions[pin] == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        net = netlist.root(port)
        if direction == "input":
            drivers[net] = (None, port)
        else:
            loads[net].append((None, port))
    return drivers, loads


def outputs(netlist, masters, name):
    master, pins = netlist.cells[name]
    directions = masters[master]["pins"]
    return [netlist.root(net) for pin, nets in pins if directions[pin] == "OUTPUT" for net in nets]


def inputs(netlist, masters, name):
    master, pins = netlist.cells[name]
    directions = masters[master]["pins"]
    return [(pin, netlist.root(net)) for pin, nets in pins if directions[pin] != "OUTPUT" for net in nets]


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_lane["):
        return ".".join(parts[:3]) if len(parts) >= 4 else ".".join(parts[:2])
    return parts[0]


def sub_unit(name, unit, depth):
    rest = name[len(unit) + 1:].split(".")
    return ".".join(rest[:min(depth, len(rest) - 1)]) or "(unit level)"


def kind_of(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    for pattern, kind in ADDED_KINDS:
        if re.match(pattern, name):
            return kind
    match = re.match(r"([A-Za-z_]*[A-Za-z])", name)
    return "named %s*" % (match.group(1) if match else name)


def is_logic(masters, master):
    kind = masters[master]["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


def read_def_cells(path, masters):
    """Names of the logic cells of a DEF, without fill, decaps, taps and macros."""
    cells = {}
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    name = words[1].replace("\\", "")
                    if words[2] not in masters:
                        raise Failure("%s: component %s of %s, which no LEF holds" % (path, name, words[2]))
                    if is_logic(masters, words[2]):
                        cells[name] = words[2]
    if not ended:
        raise Failure("%s: ends before END COMPONENTS" % path)
    return cells


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def trace_loads(netlist, masters, loads, start, through):
    """Pins reached from the outputs of cell start, through the cells in through."""
    reached = []
    seen = {start}
    queue = collections.deque(outputs(netlist, masters, start))
    while queue:
        net = queue.popleft()
        for cell, pin in loads.get(net, []):
            if cell is not None and cell in through:
                if cell not in seen:
                    seen.add(cell)
                    queue.extend(outputs(netlist, masters, cell))
            else:
                reached.append((cell, pin))
    return reached


def trace_driver(netlist, masters, drivers, start, through):
    """First driver behind cell start that is not in through."""
    cell = start
    for _ in range(1000):
        nets = [net for pin, net in inputs(netlist, masters, cell)]
        if len(nets) != 1:
            return (cell, None)
        driver = drivers.get(nets[0])
        if driver is None:
            return (None, None)
        if driver[0] is None or driver[0] not in through:
            return driver
        cell = driver[0]
    raise Failure("buffer chain behind %s does not end" % start)


def load_class(netlist, load):
    cell, pin = load
    if cell is None:
        return "scan_out port" if pin.startswith("scan_out") else "output port %s" % re.sub(r"\[\d+\]$", "", pin)
    master = netlist.cells[cell][0]
    if pin == "SI":
        return "SI pin"
    if REGISTER.match(master):
        return "register %s pin" % pin
    if master.startswith("fake"):
        return "SRAM input"
    if master.startswith("ICG"):
        return "clock gate %s pin" % pin
    return "logic input"


def driver_class(netlist, driver):
    cell, pin = driver
    if cell is None and pin is None:
        return "undriven"
    if cell is None:
        return "input port %s" % re.sub(r"\[\d+\]$", "", pin)
    master = netlist.cells[cell][0]
    if pin is None:
        return "logic"
    if REGISTER.match(master):
        return "register output"
    if master.startswith("fake"):
        return "SRAM output"
    return "logic"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = "{:,}".format(value) if isinstance(value, int) else str(value)
            cells.append(text.ljust(widths[column] + 2) if column == 0 else text.rjust(widths[column] + 2))
        lines.append("".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells by unit in synthesis and after layout.")
    parser.add_argument("--synth", required=True, help="netlist of synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed macro")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed macro")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--detail", action="append", default=[], help="unit to break down one level deeper")
    parser.add_argument("--depth", type=int, default=2, help="levels below a detailed unit")
    args = parser.parse_args()

    masters = {}
    for lef in KIT_LEFS:
        path = os.path.join(args.lef_dir, lef)
        if not os.path.isfile(path):
            raise Failure("no LEF %s" % path)
        read_lef(path, masters)

    synth = read_netlist(args.synth)
    routed = read_netlist(args.routed)
    placed = read_def_cells(args.def_file, masters)

    synth_logic = {name: master for name, (master, pins) in synth.cells.items() if master in masters
                   and is_logic(masters, master)}
    unknown = [name for name, (master, pins) in synth.cells.items() if master not in masters]
    if unknown:
        raise Failure("%s: %d cells of masters that no LEF holds, such as %s" % (args.synth, len(unknown), unknown[0]))
    routed_logic = {name: master for name, (master, pins) in routed.cells.items() if is_logic(masters, master)}

    # The routed netlist must hold exactly the placed cells
    only_def = sorted(set(placed) - set(routed_logic))
    only_netlist = sorted(set(routed_logic) - set(placed))
    if only_def or only_netlist:
        raise Failure("DEF and routed netlist differ: %d cells only in the DEF (%s), %d only in the netlist (%s)"
                      % (len(only_def), ", ".join(only_def[:3]), len(only_netlist), ", ".join(only_netlist[:3])))

    drivers, loads = connect(routed, masters, args.routed)
    synth_drivers, _ = connect(synth, masters, args.synth)

    kept = set(routed_logic) & set(synth_logic)
    removed = set(synth_logic) - kept
    added = set(routed_logic) - kept
    kinds = {name: kind_of(name, routed_logic[name]) for name in added}

    # Units of the added cells, from the kept cells that they serve
    attributed = {}
    for name in sorted(added):
        if kinds[name] in SHARED_KINDS:
            attributed[name] = kinds[name]
            continue
        units = collections.Counter(unit_of(cell) for cell, pin in trace_loads(routed, masters, loads, name, added)
                                    if cell is not None)
        if units:
            attributed[name] = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
            continue
        cell, pin = trace_driver(routed, masters, drivers, name, added)
        attributed[name] = unit_of(cell) if cell is not None else "ports"

    # Inverters right behind a register output, in synthesis
    behind_register = collections.Counter()
    for name, master in synth_logic.items():
        if INVERTER.match(master):
            nets = [net for pin, net in inputs(synth, masters, name)]
            driver = synth_drivers.get(nets[0]) if len(nets) == 1 else None
            if driver and driver[0] is not None and REGISTER.match(synth.cells[driver[0]][0]):
                behind_register[unit_of(name)] += 1

    units = sorted(set(unit_of(name) for name in synth_logic) | set(attributed.values()))
    counts = {unit: collections.Counter() for unit in units}
    for name, master in synth_logic.items():
        counts[unit_of(name)]["synth"] += 1
        if REGISTER.match(master):
            counts[unit_of(name)]["registers"] += 1
    for name in removed:
        counts[unit_of(name)]["removed"] += 1
    for name, unit in attributed.items():
        counts[unit]["added"] += 1
        if kinds[name] == "hold buffers and delay cells" or HOLD_MASTER.match(routed_logic[name]):
            counts[unit]["hold"] += 1
    for unit in units:
        counts[unit]["placed"] = counts[unit]["synth"] - counts[unit]["removed"] + counts[unit]["added"]
        counts[unit]["inverters"] = behind_register[unit]

    missing = [unit for unit in args.detail if unit not in counts]
    if missing:
        raise Failure("no unit %s" % ", ".join(missing))

    print("cell_count: %s, %s, %s" % (args.synth, args.routed, args.def_file))
    print()
    print("synthesized logic cells     %9s" % "{:,}".format(len(synth_logic)))
    print("placed logic cells          %9s" % "{:,}".format(len(placed)))
    print("  kept from synthesis       %9s" % "{:,}".format(len(kept)))
    print("  removed in layout         %9s" % "{:,}".format(len(removed)))
    print("  added in layout           %9s" % "{:,}".format(len(added)))
    print("  net growth                %9s" % "{:+,}".format(len(placed) - len(synth_logic)))
    print()

    # Units
    header = ("unit", "synth", "registers", "inv after reg", "removed", "added", "of them hold", "placed")
    rows = [(unit, counts[unit]["synth"], counts[unit]["registers"], counts[unit]["inverters"],
             counts[unit]["removed"], counts[unit]["added"], counts[unit]["hold"], counts[unit]["placed"])
            for unit in units]
    total = collections.Counter()
    for unit in units:
        total.update(counts[unit])
    rows.append(("total", total["synth"], total["registers"], total["inverters"], total["removed"], total["added"],
                 total["hold"], total["placed"]))
    print("Cells by unit; added cells go to the unit whose cells they drive")
    print(table(rows, header))
    print()

    # Plan rows, one table a lane, then the shared logic
    figures = ("synth", "registers", "inverters", "removed", "added", "hold", "placed")
    header = ("plan row", "synth", "registers", "inv after reg", "removed", "added", "of them hold", "placed")
    lanes = sorted(set(unit.split(".")[0] for unit in units if unit.startswith("g_lane[")))
    grouped = set()
    for lane in lanes:
        rows = []
        lane_total = collections.Counter()
        for title, members in LANE_GROUPS:
            names = ["%s.u_lane%s" % (lane, "." + member if member else "") for member in members]
            grouped.update(names)
            row = collections.Counter()
            for name in names:
                row.update(counts.get(name, {}))
            lane_total.update(row)
            rows.append((title,) + tuple(row[figure] for figure in figures))
        rows.append(("Lane total",) + tuple(lane_total[figure] for figure in figures))
        print("Cells of %s by row of the plan's budget" % lane)
        print(table(rows, header))
        print()
    lane_units = set(unit for unit in units if unit.startswith("g_lane["))
    if lane_units - grouped:
        raise Failure("lane units in no plan row: %s" % ", ".join(sorted(lane_units - grouped)))
    shared = [unit for unit in units if not unit.startswith("g_lane[") and unit not in SHARED_KINDS]
    shared_total = collections.Counter()
    for unit in shared:
        shared_total.update(counts[unit])
    rows = [("Shared logic",) + tuple(shared_total[figure] for figure in figures)]
    for kind in sorted(SHARED_KINDS):
        if kind in counts:
            rows.append(("Macro-wide: " + kind,) + tuple(counts[kind][figure] for figure in figures))
    print("Shared logic (%s) and the macro-wide trees" % ", ".join(shared))
    print(table(rows, header))
    print()

    # What layout added
    by_kind = collections.defaultdict(collections.Counter)
    for name in added:
        by_kind[kinds[name]][re.sub(r"_ASAP7_75t_\w+$", "", routed_logic[name])] += 1
    removed_masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", synth_logic[name]) for name in removed)
    rows = []
    for kind, masters_used in sorted(by_kind.items(), key=lambda item: -sum(item[1].values())):
        common = ", ".join("%s %d" % item for item in masters_used.most_common(4))
        rows.append((kind, sum(masters_used.values()), common))
    rows.append(("removed synthesized cells", -len(removed),
                 ", ".join("%s %d" % item for item in removed_masters.most_common(4))))
    print("Cells added in layout by kind, and the synthesized cells removed")
    print(table(rows, ("kind", "cells", "commonest cells")))
    print()

    # Hold cells and the paths they sit on
    holds = sorted(name for name in added
                   if kinds[name] == "hold buffers and delay cells" or HOLD_MASTER.match(routed_logic[name]))
    through = set(name for name in added if PASS_THROUGH.match(routed_logic[name]))
    paths = collections.Counter()
    load_kinds = collections.Counter()
    source_kinds = collections.Counter()
    named = sum(1 for name in holds if kinds[name] == "hold buffers and delay cells")
    for name in holds:
        reached = trace_loads(routed, masters, loads, name, through)
        classes = set(load_class(routed, load) for load in reached)
        scan = classes & {"SI pin", "scan_out port"}
        if not classes:
            raise Failure("hold cell %s reaches no load" % name)
        paths["scan" if scan == classes else "functional" if not scan else "scan and functional"] += 1
        for item in classes:
            load_kinds[item] += 1
        source_kinds[driver_class(routed, trace_driver(routed, masters, drivers, name, through))] += 1
    print("Hold cells: %s (%s named hold*, %s of HB cells)"
          % ("{:,}".format(len(holds)), "{:,}".format(named),
             "{:,}".format(sum(1 for name in holds if HOLD_MASTER.match(routed_logic[name])))))
    print(table(sorted(paths.items(), key=lambda item: -item[1]), ("path", "cells")))
    print()
    print("Hold cells by the pins at the end of their buffer chain (a cell may reach several)")
    print(table(sorted(load_kinds.items(), key=lambda item: -item[1]), ("load", "cells")))
    print()
    print("Hold cells by the start of their buffer chain")
    print(table(sorted(source_kinds.items(), key=lambda item: -item[1]), ("driver", "cells")))

    # Units broken down one level deeper
    for unit in args.detail:
        parts = collections.defaultdict(collections.Counter)
        for name, master in synth_logic.items():
            if unit_of(name) == unit:
                part = sub_unit(name, unit, args.depth)
                parts[part]["synth"] += 1
                if REGISTER.match(master):
                    parts[part]["registers"] += 1
        rows = [(part, values["synth"], values["registers"]) for part, values in sorted(parts.items())]
        print()
        print("Synthesized cells of %s, %d levels down" % (unit, args.depth))
        print(table(rows, ("part", "synth", "registers")))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print("FAIL cell_count: %s" % error)
        sys.exit(1)
