#!/usr/bin/env python3
"""Power by group, register-file access rates and the largest instances of a power run."""
import argparse
import json
import re
import sys
from collections import defaultdict

GROUPS = ("macro", "clock", "sequential", "combinational")
KINDS = (("window bank", "u_window_bank.u_macro"), ("queue slice", "u_queue_slice.u_macro"),
         ("replay memory", "u_replay_ram.u_macro"))
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def kind_of(name):
    for kind, ending in KINDS:
        if name.endswith(ending):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off power run")
    parser.add_argument("--top", type=int, default=10, help="largest instances outside the register files")
    args = parser.parse_args()

    figures = json.load(open(args.run + "/report.json")).get("figures", {})
    missing = [name for name in ("power_mw",) + tuple(group + "_power_mw" for group in GROUPS + ("leakage",)) if name not in figures]
    if missing:
        sys.exit("no figure for %s in %s/report.json" % (", ".join(missing), args.run))
    print("%-16s %8s" % ("group", "mW"))
    for group in GROUPS + ("leakage",):
        print("%-16s %8.1f" % (group, figures[group + "_power_mw"]))
    print("%-16s %8.1f" % ("total", figures["power_mw"]))

    duty = {}
    for line in open(args.run + "/activity/activity.tcl"):
        match = ACTIVITY.match(line.strip())
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))

    rows = defaultdict(list)
    others = []
    with open(args.run + "/power/instances.tsv") as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("unexpected columns in instances.tsv: %s" % header)
        for line in table:
            fields = line.split()
            name, total = fields[0], float(fields[-1])
            kind = kind_of(name)
            if kind is None:
                others.append((total, name, fields[1]))
                continue
            for pin in ("ren_in", "wen_in"):
                if name + "." + pin not in duty:
                    sys.exit("no activity for %s.%s" % (name, pin))
            rows[kind].append((duty[name + ".ren_in"], duty[name + ".wen_in"], total))

    print()
    print("%-14s %6s %10s %10s %14s" % ("register file", "count", "read rate", "write rate", "mW each (Lib)"))
    for kind, _ in KINDS:
        found = rows[kind]
        if not found:
            sys.exit("no %s in instances.tsv" % kind)
        count = len(found)
        print("%-14s %6d %10.3f %10.3f %14.2f" % (kind, count, sum(row[0] for row in found) / count,
                                                 sum(row[1] for row in found) / count,
                                                 1000 * sum(row[2] for row in found) / count))

    print()
    print("largest other instances")
    for total, name, cell in sorted(others, reverse=True)[:args.top]:
        print("%8.3f mW  %-24s %s" % (1000 * total, cell, name))


if __name__ == "__main__":
    main()
