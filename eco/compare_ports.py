#!/usr/bin/env python3
# ============================================================================
# compare_ports.py : port groups and clock of the ECO against release 1.0
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="folder of release 1.0's port_margin and clock logs")
parser.add_argument("--eco", required=True, help="folder of the ECO's")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--port-bound", type=float, default=5.0)
parser.add_argument("--arrival-bound", type=float, default=5.0)
parser.add_argument("--arrival", default="ss=273.8 tt=213.5 ff=182.7",
                    help="release 1.0's mean clk arrival by corner, in ps")
args = parser.parse_args()

failures = 0


def fail(text):
    global failures
    failures += 1
    print("FAIL " + text)


def port_groups(path):
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} can't be read")
        return groups
    for line in lines:
        match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            groups[match.group(1)] = (float(match.group(4)), float(match.group(5)))
    if not groups:
        fail(f"{path} holds no port group")
    return groups


def clock_figures(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError:
        fail(f"{path} can't be read")
        return figures
    match = re.search(r"^clk\s+midway\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", text, re.M)
    if match:
        figures["mean"] = float(match.group(2))
    match = re.search(r"^clk insertion, latest late\s+(-?[\d.]+)", text, re.M)
    if match:
        figures["insertion"] = float(match.group(1))
    match = re.search(r"^clk skew, spread of registers\s+(-?[\d.]+)", text, re.M)
    if match:
        figures["skew"] = float(match.group(1))
    for name in ("mean", "insertion", "skew"):
        if name not in figures:
            fail(f"{path} gives no clk {name}")
    return figures


reference = dict(item.split("=") for item in args.arrival.split())
print(f"Port groups' worst slack, ECO against release 1.0, bound {args.port_bound} ps\n")
print(f"{'corner':<6} {'group':<12} {'setup 1.0':>10} {'setup 1.1':>10} {'delta':>7} "
      f"{'hold 1.0':>10} {'hold 1.1':>10} {'delta':>7}")
for corner in args.corners.split():
    base = port_groups(f"{args.base}/port_margin_{corner}.log")
    eco = port_groups(f"{args.eco}/port_margin_{corner}.log")
    for group in base:
        if group not in eco:
            fail(f"{corner} {group} is missing from the ECO's report")
            continue
        (base_setup, base_hold), (eco_setup, eco_hold) = base[group], eco[group]
        setup_delta = eco_setup - base_setup
        hold_delta = eco_hold - base_hold
        verdict = ""
        if abs(setup_delta) > args.port_bound or abs(hold_delta) > args.port_bound:
            verdict = "  FAIL"
            failures += 1
        print(f"{corner:<6} {group:<12} {base_setup:>10.1f} {eco_setup:>10.1f} {setup_delta:>+7.1f} "
              f"{base_hold:>10.1f} {eco_hold:>10.1f} {hold_delta:>+7.1f}{verdict}")

print(f"\nClock clk, ECO against release 1.0, mean arrival bound {args.arrival_bound} ps\n")
print(f"{'corner':<6} {'mean 1.0':>9} {'mean 1.1':>9} {'delta':>7} {'insertion':>10} {'skew':>7}")
for corner in args.corners.split():
    eco = clock_figures(f"{args.eco}/clock_{corner}.log")
    if corner not in reference or "mean" not in eco:
        fail(f"no mean arrival to compare at {corner}")
        continue
    delta = eco["mean"] - float(reference[corner])
    verdict = "  FAIL" if abs(delta) > args.arrival_bound else ""
    if verdict:
        failures += 1
    print(f"{corner:<6} {float(reference[corner]):>9.1f} {eco['mean']:>9.1f} {delta:>+7.1f} "
          f"{eco.get('insertion', float('nan')):>10.1f} {eco.get('skew', float('nan')):>7.1f}{verdict}")

print(f"\ncompare_ports: {failures} failures")
sys.exit(1 if failures else 0)
