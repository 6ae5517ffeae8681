#!/usr/bin/env python3
"""Buffers that placement repair added, by the net each splits."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL_ONLY, read_def, read_lef_sizes  # noqa: E402

BUFFER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SLACK_BINS = [(-1e9, -100), (-100, -50), (-50, -25), (-25, 0), (0, 25), (25, 50), (50, 1e9)]
FANOUT_BINS = [(1, 1), (2, 4), (5, 16), (17, 64), (65, 256), (257, 10 ** 9)]
SPAN_BINS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 10 ** 9)]


def read_directions(folder):
    directions = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
    return directions


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) not in (2, 3):
                sys.exit("%s:%d: not a pin and its slacks" % (path, number))
            slacks[words[0].replace("\\", "")] = float(words[1])
    if not slacks:
        sys.exit("%s holds no slack" % path)
    return slacks


def placed_area(design, sizes):
    area = 0.0
    for master, *_ in design["components"].values():
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        area += width * height
    rows = design["rows"]
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[2] for row in rows)
    top = max(row[1] for row in rows) + 0.27
    core = (right - left) * (top - bottom)
    return area, core


def unit_of(name):
    if "." in name and not name.startswith("_"):
        return name.split(".", 1)[0]
    return ""


def driver_kind(master):
    if master is None:
        return "port"
    if REGISTER.match(master):
        return "register"
    if master.startswith("fake"):
        return "register file"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("TIE"):
        return "tie"
    return "combinational"


def label(low, high, unit=""):
    if low <= -1e8:
        return "under %g%s" % (high, unit)
    if high >= 1e8:
        return "%g%s and more" % (low, unit)
    if low == high:
        return "%g%s" % (low, unit)
    return "%g to %g%s" % (low, high, unit)


def bin_label(value, bins, unit="", whole=False):
    for low, high in bins:
        if (low <= value <= high) if whole else (low <= value < high):
            return label(low, high, unit)
    sys.exit("%s outside the bins" % value)


def read_port_directions(path):
    with open(path) as handle:
        text = handle.read()
    found = dict(re.findall(r"^\s*- (\S+) \+ NET \S+\s+\+ DIRECTION (\w+)", text, re.M))
    if not found:
        sys.exit("no port directions in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--baseline", required=True, help="DEF before placement (floorplan)")
    parser.add_argument("--step", action="append", default=[], required=True,
                        help="NAME=DEF=SLACKS: the DEF after a repair step and the slacks before it")
    parser.add_argument("--also", action="append", default=[], help="NAME=DEF: utilization of a later stage")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--trees", help="CSV of every buffered net")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_folder)
    directions = read_directions(args.lef_folder)

    # STEP OF EACH CELL
    known = set(read_def(args.baseline)["components"])
    step_of = {}
    slacks_of = {}
    design = None
    for entry in args.step:
        name, def_path, slack_path = entry.split("=")
        design = read_def(def_path)
        design["port_directions"] = read_port_directions(def_path)
        for cell in design["components"]:
            if cell not in known and cell not in step_of:
                step_of[cell] = name
        known |= set(design["components"])
        slacks_of[name] = read_slacks(slack_path)
    components = design["components"]
    added = {cell for cell, step in step_of.items()
             if cell in components and BUFFER.match(components[cell][0])}

    # DRIVERS AND LOADS
    driver_of_net = {}
    loads_of_net = {}
    net_of_output = {}
    for net, members in design["nets"].items():
        driver = None
        loads = []
        for inst, pin in members:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                if pin in design["pins"] and directions_port(design, pin) == "INPUT":
                    driver = ("PIN", pin)
                else:
                    loads.append(("PIN", pin))
                continue
            master = components[inst][0]
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit("no direction for %s pin %s" % (master, pin))
            if direction == "OUTPUT":
                driver = (inst, pin)
                net_of_output[inst] = net
            else:
                loads.append((inst, pin))
        if driver:
            driver_of_net[net] = driver
            loads_of_net[net] = loads

    def position(member):
        inst, pin = member
        if inst == "PIN":
            _, x, y = design["pins"].get(pin, (None, None, None))
            return x, y
        _, x, y, _ = components[inst]
        return x, y

    # BUFFER TREES BY ORIGINAL NET
    trees = []
    for net, driver in driver_of_net.items():
        if driver[0] in added:
            continue
        buffers = []
        sinks = []
        queue = [net]
        while queue:
            current = queue.pop()
            for load in loads_of_net.get(current, []):
                if load[0] in added:
                    buffers.append(load[0])
                    if load[0] in net_of_output:
                        queue.append(net_of_output[load[0]])
                else:
                    sinks.append(load)
        if not buffers:
            continue
        points = [position(driver)] + [position(sink) for sink in sinks]
        points = [point for point in points if point[0] is not None]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        steps = Counter(step_of[cell] for cell in buffers)
        step = steps.most_common(1)[0][0]
        pin_name = driver[1] if driver[0] == "PIN" else "%s/%s" % driver
        slack = slacks_of[step].get(pin_name)
        master = None if driver[0] == "PIN" else components[driver[0]][0]
        unit = unit_of(driver[0]) if driver[0] != "PIN" else "ports"
        if not unit:
            units = Counter(unit_of(sink[0]) if sink[0] != "PIN" else "ports" for sink in sinks)
            units.pop("", None)
            unit = units.most_common(1)[0][0] if units else "not named"
        trees.append({
            "net": net.replace("\\", ""),
            "driver": pin_name,
            "kind": driver_kind(master),
            "unit": unit,
            "fanout": len(sinks),
            "span": (max(xs) - min(xs)) + (max(ys) - min(ys)),
            "box": (max(xs) - min(xs), max(ys) - min(ys)),
            "buffers": len(buffers),
            "area": sum(sizes[components[cell][0]][0] * sizes[components[cell][0]][1] for cell in buffers),
            "steps": steps,
            "slack": slack,
        })

    total_buffers = sum(tree["buffers"] for tree in trees)
    total_area = sum(tree["area"] for tree in trees)
    if total_buffers != len(added):
        sys.exit("%d added buffers, %d found in trees" % (len(added), total_buffers))

    if args.trees:
        with open(args.trees, "w") as handle:
            handle.write("net,driver,kind,unit,fanout,width,height,buffers,area,step,slack\n")
            for tree in trees:
                handle.write("%s,%s,%s,%s,%d,%.1f,%.1f,%d,%.4f,%s,%s\n" % (
                    tree["net"], tree["driver"], tree["kind"], tree["unit"], tree["fanout"], tree["box"][0],
                    tree["box"][1], tree["buffers"], tree["area"], tree["steps"].most_common(1)[0][0],
                    "" if tree["slack"] is None else "%.2f" % tree["slack"]))

    # UTILIZATION
    area, core = placed_area(design, sizes)
    print("Utilization by the floorplan check's sum")
    print("  %-15s %10.3f um2 of %10.3f um2  %.4f%%" % ("placed", area, core, 100 * area / core))
    for entry in args.also:
        name, def_path = entry.split("=")
        later_area, later_core = placed_area(read_def(def_path), sizes)
        print("  %-15s %10.3f um2 of %10.3f um2  %.4f%%" % (name, later_area, later_core, 100 * later_area / later_core))
    print()
    print("Added buffers and inverters: %d, %.1f um2, on %d nets" % (total_buffers, total_area, len(trees)))

    def table(title, key, order=None):
        groups = defaultdict(lambda: [0, 0, 0.0])
        for tree in trees:
            for label, share in key(tree):
                row = groups[label]
                row[0] += share[0]
                row[1] += share[1]
                row[2] += share[2]
        print()
        print("%-28s %8s %9s %9s" % (title, "nets", "buffers", "area um2"))
        labels = order if order else sorted(groups, key=lambda label: -groups[label][2])
        for label in labels:
            if label in groups:
                nets, count, area = groups[label]
                print("%-28s %8d %9d %9.1f" % (label, nets, count, area))

    def whole(label):
        return lambda tree: [(label(tree), (1, tree["buffers"], tree["area"]))]

    def by_step(tree):
        per = tree["area"] / tree["buffers"]
        return [(step, (1 if step == tree["steps"].most_common(1)[0][0] else 0, count, count * per))
                for step, count in tree["steps"].items()]

    table("repair step", by_step)
    table("driver", whole(lambda tree: tree["kind"]))
    table("unit", whole(lambda tree: tree["unit"]))
    slack_order = [label(low, high, " ps") for low, high in SLACK_BINS]
    table("slack before the step", whole(lambda tree: "no slack" if tree["slack"] is None
                                         else bin_label(tree["slack"], SLACK_BINS, " ps")),
          slack_order + ["no slack"])
    table("fanout", whole(lambda tree: bin_label(tree["fanout"], FANOUT_BINS, whole=True)),
          [label(low, high) for low, high in FANOUT_BINS])
    table("span (width + height, um)", whole(lambda tree: bin_label(tree["span"], SPAN_BINS, " um")),
          [label(low, high, " um") for low, high in SPAN_BINS])

    print()
    print("Nets with the most buffer area")
    print("%-44s %-13s %-10s %6s %13s %7s %9s %8s" % ("driver", "kind", "unit", "fanout", "box um", "buffers",
                                                       "area um2", "slack ps"))
    for tree in sorted(trees, key=lambda tree: -tree["area"])[:args.top]:
        name = tree["driver"] if len(tree["driver"]) <= 44 else "..." + tree["driver"][-41:]
        slack = "" if tree["slack"] is None else "%.1f" % tree["slack"]
        print("%-44s %-13s %-10s %6d %6.0fx%-6.0f %7d %9.2f %8s" % (
            name, tree["kind"], tree["unit"], tree["fanout"], tree["box"][0], tree["box"][1],
            tree["buffers"], tree["area"], slack))


def directions_port(design, pin):
    return design["port_directions"].get(pin)


if __name__ == "__main__":
    main()
