#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# LEF statements inside a pin that carry nothing the DEF can be held to
PIN_IGNORED = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
               "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"}


class ParseError(Exception):
    pass


def statements(lines):
    """Yield (line number, words) for each statement, one a line or split by ';'."""
    for number, line in lines:
        line = line.split("#", 1)[0]
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def read_lef(path, macro):
    with open(path) as handle:
        numbered = list(enumerate(handle, 1))
    stream = statements(numbered)
    size = None
    origin = (0.0, 0.0)
    units = None
    pins = {}
    found = False
    for number, words in stream:
        if words[0] == "UNITS":
            for number, words in stream:
                if words[0] == "DATABASE":
                    units = int(words[2])
                elif words[0] == "END":
                    break
        elif words[:2] == ["MACRO", macro]:
            found = True
            break
    if not found:
        raise ParseError("%s: no MACRO %s" % (path, macro))
    if units is None:
        raise ParseError("%s: no UNITS DATABASE MICRONS" % path)

    pin = None
    layer = None
    in_port = False
    for number, words in stream:
        keyword = words[0]
        if pin is None:
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif keyword == "OBS":
                for number, words in stream:
                    if words == ["END"]:
                        break
            elif words == ["END", macro]:
                break
            else:
                raise ParseError("%s:%d: unexpected '%s' in MACRO %s" % (path, number, " ".join(words), macro))
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ParseError("%s:%d: RECT before LAYER in pin %s" % (path, number, pin["name"]))
                corners = [round(float(value) * units) for value in words[1:5]]
                pin["shapes"].add((layer,) + tuple(normalized(corners)))
            elif keyword == "END":
                in_port = False
                layer = None
            else:
                raise ParseError("%s:%d: unexpected '%s' in a port of pin %s" % (path, number, " ".join(words), pin["name"]))
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and words[1:] == [pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif keyword not in PIN_IGNORED:
            raise ParseError("%s:%d: unexpected '%s' in pin %s" % (path, number, " ".join(words), pin["name"]))
    if size is None:
        raise ParseError("%s: MACRO %s has no SIZE" % (path, macro))
    return {"units": units, "size": size, "origin": origin, "pins": pins}


def normalized(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def placed(box, point, orientation):
    """A DEF pin shape, relative to its placement point, in die coordinates."""
    x1, y1, x2, y2 = box
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in transforms:
        raise ParseError("unknown orientation %s" % orientation)
    ax, ay = transforms[orientation](x1, y1)
    bx, by = transforms[orientation](x2, y2)
    return normalized((ax + point[0], ay + point[1], bx + point[0], by + point[1]))


def read_def(path):
    text = []
    units = die = None
    count = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ParseError("%s: DIEAREA is not a rectangle" % path)
                die = normalized(values)
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                break
        if count is None:
            raise ParseError("%s: no PINS section" % path)
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise ParseError("%s: PINS section has no end" % path)
    if units is None or die is None:
        raise ParseError("%s: no UNITS or DIEAREA ahead of the pins" % path)

    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError("%s: pin entry does not start with '-': %s" % (path, " ".join(words[:6])))
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ParseError("%s: pin %s: unexpected '%s'" % (path, pin["name"], word))
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                if pending:
                    raise ParseError("%s: pin %s: port without placement" % (path, pin["name"]))
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                if words[index] == "MASK":
                    index += 2
                if words[index] == "DESIGNRULEWIDTH" or words[index] == "SPACING":
                    index += 2
                numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                if words[index] != "(" or words[index + 4] != "(":
                    raise ParseError("%s: pin %s: bad LAYER shape" % (path, pin["name"]))
                pending.append((layer, numbers))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point = (int(words[index + 3]), int(words[index + 4]))
                orientation = words[index + 6]
                for layer, box in pending:
                    pin["shapes"].add((layer,) + placed(box, point, orientation))
                pending = []
                index += 7
            else:
                raise ParseError("%s: pin %s: unexpected '+ %s'" % (path, pin["name"], keyword))
        if pending:
            raise ParseError("%s: pin %s has shapes but no placement" % (path, pin["name"]))
        pins[pin["name"]] = pin
    if len(pins) != count:
        raise ParseError("%s: PINS says %d, %d read" % (path, count, len(pins)))
    return {"units": units, "die": die, "pins": pins}


def compare(lef, design):
    faults = []
    if lef["units"] != design["units"]:
        faults.append("database units: LEF %d, DEF %d" % (lef["units"], design["units"]))
        return faults
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    size = (round(lef["size"][0] * units), round(lef["size"][1] * units))
    if size != (x2 - x1, y2 - y1):
        faults.append("size: LEF %g x %g um, DEF die %g x %g um"
                      % (lef["size"][0], lef["size"][1], (x2 - x1) / units, (y2 - y1) / units))
    # The abstract's origin is the die's lower-left corner.
    shift = (x1 - round(lef["origin"][0] * units), y1 - round(lef["origin"][1] * units))

    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        faults.append("pin %s: in the DEF only" % name)
    for name in sorted(lef_names - def_names):
        faults.append("pin %s: in the LEF only" % name)
    for name in sorted(lef_names & def_names):
        lef_pin = lef["pins"][name]
        def_pin = design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append("pin %s: direction LEF %s, DEF %s" % (name, lef_pin["direction"], def_pin["direction"]))
        if lef_pin["use"] != def_pin["use"]:
            faults.append("pin %s: use LEF %s, DEF %s" % (name, lef_pin["use"], def_pin["use"]))
        lef_shapes = {(layer, a + shift[0], b + shift[1], c + shift[0], d + shift[1])
                      for layer, a, b, c, d in lef_pin["shapes"]}
        if not lef_shapes:
            faults.append("pin %s: no shape in the LEF" % name)
        for shape in sorted(lef_shapes - def_pin["shapes"]):
            faults.append("pin %s: LEF shape %s %s not in the DEF" % (name, shape[0], microns(shape[1:], units)))
        for shape in sorted(def_pin["shapes"] - lef_shapes):
            faults.append("pin %s: DEF shape %s %s not in the LEF" % (name, shape[0], microns(shape[1:], units)))
    return faults


def microns(box, units):
    return "(%s)" % " ".join("%g" % (value / units) for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--macro", default="tfw")
    parser.add_argument("--figures", help="file for the pin count by layer and direction")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        design = read_def(args.layout)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("views pins FAIL  cannot be read: %s" % error)
        return 2
    if not design["pins"]:
        print("views pins FAIL  the DEF has no pins")
        return 1

    faults = compare(lef, design)
    tally = collections.Counter()
    for pin in lef["pins"].values():
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            tally[(pin["use"], pin["direction"], layer)] += 1
    layers = ", ".join("%s %s on %s: %d" % (use.lower(), direction.lower(), layer, count)
                       for (use, direction, layer), count in sorted(tally.items()))
    if args.figures:
        with open(args.figures, "w") as output:
            output.write("pins %d\n" % len(lef["pins"]))
            for (use, direction, layer), count in sorted(tally.items()):
                output.write("%s %s %s %d\n" % (use.lower(), direction.lower(), layer, count))

    if faults:
        print("views pins FAIL  %d differences between %s and %s" % (len(faults), args.lef, args.layout))
        for fault in faults[:20]:
            print("  " + fault)
        if len(faults) > 20:
            print("  and %d more" % (len(faults) - 20))
        return 1
    print("views pins pass  %d pins with the DEF's names, directions, layers and rectangles (%s)"
          % (len(lef["pins"]), layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
