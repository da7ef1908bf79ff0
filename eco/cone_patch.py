#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : fan-in cones of the changed registers, as a patch
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import (CLOCK_GATE, MACRO, REGISTER, Netlist, Simulation, base_function, read_library,
                     register_names, tie_value, topological_cells, unit_of)

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of release 1.0")
parser.add_argument("--fresh", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--routed", required=True, help="routed netlist of release 1.0")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--rounds", type=int, default=4)
parser.add_argument("--width", type=int, default=4096)
parser.add_argument("--changed", action="append", default=[],
                    help="registers whose cones change by the plan, * as wildcard")
parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
parser.add_argument("--units", required=True, help="unit table out")
parser.add_argument("--patch", required=True, help="Tcl patch out")
parser.add_argument("--netlist", required=True, help="patched synthesized netlist out")
parser.add_argument("--report", required=True)
args = parser.parse_args()

functions, outputs = read_library(args.lib)
base = Netlist(args.base, outputs)
fresh = Netlist(args.fresh, outputs)
routed_netlist = Netlist(args.routed, outputs)
routed = {name: master for name, (master, pins) in routed_netlist.insts.items()}

report = open(args.report, "w")


def say(text):
    print(text)
    report.write(text + "\n")


# ----------------------------------------------------------------------------
# Next state of every register, by random simulation of both netlists
# ----------------------------------------------------------------------------

def clock_root(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        master, pins = netlist.insts[driver[0]]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A")
        else:
            return net
    return net


def sinks(netlist):
    """Output port bits and macro inputs, keyed alike in both netlists"""
    keyed = {}
    for bit, direction in netlist.port_bits().items():
        if direction == "output":
            keyed["port:" + bit] = bit
    for name, (master, pins) in netlist.insts.items():
        if MACRO.match(master):
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    keyed[f"macro:{name}:{pin}"] = net
    return keyed


base_sim = Simulation(base, functions, args.width, "eco")
fresh_sim = Simulation(fresh, functions, args.width, "eco")
base_registers = set(register_names(base))
fresh_registers = register_names(fresh)
base_sinks = sinks(base)
fresh_sinks = sinks(fresh)

differs = set()
sink_differs = set()
enable_signature = {"base": defaultdict(list), "fresh": {}}
for round_number in range(args.rounds):
    base_sim.seed = fresh_sim.seed = f"eco{round_number}"
    base_sim.run()
    fresh_sim.run()
    for name in fresh_registers:
        state, data, enable = fresh_sim.next_state(name)
        if round_number == 0:
            enable_signature["fresh"][name] = enable
        if name not in base_registers:
            continue
        if state != base_sim.next_state(name)[0]:
            differs.add(name)
    if round_number == 0:
        for name in base_registers:
            enable = base_sim.next_state(name)[2]
            root = clock_root(base, base.insts[name][1].get("CLK"))
            enable_signature["base"][(root, enable)].append(name)
    for key, net in fresh_sinks.items():
        if key in base_sinks and fresh_sim.values.get(net) != base_sim.values.get(base_sinks[key]):
            sink_differs.add(key)

new_registers = [name for name in fresh_registers if name not in base_registers]

# A change that shows only for one address or code is rare in random states.
# Registers whose cones start in a unit of the new registers are simulated
# again, once for every bus at their cone ends, with the lanes counting
# through the low 12 bits of that bus.
touched = {unit_of(name) for name in new_registers}
marked = set()
for name in fresh_sim.order:
    master, pins = fresh.insts[name]
    if unit_of(name) in touched or any(net in marked for pin, net in pins.items() if not fresh.is_output(master, pin)):
        marked.update(net for pin, net in pins.items() if fresh.is_output(master, pin))


def clock_enable_nets(netlist, net):
    nets = []
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            break
        master, pins = netlist.insts[driver[0]]
        if CLOCK_GATE.match(master):
            nets += [pins[pin] for pin in ("ENA", "SE") if pin in pins]
            net = pins.get("CLK")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A")
        else:
            break
    return nets


def cone(netlist, names):
    cells = set()
    ends = set()
    stack = []
    for name in names:
        pins = netlist.insts[name][1]
        stack += [pins["D"]] + clock_enable_nets(netlist, pins["CLK"])
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None:
            ends.add(net)
            continue
        master, pins = netlist.insts[driver[0]]
        if REGISTER.match(master) or MACRO.match(master):
            ends.add(driver[0])
            continue
        if driver[0] in cells:
            continue
        cells.add(driver[0])
        stack += [other for pin, other in pins.items() if not netlist.is_output(master, pin)]
    return cells, ends


candidates = [name for name in fresh_registers if name in base_registers and name not in differs
              and (fresh.insts[name][1]["D"] in marked
                   or any(net in marked for net in clock_enable_nets(fresh, fresh.insts[name][1]["CLK"])))]
fresh_cells, fresh_ends = cone(fresh, candidates)
base_cells, base_ends = cone(base, candidates)
fresh_sim.restrict(fresh_cells, fresh_ends)
base_sim.restrict(base_cells, base_ends)
buses = defaultdict(dict)
for end in fresh_ends | base_ends:
    match = re.fullmatch(r"(.*)\[(\d+)\](\$\w+)?", end)
    if match:
        key = ("port:" if end in fresh.ports or match.group(1) in fresh.ports else "reg:") + end
        buses[match.group(1)][int(match.group(2))] = key
print(f"cone_patch: {len(candidates)} candidates, cones of {len(fresh_cells)} and {len(base_cells)} cells, "
      f"{sum(1 for bits in buses.values() if len(bits) > 1)} buses", flush=True)
patterns = [sum(1 << lane for lane in range(args.width) if lane >> bit & 1) for bit in range(12)]
enumerated = 0
for bus, bits in sorted(buses.items()):
    if len(bits) < 2:
        continue
    enumerated += 1
    forced = {key: patterns[bit % 12] for bit, key in bits.items() if bit < 12 or len(bits) <= 12}
    base_sim.forced = fresh_sim.forced = forced
    base_sim.seed = fresh_sim.seed = "bus:" + bus
    base_sim.run()
    fresh_sim.run()
    for name in candidates:
        if name not in differs and fresh_sim.next_state(name)[0] != base_sim.next_state(name)[0]:
            differs.add(name)
found = set(differs)
for pattern in args.changed:
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    listed = [name for name in fresh_registers if name in base_registers and expression.fullmatch(name)]
    if not listed:
        sys.exit(f"cone_patch: no register matches {pattern}")
    differs.update(listed)
base_sim.forced = fresh_sim.forced = {}
base_sim.ends = fresh_sim.ends = None
base_sim.order = topological_cells(base, functions)
fresh_sim.order = topological_cells(fresh, functions)
say(f"cone_patch: {len(found)} registers found changed by simulation, {len(differs - found)} more "
    f"named by the plan")
say(f"cone_patch: {len(candidates)} registers fed from the units of the new registers, "
    f"simulated again for {enumerated} buses counted through")

gone_registers = sorted(base_registers - set(fresh_registers))
changed = sorted(differs)
say(f"cone_patch: {len(new_registers)} new registers, {len(changed)} changed, {len(gone_registers)} gone, "
    f"{args.rounds * args.width} random states")
if gone_registers:
    sys.exit(f"cone_patch: registers of release 1.0 missing from the fresh netlist: {gone_registers[:5]}")
if sink_differs:
    sys.exit(f"cone_patch: outputs or macro inputs differ, which the patch does not cover: {sorted(sink_differs)[:5]}")

# ----------------------------------------------------------------------------
# Unit table
# ----------------------------------------------------------------------------

with open(args.units, "w") as table:
    table.write("Release 1.0 against the patched RTL's synthesis, by unit. 'mapping' says whether the\n")
    table.write("unit has the same cells by type; 'next state' counts the registers whose function\n")
    table.write(f"differs in {args.rounds * args.width} random states, and the new ones.\n\n")
    units = defaultdict(lambda: {"base": Counter(), "fresh": Counter(), "base_registers": 0,
                                 "fresh_registers": 0, "changed": 0, "new": 0})
    for side, netlist in (("base", base), ("fresh", fresh)):
        for name, (master, pins) in netlist.insts.items():
            if MACRO.match(master):
                continue
            unit = units[unit_of(name)]
            unit[side][master] += 1
            if REGISTER.match(master):
                unit[side + "_registers"] += 1
    for name in changed:
        units[unit_of(name)]["changed"] += 1
    for name in new_registers:
        units[unit_of(name)]["new"] += 1
    table.write(f"{'unit':<32} {'cells 1.0':>9} {'cells 1.1':>9} {'regs 1.0':>9} {'regs 1.1':>9} "
                f"{'mapping':>9} {'changed':>8} {'new':>5}\n")
    mapped_apart = []
    for unit_name in sorted(units):
        unit = units[unit_name]
        same = unit["base"] == unit["fresh"]
        if not same:
            mapped_apart.append(unit_name)
        table.write(f"{unit_name:<32} {sum(unit['base'].values()):>9} {sum(unit['fresh'].values()):>9} "
                    f"{unit['base_registers']:>9} {unit['fresh_registers']:>9} {'same' if same else 'differs':>9} "
                    f"{unit['changed']:>8} {unit['new']:>5}\n")
    functional = sorted({unit_of(name) for name in changed + new_registers})
    table.write(f"\nunits mapped differently: {len(mapped_apart)}; units with a changed or new register: "
                f"{len(functional)} ({', '.join(functional)})\n")
say(f"cone_patch: {len(mapped_apart)} units mapped differently, {len(functional)} with changed or new registers")

# ----------------------------------------------------------------------------
# Nets of the fresh netlist that release 1.0 already has
# ----------------------------------------------------------------------------

# Cone ends match by name: register outputs, input ports and macro outputs.
# Above them a fresh gate reuses a gate of release 1.0 with the same function
# on the same nets, if layout kept that gate.
matched = {}
for bit, direction in fresh.port_bits().items():
    if direction == "input":
        matched[bit] = ("port", bit)
for name, (master, pins) in fresh.insts.items():
    if name in base_registers and "QN" in pins:
        matched[pins["QN"]] = ("pin", name, "QN")
    elif MACRO.match(master) and name in base.insts:
        for pin, net in pins.items():
            if fresh.is_output(master, pin):
                matched[net] = ("pin", name, pin)


def source_net(netlist, source):
    if source[0] == "port":
        return source[1]
    return netlist.insts[source[1]][1].get(source[2])


# Layout rebuilt some gates under their old names, so a gate serves only where
# its output in the routed netlist still has the value that synthesis gave it
routed_sim = Simulation(routed_netlist, functions, args.width, "eco")
kept = set(base.insts)
for round_number in range(2):
    held_low = {"port:scan_en": 0, "port:test_mode": 0}
    base_sim.seed = routed_sim.seed = f"gates{round_number}"
    base_sim.forced = routed_sim.forced = held_low
    base_sim.run()
    routed_sim.run()
    for name in list(kept):
        master, pins = base.insts[name]
        if master not in functions or name not in routed:
            kept.discard(name)
            continue
        routed_pins = routed_netlist.insts[name][1]
        for pin, net in pins.items():
            if base.is_output(master, pin) and (pin not in routed_pins or
                                                base_sim.values.get(net) != routed_sim.values.get(routed_pins[pin])):
                kept.discard(name)
                break
base_sim.forced = {}
say(f"cone_patch: {len(kept)} gates of release 1.0 keep their function in the routed netlist")

base_gates = {}
for name, (master, pins) in base.insts.items():
    if name not in kept or base_function(routed[name]) != base_function(master):
        continue
    inputs = tuple(sorted((pin, net) for pin, net in pins.items() if not base.is_output(master, pin)))
    base_gates[(base_function(master), inputs)] = name

net_of_source = {}
for net, source in matched.items():
    net_of_source[source_net(base, source)] = source
for name in fresh_sim.order:
    master, pins = fresh.insts[name]
    if tie_value(master) is not None:
        continue
    inputs = []
    for pin, net in pins.items():
        if fresh.is_output(master, pin):
            continue
        if net not in matched:
            break
        inputs.append((pin, source_net(base, matched[net])))
    else:
        gate = base_gates.get((base_function(master), tuple(sorted(inputs))))
        if gate:
            for pin, net in pins.items():
                if fresh.is_output(master, pin):
                    matched[net] = ("pin", gate, pin)

# ----------------------------------------------------------------------------
# Cones to copy
# ----------------------------------------------------------------------------

copied = []
copied_set = set()


def collect(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in matched:
            continue
        driver = fresh.driver.get(net)
        if driver is None:
            sys.exit(f"cone_patch: net {net} of a changed cone has no driver and no match")
        name = driver[0]
        master, pins = fresh.insts[name]
        if REGISTER.match(master):
            if name in base_registers:
                sys.exit(f"cone_patch: {name} output unmatched")
            continue
        if CLOCK_GATE.match(master) or MACRO.match(master):
            sys.exit(f"cone_patch: cone of a register reaches {name} ({master}) through its data")
        if name in copied_set:
            continue
        copied_set.add(name)
        copied.append(name)
        for pin, input_net in pins.items():
            if not fresh.is_output(master, pin):
                stack.append(input_net)


for name in changed + new_registers:
    collect(fresh.insts[name][1]["D"])

# A changed register keeps its clock, so its enable must not have changed
base_sim.seed = fresh_sim.seed = "eco0"
base_sim.run()
fresh_sim.run()
for name in changed:
    if base_sim.next_state(name)[2] != fresh_sim.next_state(name)[2]:
        sys.exit(f"cone_patch: the enable of {name} changed, which a data cone can't carry")

# New registers take the clock net of a register of release 1.0 with the same
# enable and root, preferring the one of the neighbouring field
def sibling_of(name):
    pins = fresh.insts[name][1]
    root = clock_root(fresh, pins["CLK"])
    candidates = enable_signature["base"].get((root, fresh_sim.next_state(name)[2]), [])
    if not candidates:
        sys.exit(f"cone_patch: no register of release 1.0 has the enable of {name}")
    wanted = name.replace("floor_min_value", "ratio_value").replace("floor_min_entry", "ratio_entry") \
                 .replace("floor_min_q", "ratio_q")
    if wanted in candidates:
        return wanted

    def shared(other):
        count = 0
        for left, right in zip(other, name):
            if left != right:
                break
            count += 1
        return count
    return max(sorted(candidates), key=shared)


siblings = {name: sibling_of(name) for name in new_registers}

# ----------------------------------------------------------------------------
# Names of the copies
# ----------------------------------------------------------------------------

taken = set(base.insts) | set(routed)
base_nets = set(base.driver) | set(base.loads)


def fresh_name(name, used):
    head, _, leaf = name.rpartition(".")
    candidate = (head + "." if head else "") + "eco" + leaf.strip("_") if leaf.startswith("_") else name + "_eco"
    while candidate in used:
        candidate += "_"
    used.add(candidate)
    return candidate


cell_names = {name: fresh_name(name, taken) for name in copied}
net_names = {}
for name in copied + new_registers:
    master, pins = fresh.insts[name]
    for pin, net in pins.items():
        if fresh.is_output(master, pin) and net not in matched:
            net_names[net] = fresh_name(net, base_nets)


def source_of(net):
    """How a patch input reaches its net: a new net, or an existing pin or port"""
    if net in net_names:
        return ("net", net_names[net])
    if net in matched:
        return matched[net]
    sys.exit(f"cone_patch: net {net} has no source")


# ----------------------------------------------------------------------------
# Patched synthesized netlist
# ----------------------------------------------------------------------------

def apply_to_netlist(netlist):
    def resolve(source):
        if source[0] == "net":
            return source[1]
        return source_net(netlist, source)

    for name in copied:
        master, pins = fresh.insts[name]
        netlist.insts[cell_names[name]] = [master, {pin: resolve(source_of(net)) for pin, net in pins.items()}]
    for name in new_registers:
        master, pins = fresh.insts[name]
        sibling_clock = netlist.insts[siblings[name]][1]["CLK"]
        netlist.insts[name] = [master, {"CLK": sibling_clock, "D": resolve(source_of(pins["D"])),
                                        "QN": net_names[pins["QN"]]}]
    old_nets = []
    for name in changed:
        pins = netlist.insts[name][1]
        old_nets.append(pins["D"])
        pins["D"] = resolve(source_of(fresh.insts[name][1]["D"]))
    netlist.index()
    return sweep(netlist, old_nets)


def sweep(netlist, nets):
    removed = []
    port_bits = netlist.port_bits()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if netlist.loads.get(net) or net in port_bits:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = netlist.insts[name]
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            continue
        if any(netlist.loads.get(other) for pin, other in pins.items() if netlist.is_output(master, pin)):
            continue
        del netlist.insts[name]
        removed.append(name)
        for pin, other in pins.items():
            if netlist.is_output(master, pin):
                netlist.driver.pop(other, None)
            else:
                netlist.loads[other] = [load for load in netlist.loads[other] if load[0] != name]
                stack.append(other)
    return removed


swept = apply_to_netlist(base)
base.write(args.netlist, "eco/cone_patch.py from release 1.0's synthesized netlist and the patched RTL's")

# ----------------------------------------------------------------------------
# Patch for the routed database
# ----------------------------------------------------------------------------

def tcl_name(name):
    """Database names keep the brackets of flattened names escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_source(source):
    if source[0] == "port":
        return f"port {{{source[1]}}}"
    if source[0] == "net":
        return f"net {{{tcl_name(source[1])}}}"
    return f"pin {{{tcl_name(source[1])}}} {source[2]}"


with open(args.patch, "w") as patch:
    patch.write("# generated by eco/cone_patch.py from release 1.0's netlists and the patched RTL's synthesis\n\n")
    patch.write("set eco_nets {\n")
    for net in sorted(net_names.values()):
        patch.write(f"  {{{tcl_name(net)}}}\n")
    patch.write("}\n\nset eco_cells {\n")
    for name in copied:
        master, pins = fresh.insts[name]
        connections = " ".join(f"{{{pin} {tcl_source(source_of(net))}}}" for pin, net in pins.items())
        patch.write(f"  {{{{{tcl_name(cell_names[name])}}} {master} {{{connections}}}}}\n")
    patch.write("}\n\n# New registers as scan flip-flops, each beside its sibling of release 1.0\nset eco_registers {\n")
    for name in new_registers:
        pins = fresh.insts[name][1]
        patch.write(f"  {{{{{tcl_name(name)}}} {args.scan_flop} {{{tcl_name(siblings[name])}}} "
                    f"{{D {tcl_source(source_of(pins['D']))}}} {{QN net {{{tcl_name(net_names[pins['QN']])}}}}}}}\n")
    patch.write("}\n\n# Changed registers and their new data\nset eco_data {\n")
    for name in changed:
        patch.write(f"  {{{{{tcl_name(name)}}} {tcl_source(source_of(fresh.insts[name][1]['D']))}}}\n")
    patch.write("}\n")

reused = sum(1 for net in set().union(*[set(fresh.insts[name][1].values()) for name in copied]) if net in matched
             and matched[net][0] == "pin" and matched[net][1] not in base_registers)
say(f"cone_patch: {len(copied)} gates copied, {len(new_registers)} registers added, {len(swept)} gates swept "
    f"in the synthesized netlist, {reused} nets of release 1.0's gates reused")
for name in changed:
    say(f"changed {name}")
by_unit = Counter(unit_of(name) for name in copied)
for unit_name, count in sorted(by_unit.items()):
    say(f"copied {unit_name} {count}")
report.close()
