#!/usr/bin/env python3
# ============================================================================
# compare_netlists.py : next state of two netlists' registers, simulated
# ============================================================================

import argparse
import sys

from netlist import Netlist, Simulation, read_library, register_names

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True)
parser.add_argument("--revised", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--rounds", type=int, default=4)
parser.add_argument("--width", type=int, default=4096)
parser.add_argument("--hold", action="append", default=["scan_en", "test_mode"], help="input ports held at 0")
args = parser.parse_args()

functions, outputs = read_library(args.lib)
golden = Netlist(args.golden, outputs)
revised = Netlist(args.revised, outputs)
golden_registers = set(register_names(golden))
revised_registers = set(register_names(revised))
common = sorted(golden_registers & revised_registers)
print(f"compare_netlists: {len(golden_registers)} and {len(revised_registers)} registers, {len(common)} in both")

golden_sim = Simulation(golden, functions, args.width, "")
revised_sim = Simulation(revised, functions, args.width, "")
held = {f"port:{port}": 0 for port in args.hold}
differ = set()
for round_number in range(args.rounds):
    golden_sim.seed = revised_sim.seed = f"compare{round_number}"
    golden_sim.forced = revised_sim.forced = held
    golden_sim.run()
    revised_sim.run()
    for name in common:
        if golden_sim.next_state(name)[0] != revised_sim.next_state(name)[0]:
            differ.add(name)

for name in sorted(differ):
    print(f"FAIL {name} takes another next state")
failures = len(differ) + len(golden_registers ^ revised_registers)
for name in sorted(golden_registers ^ revised_registers)[:20]:
    print(f"FAIL {name} is in one netlist alone")
print(f"compare_netlists: {len(differ)} registers differ in {args.rounds * args.width} random states, "
      f"{failures} failures")
sys.exit(1 if failures else 0)
