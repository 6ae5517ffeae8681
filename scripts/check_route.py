#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNROUTED_LINE = re.compile(r"^unrouted nets (\d+)")
CORNER_LINE = re.compile(r"^(slow|fast)\s+(setup|hold)\s+worst slack\s+(-?\d+(?:\.\d+)?)\s+ps$")
NEEDED = [("slow", "setup"), ("fast", "hold"), ("slow", "hold"), ("fast", "setup")]


def pending_keys(paths):
    keys = set()
    for path in paths:
        if not os.path.exists(path):
            continue
        for line in open(path):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the detailed router's violation report")
    parser.add_argument("--corners", required=True, help="the final report's slack per corner")
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--prefix", default="", help="put before every key, for a part's own rows")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    errors = []
    misses = []

    # ROUTER VIOLATIONS
    if not os.path.exists(args.drc):
        errors.append("no router violation report at %s" % args.drc)
    else:
        violations = sum(1 for line in open(args.drc) if line.startswith("violation type:"))
        print("route drc    %d violations" % violations)
        if violations:
            misses.append(("route_drc", "%d router violations" % violations))

    # SLACK PER CORNER
    if not os.path.exists(args.corners):
        errors.append("no corner report at %s" % args.corners)
    else:
        slacks = {}
        unrouted = None
        for line in open(args.corners):
            found = CORNER_LINE.match(line.strip())
            if found:
                slacks[(found.group(1), found.group(2))] = float(found.group(3))
            found = UNROUTED_LINE.match(line.strip())
            if found:
                unrouted = int(found.group(1))
        if unrouted is None:
            errors.append("no count of unrouted nets in %s" % args.corners)
        else:
            print("route nets   %d unrouted" % unrouted)
            if unrouted:
                misses.append(("route_unrouted", "%d unrouted nets" % unrouted))
        for corner, check in NEEDED:
            if (corner, check) not in slacks:
                errors.append("no %s %s slack in %s" % (corner, check, args.corners))
                continue
            slack = slacks[(corner, check)]
            print("route slack  %s %s %.2f ps" % (corner, check, slack))
            if slack < 0:
                misses.append(("route_%s_%s" % (corner, check), "%.2f ps" % slack))

    status = 0
    for error in errors:
        print("route check FAIL  %s" % error)
        status = 1
    for key, figure in misses:
        key = args.prefix + key
        if key in keys:
            print("route check listed  %s %s" % (key, figure))
        else:
            print("route check FAIL  %s %s, not in the pending list" % (key, figure))
            status = 1
    if status == 0:
        print("route check pass")
    return status


if __name__ == "__main__":
    sys.exit(main())
