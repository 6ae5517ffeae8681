import os

import pya

# Variables come from klayout -rd: congestion_map (written by
# flow/congestion_map.tcl from the global route database) and image (the PNG
# to write).
if not os.path.isfile(congestion_map):
    raise RuntimeError(f"cannot read {congestion_map}")

# Usage over capacity, in bins that end at the fraction given. Exactly full is
# a bin of its own, and anything above is overflow.
BINS = [
    (0.4, "under 40%", 0xffffcc),
    (0.5, "40 to 50%", 0xffeda0),
    (0.6, "50 to 60%", 0xfed976),
    (0.7, "60 to 70%", 0xfeb24c),
    (0.8, "70 to 80%", 0xfd8d3c),
    (0.9, "80 to 90%", 0xfc4e2a),
    (0.999, "90 to 100%", 0xe31a1c),
    (1.0, "100%, full", 0x99000d),
    (float("inf"), "over 100%", 0x000000),
]
OVER_MARK = 0x2060ff
INK = 0x000000

# CONGESTION MAP
die = None
layers = []
macros = []
gcells = []
with open(congestion_map) as stream:
    for number, line in enumerate(stream, start=1):
        words = line.split()
        if words[:1] == ["die"] and len(words) == 6:
            die = pya.Box(*(int(value) for value in words[1:5]))
            per_micron = int(words[5])
        elif words[:1] == ["layer"] and len(words) == 3:
            layers.append((words[1], words[2]))
        elif words[:1] == ["macro"] and len(words) == 6:
            macros.append(pya.Box(*(int(value) for value in words[2:6])))
        elif words[:1] == ["gcell"] and len(words) == 5 + 2 * len(layers):
            gcells.append([int(value) for value in words[1:]])
        else:
            raise RuntimeError(f"{congestion_map}:{number}: cannot read {line.strip()[:60]}")
if die is None or not gcells:
    raise RuntimeError(f"{congestion_map} has no die area or no gcells")

directions = {}
for index, (name, direction) in enumerate(layers):
    if any(gcell[5 + 2 * index] for gcell in gcells):
        directions.setdefault(direction, []).append(index)
if sorted(directions) != ["horizontal", "vertical"]:
    raise RuntimeError(f"{congestion_map} lacks routing capacity in one direction")

# DRAWING
picture = pya.Layout()
picture.dbu = 1.0 / per_micron
top = picture.create_cell("tfw")
bin_layers = [picture.layer(number, 0) for number in range(1, len(BINS) + 1)]
macro_layer = picture.layer(30, 0)
over_layer = picture.layer(31, 0)
ink_layer = picture.layer(40, 0)

generator = pya.TextGenerator.default_generator()


def write(words, x, y, height):
    """Text as polygons, with its baseline at (x, y) in microns."""
    magnification = height / (generator.height() * generator.dbu())
    glyphs = generator.text(words, picture.dbu, magnification)
    top.shapes(ink_layer).insert(glyphs.moved(round(x * per_micron), round(y * per_micron)))


def bin_of(ratio):
    return next(index for index, (limit, _, _) in enumerate(BINS) if ratio <= limit)


# One panel for each direction, horizontal above vertical.
gap = round(14 * per_micron)
mark = round(2.5 * per_micron)
summary = []
for panel, direction in enumerate(["horizontal", "vertical"]):
    shift = pya.Trans(0, -panel * (die.height() + gap))
    names = ", ".join(layers[index][0] for index in directions[direction])
    over_gcells = 0
    worst = 0.0
    for gcell in gcells:
        usage = sum(gcell[4 + 2 * index] for index in directions[direction])
        capacity = sum(gcell[5 + 2 * index] for index in directions[direction])
        ratio = usage / capacity if capacity else float("inf") if usage else 0.0
        worst = max(worst, ratio)
        box = pya.Box(*gcell[:4]).transformed(shift)
        top.shapes(bin_layers[bin_of(ratio)]).insert(box)
        if any(gcell[4 + 2 * index] > gcell[5 + 2 * index] for index in directions[direction]):
            over_gcells += 1
            top.shapes(over_layer).insert(box.enlarged(mark, mark))
    for macro in macros:
        top.shapes(macro_layer).insert(macro.transformed(shift))
    top.shapes(macro_layer).insert(die.transformed(shift))
    bottom = (die.top - panel * (die.height() + gap)) / per_micron
    write(f"{direction} layers ({names})", die.left / per_micron, bottom + 2.5, 3.6)
    summary.append(f"{direction}: worst {worst:.0%}, {over_gcells} gcells over")

# LEGEND
left = die.right / per_micron + 8.0
line = die.top / per_micron - 5.0
write("Usage over capacity", left, line, 3.6)
line -= 7.0
for index, (_, label, _) in enumerate(BINS):
    swatch = pya.Box(round(left * per_micron), round(line * per_micron),
                     round((left + 5.0) * per_micron), round((line + 3.2) * per_micron))
    top.shapes(bin_layers[index]).insert(swatch)
    write(label, left + 7.0, line + 0.2, 2.8)
    line -= 5.0
swatch = pya.Box(round((left + 1.0) * per_micron), round((line + 0.6) * per_micron),
                 round((left + 4.0) * per_micron), round((line + 2.6) * per_micron))
top.shapes(over_layer).insert(swatch)
write("a layer over capacity", left + 7.0, line + 0.2, 2.8)
line -= 5.0
top.shapes(macro_layer).insert(pya.Box(round(left * per_micron), round(line * per_micron),
                                       round((left + 5.0) * per_micron), round((line + 3.2) * per_micron)))
write("register file", left + 7.0, line + 0.2, 2.8)
line -= 9.0
gcell_size = (gcells[0][2] - gcells[0][0]) / per_micron
notes = [
    f"Each gcell ({gcell_size:g} um) shows the usage",
    "of its layers in one direction over",
    "their tracks. Usage is the wires of",
    "global routing plus the tracks that",
    "macros, power straps and layer",
    "reserves take, as the router counts",
    "them for overflow.",
    "",
] + summary
for note in notes:
    write(note, left, line, 2.4)
    line -= 4.0

# IMAGE
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    info = picture.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


for layer, (_, _, colour) in zip(bin_layers, BINS):
    show(layer, colour, colour)
show(macro_layer, INK, INK, pattern=1)
show(over_layer, OVER_MARK, OVER_MARK, pattern=1, width=2)
show(ink_layer, INK, INK)

view.max_hier()
frame = pya.DBox(die.left / per_micron - 3.0, (die.bottom - die.height() - gap) / per_micron - 3.0,
                 left + 72.0, die.top / per_micron + 8.0)
image_width = 1400
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image, image_width, image_height, 0, 2, 0, frame, False)
print(f"{image}: {len(gcells):,} gcells, " + "; ".join(summary))
