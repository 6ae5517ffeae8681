#!/usr/bin/env python3
import argparse
import sys


class Unreadable(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable("cannot read %s: %s" % (path, error.strerror))
        macro = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    classes[macro] = "cell"
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and len(words) >= 2 and words[1] == "BLOCK":
                    classes[macro] = "macro"
                elif words[:2] == ["USE", "CLOCK"] and classes[macro] == "cell":
                    classes[macro] = "clocked"
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    if not classes:
        raise Unreadable("no LEF macro in %s" % " ".join(paths))
    return classes


def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    units = None
    components = {}
    inside = False
    finished = False
    statement = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name, master, place = parse_component(statement, path)
            if name in components:
                raise Unreadable("%s: component %s appears twice" % (path, name))
            components[name] = (master, place)
            statement = []
    if units is None:
        raise Unreadable("%s: no UNITS DISTANCE MICRONS line" % path)
    if not finished:
        raise Unreadable("%s: no complete COMPONENTS section" % path)
    return units, components


def parse_component(words, path):
    if len(words) < 4 or words[0] != "-":
        raise Unreadable("%s: cannot parse component statement '%s'" % (path, " ".join(words[:8])))
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot parse the place of %s" % (path, name))
    return name, master, place


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def describe(place, units):
    if place is None:
        return "unplaced"
    return "(%.3f, %.3f) %s" % (place[0] / units, place[1] / units, place[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--key", default="tfw_revb_frozen_places")
    parser.add_argument("--show", type=int, default=20, help="differences printed of each kind")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        start_units, start = read_components(args.start)
        final_units, final = read_components(args.final)
        if start_units != final_units:
            raise Unreadable("database units differ: %d in %s, %d in %s"
                             % (start_units, args.start, final_units, args.final))
        unknown = sorted({master for master, _ in list(start.values()) + list(final.values())
                          if master not in classes})
        if unknown:
            raise Unreadable("no LEF for %d masters, such as %s" % (len(unknown), ", ".join(unknown[:5])))
    except Unreadable as error:
        print("%s FAIL  %s" % (args.key, error))
        return 1

    # FROZEN SET
    # Clock gates have a clock pin too and are kept with the registers, since the
    # clock tree is frozen.
    frozen = {name: entry for name, entry in start.items() if classes[entry[0]] in ("macro", "clocked")}
    if not frozen:
        print("%s FAIL  no register or macro in %s" % (args.key, args.start))
        return 1
    counts = {kind: sum(1 for master, _ in frozen.values() if classes[master] == kind)
              for kind in ("clocked", "macro")}

    # COMPARISON
    # A flop of another size fails as well, because rev B resizes combinational
    # cells only and a wider flop would change the placement around it.
    differences = {"missing": [], "moved": [], "remastered": [], "unplaced": [], "added": []}
    for name, (master, place) in sorted(frozen.items()):
        label = name.replace("\\", "")
        if place is None:
            differences["unplaced"].append("%s (%s) has no place in the start layout" % (label, master))
            continue
        if name not in final:
            differences["missing"].append("%s (%s) at %s" % (label, master, describe(place, start_units)))
            continue
        final_master, final_place = final[name]
        if final_master != master:
            differences["remastered"].append("%s from %s to %s" % (label, master, final_master))
        if final_place != place:
            differences["moved"].append("%s (%s) from %s to %s" % (
                label, master, describe(place, start_units), describe(final_place, final_units)))
    for name, (master, place) in sorted(final.items()):
        if name not in start and classes[master] in ("macro", "clocked"):
            differences["added"].append("%s (%s) at %s" % (name.replace("\\", ""), master, describe(place, final_units)))

    # REPORT
    total = 0
    for kind, lines in differences.items():
        total += len(lines)
        for line in lines[:args.show]:
            print("%s %s  %s" % (args.key, kind, line))
        if len(lines) > args.show:
            print("%s %s  and %d more" % (args.key, kind, len(lines) - args.show))
    summary = "%s and %s of %s against %s" % (
        plural(counts["clocked"], "clocked cell"), plural(counts["macro"], "macro"), args.start, args.final)
    if total:
        figures = ", ".join("%d %s" % (len(lines), kind) for kind, lines in differences.items() if lines)
        print("%s FAIL  %s; %s" % (args.key, figures, summary))
        return 1
    print("%s pass  %s keep their places, orientations and masters" % (args.key, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
