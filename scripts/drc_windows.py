#!/usr/bin/env python3
"""Windows of the die that DRC runs read, from the clips left in their folders."""
import argparse
import glob
import os
import sys

import klayout.db as db

# The clip of a window keeps whole wires that cross it, so the window is the
# box that the cut and local layers share, and its centre names it.
WINDOW_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0)}


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in WINDOW_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        box = extent if box is None else box & extent
    if box is None or box.empty():
        raise ValueError("no window found in %s" % path)
    return round(box.center().x), round(box.center().y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="run folders, each with a drc/ folder of window clips")
    parser.add_argument("--windows", type=int, default=416, help="windows of the die")
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print("drc windows FAIL  no window clips in %s" % folder)
            return 1
        centres = {window_centre(clip) for clip in clips}
        print("%-50s %3d clips, %3d windows, %3d not read before" % (folder, len(clips), len(centres), len(centres - seen)))
        seen |= centres
    print("together %d of %d windows (%.1f%%)" % (len(seen), args.windows, 100.0 * len(seen) / args.windows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
