#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(values) != 4:
                    break
                return units, values
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError("%s: no UNITS and rectangular DIEAREA in the header" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", default="tfw")
    args = parser.parse_args()

    try:
        units, die = read_die(args.layout)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print("views gds FAIL  cannot be read: %s" % error)
        return 2

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print("views gds FAIL  top cells %s, expected %s alone" % (", ".join(tops) or "none", args.top))
        return 1

    # Both boxes are compared in the DEF's database units.
    box = layout.top_cell().dbbox()
    found = [round(value * units) for value in (box.left, box.bottom, box.right, box.top)]
    if found != die:
        print("views gds FAIL  bounding box %s um, DEF die %s um"
              % (box, " ".join("%g" % (value / units) for value in die)))
        return 1

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print("views gds pass  top cell %s of %g x %g um equals the DEF's die, %d cells, %d of them empty (%s)"
          % (args.top, box.width(), box.height(), layout.cells(), len(empty), ", ".join(empty) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
