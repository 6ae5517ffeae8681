#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import sys

PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
MODE_LINE = re.compile(r"^mode (\S+)$")
PATH_LINE = re.compile(r"^(slow|fast|typical)\s+(setup|hold)\s+worst\s+(-?\d+\.\d+) ps\s+failing\s+(\d+)\s")
SLEW_LINE = re.compile(r"^(slow|fast|typical)\s+slew\s+worst\s+(\d+\.\d+) ps\s+nets\s+(\d+)\s+drivers\s+(\d+)"
                       r"\s+clock nets\s+(\d+)\s")
CORNERS = ("slow", "fast", "typical")
NEEDED_PATHS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]


def statements(path, section):
    """The statements of one DEF section, each joined into a single line."""
    inside = False
    current = []
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                return
            current.append(text)
            if text.endswith(";"):
                yield " ".join(current)
                current = []
    raise ValueError("no complete %s section in %s" % (section, path))


def section_digest(path, section):
    digest = hashlib.sha256()
    for statement in statements(path, section):
        digest.update(statement.encode())
    return digest.hexdigest()


def read_layout(path):
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        fields = statement.split()
        found = PLACE.search(statement)
        place = (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None
        cells[fields[1]] = (fields[2], place)
    nets = {}
    for statement in statements(path, "NETS"):
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = frozenset(CONNECTION.findall(head.split("+")[0]))
        clock = "+ USE CLOCK" in head or "+ USE CLOCK" in routing
        wiring = hashlib.sha1(" ".join(routing.split()).encode()).hexdigest() if routing else ""
        nets[name] = (pins, clock, wiring)
    return cells, nets


def physical(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def read_timing(path, errors):
    if not os.path.exists(path):
        errors.append("no timing report at %s" % path)
        return None, {}, {}
    mode = None
    paths = {}
    slews = {}
    for line in open(path):
        line = line.rstrip("\n")
        found = MODE_LINE.match(line)
        if found:
            mode = found.group(1)
            continue
        found = PATH_LINE.match(line)
        if found:
            paths[(found.group(1), found.group(2))] = (float(found.group(3)), int(found.group(4)))
            continue
        found = SLEW_LINE.match(line)
        if found:
            clock = int(found.group(5))
            slews[found.group(1)] = (float(found.group(2)), int(found.group(3)) - clock, clock)
    if mode is None:
        errors.append("no mode line in %s" % path)
    for corner, check in NEEDED_PATHS:
        if (corner, check) not in paths:
            errors.append("no %s %s line in %s" % (corner, check, path))
    for corner in CORNERS:
        if corner not in slews:
            errors.append("no %s slew line in %s" % (corner, path))
    return mode, paths, slews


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
    parser.add_argument("--before", required=True, help="DEF of the layout that the ECO starts from")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--timing", action="append", default=[], help="corner report of the ECO, one for each mode")
    parser.add_argument("--drc", required=True, help="the router's violation report of the ECO")
    parser.add_argument("--limit", type=float, default=4.0, help="most instances touched, in percent")
    parser.add_argument("--physical", default="FILLER* DECAP* TAPCELL*", help="masters left out of the count")
    parser.add_argument("--pending", action="append", default=[])
    args = parser.parse_args()
    errors = []
    misses = []
    patterns = args.physical.split()

    # LAYOUTS
    try:
        before_cells, before_nets = read_layout(args.before)
        after_cells, after_nets = read_layout(args.after)
        same_pins = section_digest(args.before, "PINS") == section_digest(args.after, "PINS")
    except (OSError, ValueError, IndexError) as problem:
        print("eco check FAIL  %s" % problem)
        return 1

    # FROZEN CELLS
    # Every cell with a pin on a clock net is frozen: clock buffers and gates,
    # registers and macros.
    frozen = set()
    for pins, clock, _ in before_nets.values():
        if clock:
            frozen.update(cell for cell, _ in pins if cell != "PIN")
    changed = sorted(cell for cell in frozen if after_cells.get(cell) != before_cells.get(cell))
    print("eco frozen   %d cells, %d changed %s" % (len(frozen), len(changed), " ".join(changed[:5])))
    if changed:
        misses.append(("eco_frozen", "%d frozen cells changed" % len(changed)))
    print("eco pins     %s" % ("unchanged" if same_pins else "changed"))
    if not same_pins:
        misses.append(("eco_pins", "pins changed"))

    clock_changed = sorted(name for name, (pins, clock, _) in before_nets.items()
                           if clock and (name not in after_nets or after_nets[name][0] != pins))
    clock_changed += sorted(name for name, (_, clock, _) in after_nets.items() if clock and name not in before_nets)
    clock_rerouted = sum(1 for name, (_, clock, wiring) in before_nets.items()
                         if clock and name in after_nets and after_nets[name][2] != wiring)
    print("eco clock    %d clock nets changed in their pins, %d rerouted" % (len(clock_changed), clock_rerouted))
    if clock_changed:
        misses.append(("eco_clock_nets", "%d clock nets changed" % len(clock_changed)))

    # TOUCHED INSTANCES
    counted = [name for name, (master, _) in before_cells.items() if not physical(master, patterns)]
    added = [name for name, (master, _) in after_cells.items()
             if name not in before_cells and not physical(master, patterns)]
    removed = [name for name in counted if name not in after_cells]
    resized = [name for name in counted if name in after_cells and after_cells[name][0] != before_cells[name][0]]
    # A cell that was resized and also moved counts under both, as in the
    # sign-off's ECO share.
    moved = [name for name in counted if name in after_cells and after_cells[name][1] != before_cells[name][1]]
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(counted) if counted else 100.0
    print("eco cells    %d in the starting layout without %s" % (len(counted), ", ".join(patterns)))
    print("eco touched  %d added, %d resized, %d moved, %d removed: %d, %.3f%% (at most %.1f%%)"
          % (len(added), len(resized), len(moved), len(removed), touched, share, args.limit))
    if share > args.limit:
        misses.append(("eco_touched", "%.2f%% of instances touched" % share))

    new_nets = sum(1 for name in after_nets if name not in before_nets)
    rerouted = sum(1 for name, (_, _, wiring) in before_nets.items()
                   if name in after_nets and after_nets[name][2] != wiring)
    print("eco nets     %d new, %d rerouted, %d removed"
          % (new_nets, rerouted, sum(1 for name in before_nets if name not in after_nets)))

    # TIMING
    for path in args.timing:
        mode, paths, slews = read_timing(path, errors)
        for (corner, check), (slack, failing) in sorted(paths.items()):
            print("eco timing   %s %s %s %.2f ps, %d failing" % (mode, corner, check, slack, failing))
            if (corner, check) in NEEDED_PATHS and (slack < 0 or failing):
                misses.append(("eco_" + check, "%s %s %.2f ps" % (mode, corner, slack)))
        for corner in CORNERS:
            if corner not in slews:
                continue
            worst, data, clock = slews[corner]
            print("eco slew     %s %s worst %.2f ps, %d data nets and %d clock nets over the limit"
                  % (mode, corner, worst, data, clock))
            if data:
                misses.append(("eco_data_slew", "%s %s %d nets" % (mode, corner, data)))
            if clock:
                misses.append(("eco_clock_slew", "%s %s %d nets" % (mode, corner, clock)))
    if not args.timing:
        errors.append("no timing report given")

    # ROUTER VIOLATIONS
    if not os.path.exists(args.drc):
        errors.append("no router violation report at %s" % args.drc)
    else:
        violations = sum(1 for line in open(args.drc) if line.startswith("violation type:"))
        print("eco drc      %d violations" % violations)
        if violations:
            misses.append(("eco_drc", "%d router violations" % violations))

    keys = pending_keys(args.pending)
    status = 0
    for error in errors:
        print("eco check FAIL  %s" % error)
        status = 1
    for key, figure in misses:
        if key in keys:
            print("eco check listed  %s %s" % (key, figure))
        else:
            print("eco check FAIL  %s %s" % (key, figure))
            status = 1
    if status == 0:
        print("eco check PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
