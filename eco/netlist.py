# ============================================================================
# netlist.py : flat gate netlists of zlbp, read, simulated and written
# ============================================================================

import gzip
import random
import re
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

REGISTER = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fake")


def read_library(paths):
    """Output pins of every cell, and the functions of the combinational ones
    as Python expressions"""
    functions = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\((\w+)\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*direction\s*:\s*output", line) and cell and pin:
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    for cell in list(functions):
        if re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)", cell):
            del functions[cell]
            continue
        for pin, expression in functions[cell].items():
            functions[cell][pin] = compile(expression, cell + "." + pin, "eval")
    return functions, dict(outputs)


def tie_value(master):
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return 0
    return None


def base_function(master):
    """Cell name without drive strength and threshold flavour"""
    return re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", master)


# ----------------------------------------------------------------------------
# Reading and writing
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.path = path
        text = open(path).read()
        header_end = text.index(");") + 2
        self.header = text[:header_end]
        body = text[header_end:]
        self.ports = {}
        self.port_order = []
        for match in re.finditer(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            direction, high, low, name = match.groups()
            width = (int(high), int(low)) if high is not None else None
            self.ports[name] = (direction, width)
            self.port_order.append(name)
        self.insts = {}
        for match in re.finditer(r"^\s+(\w+) (\\\S+ |\S+) \((.*?)\);", body, re.M | re.S):
            master = match.group(1)
            if master in ("wire", "input", "output", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [unescape(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin.group(1)] = unescape(value)
            self.insts[unescape(match.group(2))] = [master, pins]
        self.index()

    def port_bits(self):
        bits = {}
        for name, (direction, width) in self.ports.items():
            if width is None:
                bits[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    bits[f"{name}[{bit}]"] = direction
        return bits

    def index(self):
        """Driver and loads of every net; a cell output is a pin with a function or QN/GCLK"""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def write(self, path, generator):
        port_bits = self.port_bits()
        nets = set()
        for master, pins in self.insts.values():
            nets.update(pins.values())
        with open(path, "w") as out:
            out.write(f"/* generated by {generator} */\n")
            out.write(self.header.split("\n", 1)[1] if self.header.startswith("/*") else self.header)
            out.write("\n")
            for name in self.port_order:
                direction, width = self.ports[name]
                range_text = f"[{width[0]}:{width[1]}] " if width else ""
                out.write(f"  {direction} {range_text}{name};\n")
            for net in sorted(nets - set(port_bits)):
                out.write(f"  wire {escape(net)};\n")
            for name in sorted(self.insts):
                master, pins = self.insts[name]
                out.write(f"  {master} {escape(name)} (\n")
                connections = []
                buses = defaultdict(dict)
                for pin, net in pins.items():
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if match:
                        buses[match.group(1)][int(match.group(2))] = net
                    else:
                        connections.append(f"    .{pin}({escape(net)})")
                for bus, bits in buses.items():
                    nets = ", ".join(escape(bits[bit]) for bit in sorted(bits, reverse=True))
                    connections.append(f"    .{bus}({{ {nets} }})")
                out.write(",\n".join(connections))
                out.write("\n  );\n")
            out.write("endmodule\n")


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

def register_names(netlist):
    return [name for name, (master, pins) in netlist.insts.items() if REGISTER.match(master)]


def topological_cells(netlist, functions):
    """Combinational cells in an order where every driver comes first"""
    order = []
    state = {}
    for start in netlist.insts:
        master = netlist.insts[start][0]
        if master not in functions and tie_value(master) is None:
            continue
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            master, pins = netlist.insts[name]
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver is None:
                    continue
                other = driver[0]
                other_master = netlist.insts[other][0]
                if (other_master in functions or tie_value(other_master) is not None) and not state.get(other):
                    stack.append((other, False))
    return order


class Simulation:
    """Values of every net for random states of the registers, input ports and
    macro outputs, which are keyed by name so that two netlists see the same"""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.order = topological_cells(netlist, functions)
        self.forced = {}
        self.ends = None

    def restrict(self, cells, ends):
        self.order = [name for name in self.order if name in cells]
        self.ends = ends

    def source(self, key):
        if key in self.forced:
            return self.forced[key]
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def run(self):
        netlist = self.netlist
        values = {}
        for bit, direction in netlist.port_bits().items():
            if direction == "input":
                values[bit] = self.source("port:" + bit)
        for name, (master, pins) in netlist.insts.items():
            if self.ends is not None and name not in self.ends:
                continue
            if REGISTER.match(master):
                state = self.source("reg:" + name)
                if "QN" in pins:
                    values[pins["QN"]] = ~state & self.mask
            elif MACRO.match(master):
                for pin, net in pins.items():
                    if netlist.is_output(master, pin):
                        values[net] = self.source(f"macro:{name}:{pin}")
        for name in self.order:
            master, pins = netlist.insts[name]
            tie = tie_value(master)
            if tie is not None:
                for pin, net in pins.items():
                    values[net] = self.mask if tie else 0
                continue
            inputs = {pin: values.get(net, 0) for pin, net in pins.items()}
            for pin, code in self.functions[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, inputs) & self.mask
        self.values = values
        return values

    def enable(self, net):
        """Product of the clock gates' enables on the way from a clock pin to the root"""
        netlist = self.netlist
        enable = self.mask
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                break
            master, pins = netlist.insts[driver[0]]
            if CLOCK_GATE.match(master):
                gate = self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
                enable &= gate
                net = pins.get("CLK")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A")
            else:
                break
        return enable

    def next_state(self, name):
        master, pins = self.netlist.insts[name]
        data = self.values.get(pins.get("D"), 0)
        if "SE" in pins:
            scan = self.values.get(pins["SE"], 0)
            data = (data & ~scan) | (self.values.get(pins.get("SI"), 0) & scan)
        state = ~self.values.get(pins.get("QN"), 0) & self.mask
        enable = self.enable(pins.get("CLK"))
        return (data & enable) | (state & ~enable & self.mask), data, enable


def unit_of(name):
    """Unit of a cell, as the synthesis counts group them"""
    levels = []
    for level in name.split(".")[:-1]:
        if not re.match(r"^[ug]_", level):
            break
        levels.append(level)
    if levels and levels[0].startswith("g_lane"):
        return ".".join(levels[:3])
    if levels:
        return levels[0]
    return "top"
