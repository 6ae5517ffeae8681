#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

CHAINS = 16
FLAVOURS = ("R", "L", "SL")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class CheckError(Exception):
    pass


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(words, position):
    """Returns the net names of one port expression, most significant first."""
    nets = []
    depth = 0
    while True:
        word = words[position]
        if word == "{":
            depth += 1
        elif word == "}":
            depth -= 1
        elif word == "," and depth > 0:
            pass
        elif word in (")", ",") and depth == 0:
            return nets, position
        elif word == "[":
            nets[-1] = "%s[%s]" % (nets[-1], words[position + 1])
            position += 2
        elif re.match(r"^\d", word):
            nets.append(None)
        else:
            nets.append(name_of(word))
        position += 1


def read_netlist(path, top):
    with open(path) as handle:
        words = tokens(handle.read())
    start = next((index for index in range(len(words) - 1)
                  if words[index] == "module" and name_of(words[index + 1]) == top), None)
    if start is None:
        raise CheckError("%s has no module %s" % (path, top))
    end = words.index("endmodule", start)

    ports = {}
    instances = {}
    aliases = {}
    statement = []
    header = True
    for word in words[start:end]:
        if word != ";":
            statement.append(word)
            continue
        if header:
            header = False
            statement = []
            continue
        kind = statement[0]
        if kind in ("input", "output", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (name_of(word) for word in rest if word != ","):
                if width is None:
                    ports[name] = kind
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = kind
                    ports[name] = kind + "_bus"
        elif kind == "assign":
            equals = statement.index("=")
            left, _ = read_expression(statement[1:equals] + [")"], 0)
            right, _ = read_expression(statement[equals + 1:] + [")"], 0)
            if len(left) != 1 or len(right) != 1:
                raise CheckError("unread assign: %s" % " ".join(statement))
            aliases[left[0]] = right[0]
        elif kind not in ("wire", "supply0", "supply1"):
            master = name_of(statement[0])
            name = name_of(statement[1])
            if statement[2] != "(":
                raise CheckError("unread statement: %s" % " ".join(statement[:6]))
            pins = {}
            position = 3
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise CheckError("unread connection of %s: %s" % (name, " ".join(statement[position:position + 4])))
                pin = statement[position + 1]
                nets, position = read_expression(statement, position + 3)
                pins[pin] = nets
                position += 1
            instances[name] = (master, pins)
        statement = []
    return ports, instances, aliases


# CELL MODELS
def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\)\s*;)", match.group(2), re.S):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration)
                names.update(re.findall(r"[A-Za-z_]\w*", declaration))
            outputs[match.group(1)] = names
    return outputs


def flavour_models(kit_folder, folder):
    """Writes a copy of the kit's RVT models for each flavour, renamed, and returns their paths."""
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckError("no cell models in %s" % kit_folder)
    written = []
    for flavour in FLAVOURS:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            # The primitives are guarded by defines, so each is compiled once.
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            target = os.path.join(folder, os.path.basename(source).replace("_RVT_", "_%s_" % flavour))
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written


# TRACE
def connections(ports, instances, aliases, outputs):
    drivers = {}
    for name, kind in ports.items():
        if kind == "input":
            drivers.setdefault(name, []).append(("port", name))
    for instance, (master, pins) in instances.items():
        if master not in outputs:
            raise CheckError("no model of %s (%s)" % (master, instance))
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for net in nets:
                    if net is not None:
                        drivers.setdefault(net, []).append((instance, pin))
    for left, right in aliases.items():
        if right is not None:
            drivers.setdefault(left, []).append(("alias", right))
    return drivers


def source_of(net, drivers, instances):
    """Follows a net back through buffers and inverters to a scan flop or a port."""
    inversions = 0
    for _ in range(1000):
        found = drivers.get(net, [])
        if len(found) != 1:
            raise CheckError("net %s has %d drivers" % (net, len(found)))
        instance, pin = found[0]
        if instance == "port":
            return ("port", pin, inversions)
        if instance == "alias":
            net = pin
            continue
        master, pins = instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", instance, inversions)
        if not (BUFFER.match(master) or INVERTER.match(master)) or len(pins.get("A", [])) != 1:
            raise CheckError("net %s is driven by %s (%s), not by a scan flop" % (net, instance, master))
        if INVERTER.match(master):
            inversions += 1
        net = pins["A"][0]
    raise CheckError("net %s loops through buffers" % net)


def trace(ports, instances, aliases, outputs):
    drivers = connections(ports, instances, aliases, outputs)
    flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    plain = [name for name, (master, _) in instances.items() if master.startswith("DFF")]
    if not flops:
        raise CheckError("no scan flops")
    if plain:
        raise CheckError("%d flops without scan, such as %s" % (len(plain), plain[0]))

    following = {}
    for flop in flops:
        scan_input = instances[flop][1].get("SI", [None])
        if len(scan_input) != 1 or scan_input[0] is None:
            raise CheckError("%s has no scan input" % flop)
        kind, name, inversions = source_of(scan_input[0], drivers, instances)
        if name in following:
            raise CheckError("%s feeds the scan inputs of %s and %s" % (name, following[name][0], flop))
        following[name] = (flop, inversions)

    chains = []
    chained = set()
    for chain in range(CHAINS):
        scan_in = "scan_in[%d]" % chain
        scan_out = "scan_out[%d]" % chain
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            raise CheckError("no port %s or %s" % (scan_in, scan_out))
        kind, last, inversions = source_of(scan_out, drivers, instances)
        if kind != "flop":
            raise CheckError("%s is driven straight from %s" % (scan_out, last))
        order = []
        link = scan_in
        while link in following and link != last:
            link, added = following[link]
            if link in chained:
                raise CheckError("chain %d runs into %s twice" % (chain, link))
            chained.add(link)
            order.append(link)
            inversions += added
        if link != last:
            raise CheckError("chain %d stops after %d flops, before %s" % (chain, len(order), last))
        inversions += len(order)
        chains.append({"chain": chain, "length": len(order), "inverting": inversions % 2 == 1,
                       "inverters": inversions - len(order), "first": order[0], "last": last})

    if len(chained) != len(flops):
        missing = sorted(set(flops) - chained)
        raise CheckError("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    return chains


# TESTBENCH INPUTS
def write_bench_inputs(folder, top, ports, chains, models):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("// Written by scripts/checks/scan_chains.py from the netlist.\n")
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit INVERTING [CHAINS] = '{%s};\n" % inverting)
        handle.write("localparam int DEPTH = %d;\n" % max(chain["length"] for chain in chains))

    driven = {"gpu_clk": "gpu_clk", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out",
              "gpu_rst_n": "1'b0"}
    connections = []
    for name, kind in sorted(ports.items()):
        if "[" in name or kind.startswith("inout"):
            continue
        if name in driven:
            connections.append(".%s(%s)" % (name, driven[name]))
        elif kind.startswith("input"):
            connections.append(".%s('0)" % name)
    with open(os.path.join(folder, "scan_top.svh"), "w") as handle:
        handle.write("// Written by scripts/checks/scan_chains.py from the netlist.\n")
        handle.write("%s dut (\n    %s\n);\n" % (top, ",\n    ".join(connections)))

    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(folder))
        for path in models:
            handle.write(os.path.abspath(path) + "\n")


def write_pending(folder, key, text):
    with open(os.path.join(folder, "pending.txt"), "w") as handle:
        if text:
            handle.write("%s  %s\n" % (key, text))


def summary(chains):
    lengths = [chain["length"] for chain in chains]
    inverting = sum(chain["inverting"] for chain in chains)
    return "%d chains, %d flops, lengths %d to %d, %d inverting" % (
        len(chains), sum(lengths), min(lengths), max(lengths), inverting)


def command_trace(args):
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "chains.txt")
    try:
        cells = flavour_models(args.kit_models, os.path.join(args.out, "cells"))
        models = cells + args.model
        outputs = read_outputs(models)
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        chains = trace(ports, instances, aliases, outputs)
    except (OSError, ValueError, IndexError, CheckError) as error:
        with open(report, "w") as handle:
            handle.write("netlist %s\ntrace failed: %s\n" % (args.netlist, error))
        write_pending(args.out, args.key, "chains not traced: %s" % error)
        print("scan chains FAIL  %s: %s" % (os.path.basename(args.netlist), error))
        return 1

    lengths = [chain["length"] for chain in chains]
    balanced = max(lengths) - min(lengths) <= args.spread
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "chains": chains}, handle, indent=1)
    with open(report, "w") as handle:
        handle.write("netlist %s\n\n" % args.netlist)
        handle.write("chain  length  inverters  polarity   first flop\n")
        for chain in chains:
            handle.write("%5d  %6d  %9d  %-9s  %s\n" % (
                chain["chain"], chain["length"], chain["inverters"],
                "inverted" if chain["inverting"] else "true", chain["first"]))
        handle.write("\n%s; lengths may differ by %d at most\n" % (summary(chains), args.spread))
    write_bench_inputs(args.out, args.top, ports, chains, models + [args.netlist, args.bench])
    write_pending(args.out, args.key, None if balanced else "lengths %d to %d over %d chains, at most %d apart allowed" % (
        min(lengths), max(lengths), len(chains), args.spread))
    verdict = "pass" if balanced else "FAIL"
    print("scan chains %s  %s: %s" % (verdict, os.path.basename(args.netlist), summary(chains)))
    return 0 if balanced else 1


# VERDICT
def command_judge(args):
    folder = args.out
    report = os.path.join(folder, "report.txt")
    lines = []
    failed = []
    try:
        with open(os.path.join(folder, "chains.json")) as handle:
            chains = json.load(handle)["chains"]
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError, KeyError) as error:
        chains, log = [], ""
        failed.append("no result: %s" % error)

    results = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) (inverted|true) compared (\d+) mismatches (\d+)$",
                             log, re.M):
        chain, length, polarity, compared, mismatches = match.groups()
        results[int(chain)] = (int(length), polarity == "inverted", int(compared), int(mismatches))
    for chain in chains:
        found = results.get(chain["chain"])
        if found is None:
            failed.append("chain %d has no result" % chain["chain"])
            continue
        length, inverting, compared, mismatches = found
        lines.append("%5d  %6d  %-9s  %8d  %10d" % (chain["chain"], length, "inverted" if inverting else "true",
                                                    compared, mismatches))
        if (length, inverting) != (chain["length"], chain["inverting"]):
            failed.append("chain %d was simulated with another length or polarity" % chain["chain"])
        if mismatches or compared <= length:
            failed.append("chain %d: %d of %d bits wrong" % (chain["chain"], mismatches, compared))
    if args.status != 0:
        failed.append("the simulator exited with %d" % args.status)
    if not re.search(r"^SCAN SHIFT PASS$", log, re.M):
        failed.append("no pass line in %s" % args.log)

    with open(report, "w") as handle:
        handle.write("chain  length  polarity   compared  mismatches\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write("\n".join(failed) + "\n" if failed else "every chain shifted its pattern\n")
    name = os.path.basename(folder)
    if failed:
        write_pending(folder, args.key, "%s%s" % (failed[0], " and %d more" % (len(failed) - 1) if len(failed) > 1 else ""))
        print("scan shift FAIL  %s: %s" % (name, failed[0]))
        return 1
    write_pending(folder, args.key, None)
    bits = sum(result[2] for result in results.values())
    print("scan shift pass  %s: %d chains, %d bits compared, none wrong" % (name, len(chains), bits))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--top", default="tfw")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--model", action="append", default=[])
    tracing.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv"))
    tracing.add_argument("--spread", type=int, default=1)
    tracing.add_argument("--key", default="tfw_scan_chains")
    tracing.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell"))
    judging = commands.add_parser("judge")
    judging.add_argument("--out", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--status", type=int, required=True)
    judging.add_argument("--key", default="tfw_scan_shift")
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
