#!/usr/bin/env python3
# =============================================================================
# correlate.py : flat against model slack on the pair's macro pins
# =============================================================================

import argparse
import re
import sys

LIMIT_PS = 15.0

INPUTS = {"adc_i", "adc_q", "adc_start", "adc_steer", "nbrw_in", "nbre_in", "ring_in", "rst_n", "cfg_rst_n",
          "scan_en", "test_mode", "scan_in"}
ABUTMENT = {("u_west", "nbre_out"), ("u_west", "nbre_in"), ("u_west", "ring_out"),
            ("u_east", "nbrw_in"), ("u_east", "nbrw_out"), ("u_east", "ring_in")}
# The reset pins are bounded by set_max_delay -ignore_clock_latency, which a
# timing model can't follow: its setup arc already holds the clock latency
EXEMPT = {"rst_n": "max", "cfg_rst_n": "max"}

ROW = re.compile(r"^(u_west|u_east)/(\w+)(\[\d+\])?\t(max|min)\t(none|-?\d+(?:\.\d+)?)\t(\S+)\t(\S+)$")


def kind(inst, port):
    if (inst, port) in ABUTMENT:
        return "west-east"
    return "into macro" if port in INPUTS else "out of macro"


def read_table(path, problems):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = ROW.match(line)
            if match is None:
                problems.append("%s:%d: line not understood: %s" % (path, number, line))
                continue
            inst, port, bit, check, slack = match.group(1, 2, 3, 4, 5)
            key = ("%s/%s%s" % (inst, port, bit or ""), check)
            rows[key] = (kind(inst, port), None if slack == "none" else float(slack), match.group(7))
    if not rows:
        problems.append("%s holds no row" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare flat and model slack through the pair's macro pins.")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    args = parser.parse_args()

    problems = []
    try:
        flat = read_table(args.flat, problems)
        model = read_table(args.model, problems)
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        return 1

    failures = []
    worst = {}
    unconstrained = 0
    exempt = []
    print("%-24s %-5s %-13s %9s %9s %8s  %s" % ("pin", "check", "path", "flat", "model", "diff", "flat endpoint"))
    for key in list(flat) + [key for key in model if key not in flat]:
        pin, check = key
        if key not in flat or key not in model:
            failures.append("%s %s is in only one table" % (pin, check))
            continue
        path, flat_slack, endpoint = flat[key]
        model_slack = model[key][1]
        if flat_slack is None and model_slack is None:
            unconstrained += 1
            continue
        if flat_slack is None or model_slack is None:
            failures.append("%s %s is timed in one view only (flat %s, model %s)"
                            % (pin, check, flat_slack, model_slack))
            continue
        diff = model_slack - flat_slack
        port = pin.split("/")[1].split("[")[0]
        if EXEMPT.get(port) == check:
            exempt.append("%s %s: flat %.2f, model %.2f, %+.2f ps" % (pin, check, flat_slack, model_slack, diff))
            continue
        mark = "" if abs(diff) <= args.limit else "  FAIL"
        print("%-24s %-5s %-13s %9.2f %9.2f %+8.2f  %s%s"
              % (pin, check, path, flat_slack, model_slack, diff, endpoint, mark))
        if mark:
            failures.append("%s %s differs by %+.2f ps" % (pin, check, diff))
        count, largest = worst.get((path, check), (0, 0.0))
        worst[(path, check)] = (count + 1, max(largest, abs(diff)))

    print()
    print("%-13s %-5s %6s %12s" % ("path", "check", "count", "largest diff"))
    for (path, check), (count, largest) in sorted(worst.items()):
        print("%-13s %-5s %6d %9.2f ps" % (path, check, count, largest))
    print("checks untimed in both views: %d" % unconstrained)
    for line in exempt:
        print("not judged, max-delay exception: %s" % line)
    for failure in failures[:40]:
        print("FAIL %s" % failure)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    print("correlate: %s against %s, limit %.0f ps, %s"
          % (args.flat, args.model, args.limit, "%d failures" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
