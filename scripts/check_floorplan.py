#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_route import pending_keys

# PLAN
# The outline was fixed at RTL freeze: 57% starting utilization of the
# netlist of that commit at 1.7:1, as the first routed run laid it out.
FROZEN_DIE = (0.0, 0.0, 255.52, 151.894)
FROZEN_CORE = (2.052, 2.16, 253.476, 149.85)
UTILIZATION_RANGE = (55.0, 72.0)
ASPECT_RANGE = (1.6, 1.8)
MACRO_COUNT = 26
PIN_EDGE_CLEAR = 8.0
SOUTH_BAND = 15.0
SCAN_CHAINS = 16
PIN_LAYERS = {"M5", "M7"}
TOP_ROUTING_LAYER = "M7"
SOUTH_ORDER = ["vary_", "topo_", "resp_", "axi_aw", "axi_b", "axi_w"]
NORTH_PORTS = re.compile(r"^(gpu_clk|gpu_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return statements(match.group(1))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    unit = design["units"]
    die = [int(value) / unit for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / unit, y / unit, (x + count * step) / unit))
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orientation)
        elif entry.startswith("-"):
            name, master = entry.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / unit, int(y) / unit)
        elif entry.startswith("-"):
            pins[entry.split()[1]] = (None, None, None)
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for entry in section(text, "BLOCKAGES"):
            match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                kind = "soft" if "SOFT" in match.group(1) else "hard"
                box = [int(value) / unit for value in match.groups()[1:]]
                blockages.append((kind, box))
    design["blockages"] = blockages

    nets = {}
    for entry in section(text, "NETS"):
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        body = entry.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
    design["nets"] = nets
    return design


class Report:
    def __init__(self, listed=(), prefix=""):
        self.failed = 0
        self.open = 0
        self.listed = listed
        self.prefix = prefix

    # A miss that the pending list names under its key is printed as OPEN and
    # does not fail the check. A file that cannot be read always fails.
    def check(self, name, good, detail):
        key = self.prefix + "floorplan_" + re.sub(r"\W+", "_", name)
        verdict = "PASS"
        if not good and name != "read" and key in self.listed:
            verdict = "OPEN"
            detail += ", listed as %s" % key
            self.open += 1
        elif not good:
            verdict = "FAIL"
            self.failed += 1
        print("%s %-22s %s" % (verdict, name, detail))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, design, settings, sizes):
    given = tuple(float(value) for value in settings.get("CORE_AREA", "").split())
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + 0.27
    core = (right - left) * (top - bottom)
    area = 0.0
    for master, *_ in design["components"].values():
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        area += width * height
    placed = 100.0 * area / core
    frozen = given == FROZEN_CORE and all(abs(a - b) < 0.001 for a, b in zip((left, bottom, right, top), FROZEN_CORE))
    report.check("utilization", frozen and UTILIZATION_RANGE[0] <= placed <= UTILIZATION_RANGE[1],
                 "core %.3f %.3f %.3f %.3f (frozen %s), placed %.1f%% of %.0f um2 (allowed %.0f to %.0f%%)"
                 % (left, bottom, right, top, "kept" if frozen else "NOT kept", placed, core,
                    UTILIZATION_RANGE[0], UTILIZATION_RANGE[1]))
    return (left, bottom, right, top)


def check_outline(report, design, settings):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    given = tuple(float(value) for value in settings.get("DIE_AREA", "").split())
    frozen = given == FROZEN_DIE and all(abs(a - b) < 0.001 for a, b in zip(design["die"], FROZEN_DIE))
    report.check("outline", frozen and ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 "%.3f x %.3f um, %.2f:1 with the long edge south (frozen %s)"
                 % (width, height, aspect, "kept" if frozen else "NOT kept"))


def macros_of(design, sizes):
    found = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master.startswith("fakeregfile"):
            width, height = sizes[master]
            found.append((name, master, orientation, [x, y, x + width, y + height] if x is not None else None))
    return found


def check_macros(report, design, sizes, core):
    macros = macros_of(design, sizes)
    report.check("macro count", len(macros) == MACRO_COUNT, "%d register files" % len(macros))
    bad = [name for name, _, orientation, box in macros if box is None or orientation not in ("N", "FN")]
    report.check("macro orientation", not bad and macros, "R0 or MY only" + (", not %s" % bad[0] if bad else ""))
    if bad:
        return macros

    crowded = []
    for name, _, orientation, box in macros:
        if orientation == "N":
            edge = [box[0] - PIN_EDGE_CLEAR, box[1], box[0], box[3]]
        else:
            edge = [box[2], box[1], box[2] + PIN_EDGE_CLEAR, box[3]]
        if any(overlaps(edge, other) for other_name, _, _, other in macros if other_name != name):
            crowded.append(name)
    report.check("pin-edge channel", not crowded,
                 "%.0f um beside each pin edge free of macros" % PIN_EDGE_CLEAR
                 + (", not beside %s" % crowded[0] if crowded else ""))

    low = min(box[1] for _, _, _, box in macros) - core[1]
    report.check("south pin band", low >= SOUTH_BAND, "lowest macro %.1f um above the core's south edge" % low)
    return macros


def check_keepouts(report, design, settings, macros):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    rows = [[x, y, right, y + 0.27] for x, y, right in design["rows"]]
    intruded = []
    for name, _, _, box in macros:
        keepout = [box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001]
        if any(overlaps(keepout, row) for row in rows):
            intruded.append(name)
    report.check("macro keep-outs", halo_x > 0 and halo_y > 0 and not intruded,
                 "no rows within %.1f x %.1f um of a macro" % (halo_x, halo_y)
                 + (", rows beside %s" % intruded[0] if intruded else ""))

    # Channels run between a mirrored macro and an unmirrored one to its east.
    mouths = {}
    for _, _, west_orientation, west in macros:
        for _, _, east_orientation, east in macros:
            if west_orientation == "FN" and east_orientation == "N" and 0 < east[0] - west[2] <= 2 * PIN_EDGE_CLEAR \
                    and west[1] < east[3] and east[1] < west[3]:
                key = (round(west[2], 1), round(east[0], 1))
                mouths[key] = min(mouths.get(key, 1e9), max(west[1], east[1]))
    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    open_mouths = [key for key, bottom in mouths.items()
                   if not any(overlaps([key[0], bottom - 0.5, key[1], bottom + 0.5], box) for box in soft)]
    report.check("channel mouths", mouths and not open_mouths,
                 "%d channels, each with a soft blockage at its south end" % len(mouths)
                 + (", none at x %.1f" % open_mouths[0][0] if open_mouths else ""))


def check_pins(report, design):
    pins = design["pins"]
    left, bottom, right, top = design["die"]
    misplaced = []
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if layer not in PIN_LAYERS:
            misplaced.append("%s on %s" % (name, layer))
            continue
        wanted = top if NORTH_PORTS.match(name) else bottom
        if abs(y - wanted) > 1.0:
            misplaced.append("%s at y %.1f" % (name, y))
    report.check("pin sides and layers", pins and not misplaced,
                 "wide interfaces south, clock, reset and scan north, on M5 and M7"
                 + (", not %s" % misplaced[0] if misplaced else ""))

    groups = {}
    for name, (layer, x, y) in pins.items():
        for prefix in SOUTH_ORDER:
            if name.startswith(prefix):
                groups.setdefault(prefix, []).append(x)
                break
    order_good = len(groups) == len(SOUTH_ORDER) and all(
        max(groups[a]) < min(groups[b]) for a, b in zip(SOUTH_ORDER, SOUTH_ORDER[1:]))
    buses = {}
    for name, (layer, x, y) in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and not NORTH_PORTS.match(name):
            buses.setdefault(match.group(1), []).append((int(match.group(2)), x))
    reversed_buses = [bus for bus, bits in buses.items()
                      if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    report.check("south order", order_good and not reversed_buses,
                 "interfaces west to east in tiler order, bit 0 at the west end"
                 + (", %s reversed" % reversed_buses[0] if reversed_buses else ""))


def check_chains(report, design):
    components = design["components"]
    nets = design["nets"]
    loads = {}
    driver_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            instance = instance.replace("\\", "")
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Y", "Q"):
                driver_of[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in components.items() if master.startswith("DFF")]

    def buffer(instance):
        return re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", components.get(instance, ("",))[0]) is not None

    # From a net, through any buffers and inverters that repair put in, to the
    # scan inputs and ports it reaches.
    def reached(net):
        frontier = [net]
        visited = set()
        flops, ports = [], []
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif instance in scan_flops and pin == "SI":
                    flops.append(instance)
                elif buffer(instance) and pin == "A":
                    frontier.append(driver_of.get((instance, "Y")))
        return flops, ports

    lengths = []
    broken = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        end = "scan_out[%d]" % chain
        net = next((net for net, terms in nets.items() if ("PIN", "scan_in[%d]" % chain) in terms), None)
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            flops, ports = reached(net)
            if end in ports:
                ended = True
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = driver_of.get((flops[0], "QN"))
        lengths.append(length)
        if not ended:
            broken.append(chain)
    unchained = len(scan_flops - seen)
    good = not broken and not unchained and not plain_flops and len(scan_flops) > 0
    detail = "%d chains, %d scan flops, lengths %d to %d" % (SCAN_CHAINS, len(scan_flops), min(lengths), max(lengths))
    if broken:
        detail += ", chain %d does not reach its scan_out" % broken[0]
    if unchained:
        detail += ", %d flops on no chain" % unchained
    if plain_flops:
        detail += ", %d flops without scan" % len(plain_flops)
    report.check("scan chains", good, detail)


def check_routing_layers(report, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    good = re.match(r"^M[1-7]$", low) and high == TOP_ROUTING_LAYER and int(low[1]) <= int(high[1])
    report.check("routing layers", bool(good), "signals on %s to %s, M8 and M9 for the supply" % (low, high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, action="append", help="flow settings, later files over earlier ones")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--prefix", default="", help="put before every key, for a part's own rows")
    args = parser.parse_args()

    report = Report(pending_keys(args.pending), args.prefix)
    try:
        settings = {}
        for path in args.config:
            settings.update(read_settings(path))
        sizes = read_lef_sizes(args.lef_dir)
        design = read_def(args.def_file)
        core = check_utilization(report, design, settings, sizes)
        check_outline(report, design, settings)
        macros = check_macros(report, design, sizes, core)
        if all(box is not None for *_, box in macros):
            check_keepouts(report, design, settings, macros)
        else:
            report.check("macro keep-outs", False, "macros are not placed")
        check_pins(report, design)
        check_chains(report, design)
        check_routing_layers(report, settings)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        report.check("read", False, "%s: %s" % (type(error).__name__, error))

    if report.failed:
        print("%d failed" % report.failed)
    elif report.open:
        print("floorplan as planned but for %d listed miss%s" % (report.open, "" if report.open == 1 else "es"))
    else:
        print("floorplan as planned")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
