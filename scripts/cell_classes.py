#!/usr/bin/env python3
"""Cells that a layout stage added, removed or resized, by class."""
import argparse
import glob
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def master_areas(lef_folder):
    areas = {}
    for path in glob.glob(lef_folder + "/*.lef"):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def components(def_path):
    found = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return found
        elif inside:
            match = COMPONENT.match(line.strip())
            if match:
                found[match.group(1)] = match.group(2)
    sys.exit("no COMPONENTS section ends in %s" % def_path)


REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|input|output|hold|clkbuf|clkload)\d")


def added_class(name, master):
    match = REPAIR_NAME.match(name)
    if match:
        return match.group(1)
    if master.startswith("TIE"):
        return "tie cells"
    return "other " + re.sub(r"x\d.*$", "", master)


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def total_class(name, master):
    if master.startswith("fake"):
        return "register files"
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^hold\d", name):
        return "hold buffers"
    if name.startswith("scan_en_"):
        return "scan enable tree"
    if re.match(r"^(clkbuf|clkload)", name):
        return "clock tree"
    if REPAIR_NAME.match(name):
        return "port buffers" if re.match(r"^(input|output)\d", name) else "timing buffers"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic and other"


def totals(def_path, areas):
    rows = defaultdict(lambda: [0, 0.0])
    for name, master in components(def_path).items():
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in areas:
            sys.exit("no LEF size for %s" % master)
        row = rows[total_class(name, master)]
        row[0] += 1
        row[1] += areas[master]
    print("%-24s %8s %10s" % ("class", "cells", "area um2"))
    for key in sorted(rows):
        print("%-24s %8d %10.1f" % (key, *rows[key]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="DEF before the stage")
    parser.add_argument("--after", required=True, help="DEF after the stage")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--totals", action="store_true", help="classes of the cells in --after alone")
    args = parser.parse_args()

    areas = master_areas(args.lef_folder)
    if args.totals:
        totals(args.after, areas)
        return
    if not args.before:
        sys.exit("--before is needed unless --totals is given")
    before = components(args.before)
    after = components(args.after)
    missing = sorted({master for master in list(before.values()) + list(after.values()) if master not in areas})
    if missing:
        sys.exit("no LEF size for %s" % ", ".join(missing[:5]))

    added = defaultdict(lambda: [0, 0.0])
    for name in after.keys() - before.keys():
        row = added[added_class(name, after[name])]
        row[0] += 1
        row[1] += areas[after[name]]
    removed = [0, 0.0]
    for name in before.keys() - after.keys():
        removed[0] += 1
        removed[1] -= areas[before[name]]
    resized = [0, 0.0]
    for name in before.keys() & after.keys():
        if before[name] != after[name]:
            resized[0] += 1
            resized[1] += areas[after[name]] - areas[before[name]]

    for label, found in (("before", before), ("after", after)):
        cells = [master for master in found.values() if not master.startswith("fake")]
        print("%-24s %8d %10.1f" % ("standard cells " + label, len(cells), sum(areas[master] for master in cells)))
    print("%-24s %8s %10s" % ("class", "cells", "area um2"))
    for key, (count, area) in sorted(added.items(), key=lambda item: -item[1][1]):
        print("%-24s %8d %10.1f" % ("added " + key, count, area))
    print("%-24s %8d %10.1f" % ("resized", *resized))
    print("%-24s %8d %10.1f" % ("removed", *removed))
    total = sum(row[1] for row in added.values()) + resized[1] + removed[1]
    print("%-24s %8s %10.1f" % ("net change", "", total))


if __name__ == "__main__":
    main()
