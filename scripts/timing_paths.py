#!/usr/bin/env python3
"""Worst setup paths of a sign-off run at one mode and corner, for the run records."""
import argparse
import re
import sys
from statistics import mean

# REPORT PATHS
def read_paths(report):
    paths = []
    block = []
    for line in open(report):
        if line.startswith("Startpoint:") and block:
            paths.append(block)
            block = []
        block.append(line.rstrip("\n"))
    if block:
        paths.append(block)
    return [parse_path(lines) for lines in paths]


def parse_path(lines):
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    arrival = re.findall(r"^\s+([\d.]+)\s+data arrival time", text, re.M)
    if not (start and end and slack and arrival):
        raise ValueError("unparsed path block starting %r" % lines[0])

    # Launch: the clock pin of the start register, or the port's external delay.
    data_start = None
    cells = 0
    for line in lines:
        if "data arrival time" in line:
            break
        if "input external delay" in line:
            data_start = float(line.split()[1])
            cells = 0
            continue
        clock_pin = re.search(r"([\d.]+) [\^v] \S+/CLK \(", line)
        if data_start is None and clock_pin:
            data_start = float(clock_pin.group(1))
            continue
        if data_start is not None and re.match(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [\^v] \S+/\S+ \(", line):
            cells += 1

    # Capture: the clock arrival at the end's clock pin.
    capture = None
    after_arrival = text.split("data arrival time", 1)[1]
    edge = re.search(r"([\d.]+)\s+clock \S+ \(rise edge\)", after_arrival)
    if not edge:
        raise ValueError("no capture edge in the path to %s" % end.group(1))
    for line in after_arrival.splitlines():
        found = re.search(r"([\d.]+) [\^v] \S+/CLK \(", line)
        if found:
            capture = float(found.group(1))
    if capture is None or data_start is None:
        raise ValueError("no launch or capture clock pin in the path to %s" % end.group(1))
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack_ps": float(slack.group(1)) * 1000,
        "logic_ps": (float(arrival[0]) - data_start) * 1000,
        "cells": cells,
        "capture_ps": (capture - float(edge.group(1))) * 1000,
    }


# CLOCK ARRIVALS
def read_table(tsv):
    sinks = {}
    slacks = []
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            sinks[fields[2]] = float(fields[3]) * 1000
        elif fields[:3] == ["slack", "max", "setup"] and len(fields) == 7:
            slacks.append((float(fields[4]) * 1000, fields[5], fields[6]))
    if not sinks or not slacks:
        raise ValueError("%s has no sink or setup slack rows" % tsv)
    return sinks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a run's timing/MODE/CORNER folder")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--from-port", default="axi_awready")
    args = parser.parse_args()

    try:
        paths = read_paths(args.folder + "/setup.rpt")
        sinks, slacks = read_table(args.folder + "/sta.tsv")
    except (OSError, ValueError) as error:
        print("timing_paths: %s" % error)
        return 1
    register_mean = mean(sinks.values())
    print("mean register clock arrival %.1f ps over %d register clock pins" % (register_mean, len(sinks)))

    print("worst setup paths")
    for path in sorted(paths, key=lambda p: p["slack_ps"])[:args.paths]:
        print("  %+7.1f ps  %s -> %s  logic %.1f ps in %d cells, capture clock %.1f ps (%+.1f from mean)" % (
            path["slack_ps"], path["start"], path["end"], path["logic_ps"], path["cells"],
            path["capture_ps"], path["capture_ps"] - register_mean))

    port = sorted((s for s in slacks if s[2] == args.from_port), key=lambda s: s[0])
    if not port:
        print("timing_paths: no setup slack row starts at %s" % args.from_port)
        return 1
    print("setup paths from %s" % args.from_port)
    for slack, end, _ in port[:3]:
        clock_pin = re.sub(r"/(D|ENA|SE|SI)$", "/CLK", end)
        arrival = sinks.get(clock_pin)
        clock = "capture clock %.1f ps (%+.1f from mean)" % (arrival, arrival - register_mean) \
            if arrival is not None else "a clock gate's enable, not a register"
        print("  %+7.1f ps  -> %s  %s" % (slack, end, clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
