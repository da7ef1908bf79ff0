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
CHECKS = {"max": "setup", "min": "hold"}

ROW = re.compile(r"^(u_west|u_east)/(\w+)(\[\d+\])?\t(max|min)\t(none|-?\d+(?:\.\d+)?)\t(\S+)\t(\S+)$")
RUN = re.compile(r"^# run\t(flat|model)\t(ss|tt|ff)\t(.+)$")
INPUT = re.compile(r"^# input\t(\w+)\t(\S+)\t([0-9a-f]{64})$")


def kind(inst, port):
    if (inst, port) in ABUTMENT:
        return "west-east"
    return "into macro" if port in INPUTS else "out of macro"


def read_table(path, problems):
    table = {"path": path, "run": None, "inputs": {}, "rows": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line or line.startswith("# pin"):
                continue
            run = RUN.match(line)
            if run:
                table["run"] = run.groups()
                continue
            found = INPUT.match(line)
            if found:
                table["inputs"][found.group(1)] = (found.group(2), found.group(3))
                continue
            match = ROW.match(line)
            if match is None:
                problems.append("%s:%d: line not understood: %s" % (path, number, line))
                continue
            inst, port, bit, check, slack = match.group(1, 2, 3, 4, 5)
            key = ("%s/%s%s" % (inst, port, bit or ""), check)
            table["rows"][key] = {"group": (inst, port), "kind": kind(inst, port),
                                  "slack": None if slack == "none" else float(slack), "endpoint": match.group(7)}
    if table["run"] is None:
        problems.append("%s names no run" % path)
    if not table["rows"]:
        problems.append("%s holds no row" % path)
    return table


def check_pair(flat, model, problems):
    """The two tables must be the two views of one corner of one pair."""
    if flat["run"][0] != "flat" or model["run"][0] != "model":
        problems.append("%s is the %s view and %s the %s view" % (flat["path"], flat["run"][0],
                                                                  model["path"], model["run"][0]))
    if flat["run"][1] != model["run"][1]:
        problems.append("%s is at %s and %s at %s" % (flat["path"], flat["run"][1].upper(),
                                                      model["path"], model["run"][1].upper()))
    for name in ("PAIR_NETLIST", "PAIR_SPEF", "SDC"):
        if name not in flat["inputs"] or name not in model["inputs"]:
            problems.append("%s is not named in both tables" % name)
        elif flat["inputs"][name][1] != model["inputs"][name][1]:
            problems.append("%s differs: %s in the flat view, %s in the model" % (
                name, flat["inputs"][name][0], model["inputs"][name][0]))


def compare(flat, model, limit):
    """Returns the groups, the failures and the paths that were left out."""
    groups = {}
    failures = []
    untimed = []
    exempt = []
    judged = []
    for key in list(flat["rows"]) + [key for key in model["rows"] if key not in flat["rows"]]:
        pin, check = key
        if key not in flat["rows"] or key not in model["rows"]:
            failures.append("%s %s is in the %s table only" % (pin, CHECKS[check],
                                                               "flat" if key in flat["rows"] else "model"))
            continue
        row = flat["rows"][key]
        flat_slack = row["slack"]
        model_slack = model["rows"][key]["slack"]
        if flat_slack is None and model_slack is None:
            untimed.append("%s %s" % (pin, CHECKS[check]))
            continue
        if flat_slack is None or model_slack is None:
            failures.append("%s %s is timed in one view only (flat %s, model %s)"
                            % (pin, CHECKS[check], flat_slack, model_slack))
            continue
        diff = model_slack - flat_slack
        if EXEMPT.get(row["group"][1]) == check:
            exempt.append("%s %s: flat %.2f, model %.2f, %+.2f ps" % (pin, CHECKS[check], flat_slack, model_slack, diff))
            continue
        judged.append((pin, check, row["kind"], flat_slack, model_slack, diff, row["endpoint"]))
        if abs(diff) > limit:
            failures.append("%s %s differs by %+.2f ps (flat %.2f, model %.2f)"
                            % (pin, CHECKS[check], diff, flat_slack, model_slack))
        entry = groups.setdefault((row["group"], check), {"kind": row["kind"], "paths": 0, "flat": None,
                                                          "model": None, "diff": 0.0})
        entry["paths"] += 1
        entry["flat"] = flat_slack if entry["flat"] is None else min(entry["flat"], flat_slack)
        entry["model"] = model_slack if entry["model"] is None else min(entry["model"], model_slack)
        if abs(diff) > abs(entry["diff"]):
            entry["diff"] = diff
    return groups, failures, untimed, exempt, judged


def report_corner(flat, model, limit, show_paths):
    corner = flat["run"][1]
    groups, failures, untimed, exempt, judged = compare(flat, model, limit)

    print("Correlation at %s, flat against the Liberty model, limit %.0f ps" % (corner.upper(), limit))
    print("Both views count the port budgets from the clock ports, so that the slack shows the model alone.")
    for table in (flat, model):
        print("  %-5s %s, commit %s" % (table["run"][0], table["path"], table["run"][2]))
        for name, (path, digest) in table["inputs"].items():
            print("        %-13s %s (sha256 %s)" % (name, path, digest[:12]))
    print()

    if show_paths:
        print("%-24s %-5s %-13s %9s %9s %8s  %s" % ("pin", "check", "path", "flat", "model", "diff", "flat endpoint"))
        for pin, check, path, flat_slack, model_slack, diff, endpoint in judged:
            mark = "" if abs(diff) <= limit else "  FAIL"
            print("%-24s %-5s %-13s %9.2f %9.2f %+8.2f  %s%s"
                  % (pin, CHECKS[check], path, flat_slack, model_slack, diff, endpoint, mark))
        print()

    print("%-18s %-13s %-5s %6s %11s %11s %13s" % ("port group", "path", "check", "paths", "worst flat",
                                                   "worst model", "largest diff"))
    order = sorted(groups, key=lambda key: (key[0][0] != "u_west", key[0][1], key[1] != "max"))
    for (group, check) in order:
        entry = groups[(group, check)]
        print("%-18s %-13s %-5s %6d %11.2f %11.2f %+13.2f" % ("%s %s" % group, entry["kind"], CHECKS[check],
                                                              entry["paths"], entry["flat"], entry["model"],
                                                              entry["diff"]))
    print()

    summary = {"corner": corner, "paths": len(judged), "failures": len(failures)}
    for check in ("max", "min"):
        rows = [row for row in judged if row[1] == check]
        if rows:
            worst_flat = min(rows, key=lambda row: row[3])
            worst_model = min(rows, key=lambda row: row[4])
            print("worst %-5s flat %9.2f ps at %s, model %9.2f ps at %s"
                  % (CHECKS[check], worst_flat[3], worst_flat[0], worst_model[4], worst_model[0]))
            summary[check] = (worst_flat[3], worst_model[4])
    if judged:
        largest = max(judged, key=lambda row: abs(row[5]))
        print("largest difference %+.2f ps at %s %s" % (largest[5], largest[0], CHECKS[largest[1]]))
        summary["largest"] = (largest[5], "%s %s" % (largest[0], CHECKS[largest[1]]))
    print("paths judged: %d; untimed in both views: %d (%s)" % (len(judged), len(untimed), ", ".join(untimed)))
    for line in exempt:
        print("not judged, max-delay exception: %s" % line)
    for failure in failures[:40]:
        print("FAIL %s: %s" % (corner.upper(), failure))
    if len(failures) > 40:
        print("FAIL %s: and %d more" % (corner.upper(), len(failures) - 40))
    print()
    return summary


def main():
    parser = argparse.ArgumentParser(description="Compare flat and model slack through the pair's macro pins.")
    parser.add_argument("tables", nargs="+", help="flat and model table of each corner, in pairs")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    parser.add_argument("--paths", action="store_true", help="print every judged path")
    args = parser.parse_args()
    if len(args.tables) % 2:
        print("FAIL tables come in pairs, flat then model; %d were given" % len(args.tables))
        return 1

    problems = []
    pairs = []
    try:
        for index in range(0, len(args.tables), 2):
            flat = read_table(args.tables[index], problems)
            model = read_table(args.tables[index + 1], problems)
            if flat["run"] and model["run"]:
                check_pair(flat, model, problems)
            pairs.append((flat, model))
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        return 1

    summaries = [report_corner(flat, model, args.limit, args.paths) for flat, model in pairs]

    print("%-6s %6s %13s %13s %13s %13s %10s  %s" % ("corner", "paths", "setup flat", "setup model", "hold flat",
                                                    "hold model", "largest", "at"))
    for summary in summaries:
        setup = summary.get("max", (float("nan"), float("nan")))
        hold = summary.get("min", (float("nan"), float("nan")))
        largest = summary.get("largest", (float("nan"), "-"))
        print("%-6s %6d %13.2f %13.2f %13.2f %13.2f %+10.2f  %s" % (summary["corner"].upper(), summary["paths"],
                                                                   setup[0], setup[1], hold[0], hold[1],
                                                                   largest[0], largest[1]))
    failures = sum(summary["failures"] for summary in summaries)
    print("correlate: %d corners, limit %.0f ps, %s"
          % (len(summaries), args.limit, "%d failures" % failures if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
