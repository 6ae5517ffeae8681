import os
import re
from collections import Counter, defaultdict

import pya

# Variables come from klayout -rd: layout (the placed DEF), lef_folder (the
# platform's LEF files, for the cell sizes) and image (the PNG to write).
if not os.path.isfile(layout):
    raise RuntimeError(f"cannot read {layout}")
lef_files = sorted(os.path.join(lef_folder, name) for name in os.listdir(lef_folder) if name.endswith(".lef"))

UNITS = [
    ("u_intake", "intake", 0x1f77b4),
    ("u_assembly", "assembly", 0xff7f0e),
    ("u_config", "config", 0x2ca02c),
    ("u_replay", "replay", 0xd62728),
    ("u_pack", "pack", 0x9467bd),
    ("u_queue", "queue", 0xe0b000),
    ("u_writeout", "write-out", 0x17becf),
]
NO_UNIT_COLOUR = 0xa0a0a0
MACRO_FILL = 0xf0f0f0
INK = 0x000000

# CELL SIZES
sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:2] == ["END", master]:
                master = None
            elif master and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if sizes.setdefault(master, size) != size:
                    raise RuntimeError(f"{master} has two sizes in {lef_folder}")

# PLACED DEF
with open(layout) as stream:
    text = stream.read()


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise RuntimeError(f"{layout} has no {name} section")
    return match.group(1)


units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units_match or not die_match:
    raise RuntimeError(f"{layout} has no units or die area")
per_micron = int(units_match.group(1))
die = pya.Box(*(int(value) for value in die_match.groups()))

placement = re.compile(
    r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
components = {}
statements = [entry for entry in section("COMPONENTS").split(";") if entry.strip()]
for statement in statements:
    match = placement.search(statement)
    if not match:
        raise RuntimeError(f"unplaced or unread component: {statement.strip()[:80]}")
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = pya.Box(x, y, x + round(width * per_micron), y + round(height * per_micron))
    components[name] = (master, box)

pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
nets = []
for statement in section("NETS").split(";"):
    connections = statement.split(" + ")[0]
    members = {name for name in pin.findall(connections) if name in components}
    if len(members) > 1:
        nets.append(members)

# UNIT OF EVERY CELL
# Cells without a unit prefix take the unit most common among the other cells
# on their nets. A cell whose nets reach only such cells is settled in a later
# round, once its neighbours have a unit, and ties go to the unit listed first.
unit_names = {prefix: name for prefix, name, _ in UNITS}
unit_order = [name for _, name, _ in UNITS]
unit_of = {name: unit_names.get(name.split(".", 1)[0]) for name in components}
named_count = sum(1 for unit in unit_of.values() if unit)

nets_of = defaultdict(list)
for index, members in enumerate(nets):
    for name in members:
        if unit_of[name] is None:
            nets_of[name].append(index)

rounds = 0
while True:
    tally = {}
    settled = {}
    for name, indices in nets_of.items():
        votes = Counter()
        for index in indices:
            if index not in tally:
                tally[index] = Counter(unit_of[member] for member in nets[index] if unit_of[member])
            votes.update(tally[index])
        if votes:
            best = max(votes.values())
            settled[name] = next(unit for unit in unit_order if votes[unit] == best)
    if not settled:
        break
    rounds += 1
    unit_of.update(settled)
    for name in settled:
        del nets_of[name]

# DRAWING
picture = pya.Layout()
picture.dbu = 1.0 / per_micron
top = picture.create_cell("tfw")
layer_of = {unit: picture.layer(number, 0) for number, unit in enumerate(unit_order, start=1)}
layer_of[None] = picture.layer(20, 0)
macro_layer = picture.layer(30, 0)
outline_layer = picture.layer(31, 0)
ink_layer = picture.layer(40, 0)

generator = pya.TextGenerator.default_generator()


def write(words, x, y, height, centred=False):
    """Text as polygons, with its baseline at (x, y) in microns."""
    magnification = height / (generator.height() * generator.dbu())
    glyphs = generator.text(words, picture.dbu, magnification)
    left = x * per_micron
    if centred:
        left -= glyphs.bbox().width() / 2
    top.shapes(ink_layer).insert(glyphs.moved(round(left), round(y * per_micron)))


def macro_label(name):
    queue = re.search(r"gen_queue_bank\\?\[(\d+)\\?\]\.gen_queue_slice\\?\[(\d+)\\?\]", name)
    if queue:
        return f"Q{queue.group(1)}.{queue.group(2)}"
    window = re.search(r"gen_window_bank\\?\[(\d+)\\?\]", name)
    if window:
        return f"W{window.group(1)}"
    replay = re.search(r"gen_replay_ram\\?\[(\d+)\\?\]", name)
    if replay:
        return f"R{replay.group(1)}"
    return ""


counts = Counter()
macro_count = 0
for name, (master, box) in components.items():
    if master.startswith("fakeregfile"):
        macro_count += 1
        top.shapes(macro_layer).insert(box)
        centre = box.center()
        write(macro_label(name), centre.x / per_micron, centre.y / per_micron - 1.0, 2.8, centred=True)
    else:
        counts[unit_of[name]] += 1
        top.shapes(layer_of[unit_of[name]]).insert(box)
top.shapes(outline_layer).insert(die)

# LEGEND
die_width = die.width() / per_micron
die_height = die.height() / per_micron
left = die.left / per_micron + die_width + 6.0
line = die.top / per_micron - 5.0
write("Placed cells by unit", left, line, 3.6)
line -= 7.0
for unit in unit_order + [None]:
    swatch = pya.Box(round(left * per_micron), round(line * per_micron),
                     round((left + 5.0) * per_micron), round((line + 3.2) * per_micron))
    top.shapes(layer_of[unit]).insert(swatch)
    write(f"{unit or 'no unit'}  {counts[unit]:,}", left + 7.0, line + 0.2, 2.8)
    line -= 5.0
swatch = pya.Box(round(left * per_micron), round(line * per_micron),
                 round((left + 5.0) * per_micron), round((line + 3.2) * per_micron))
top.shapes(macro_layer).insert(swatch)
write(f"register file  {macro_count}", left + 7.0, line + 0.2, 2.8)
line -= 8.0
notes = [
    "W window bank, R replay memory,",
    "Qb.s queue bank b, slice s",
    "",
    f"{named_count:,} cells carry a unit prefix.",
    "Each other cell takes the unit most",
    "common among the cells on its nets,",
    "in rounds outward from the named",
    f"cells ({rounds} rounds here). Grey: tap",
    "cells and cells that reach no unit.",
]
for note in notes:
    write(note, left, line, 2.4)
    line -= 4.0

# IMAGE
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, fill, frame, pattern=0):
    info = picture.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


for _, unit, colour in UNITS:
    show(layer_of[unit], colour, colour)
show(layer_of[None], NO_UNIT_COLOUR, NO_UNIT_COLOUR)
show(macro_layer, MACRO_FILL, INK)
show(outline_layer, INK, INK, pattern=1)
show(ink_layer, INK, INK)

view.max_hier()
frame = pya.DBox(die.left / per_micron - 3.0, die.bottom / per_micron - 3.0,
                 left + 72.0, die.top / per_micron + 3.0)
image_width = 1400
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image, image_width, image_height, 0, 2, 0, frame, False)
print(f"{image}: {len(components):,} components, {named_count:,} named, "
      f"{rounds} rounds, {counts[None]:,} without a unit")
