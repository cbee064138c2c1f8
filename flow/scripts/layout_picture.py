"""Layout pictures of a level"""

import collections
import json
import os
import re
import sys

import klayout.db
import klayout.lay
import odb

# Level, final database, RTL and picture folder
level = os.environ["LEVEL"]
build_dir = os.environ.get("BUILD_DIR", os.path.join("build", level))
design_json = os.environ.get("DESIGN_JSON", "design.json")
pictures_dir = os.environ.get("PICTURES_DIR", os.path.join(build_dir, "reports"))
upper_layers = os.environ.get("UPPER_LAYERS", "").split()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
odb_file = os.path.join(build_dir, "6_final.odb")
for path in (odb_file, design_json):
    if not os.path.isfile(path):
        print(f"ERROR: {path} is missing", flush=True)
        sys.exit(1)
if not upper_layers:
    print(f"ERROR: no upper layers named for {level}", flush=True)
    sys.exit(1)
os.makedirs(pictures_dir, exist_ok=True)

# Read the final database
print(f"pictures: reading {odb_file}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_left, die_bottom = die.xMin() / microns, die.yMin() / microns
die_right, die_top = die.xMax() / microns, die.yMax() / microns
tech_layers = [layer.getName() for layer in database.getTech().getLayers()]
for name in upper_layers:
    if name not in tech_layers:
        print(f"ERROR: layer {name} is not in the technology", flush=True)
        sys.exit(1)

# Registers of the level's own module, the targets of its nonblocking
# assignments, from the RTL file that declares the module
own_registers = set()
with open(design_json) as description:
    rtl_files = json.load(description)["files"]
for path in rtl_files:
    with open(path) as source:
        text = source.read()
    if re.search(rf"^\s*module\s+{level}\b", text, re.MULTILINE):
        own_registers.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
if not own_registers:
    print(f"ERROR: no registers of module {level} found in the files of {design_json}", flush=True)
    sys.exit(1)

# Colours of the units, the most distinct first
palette = [
    0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0x76b7b2, 0xedc948,
    0x9c755f, 0xff9da7, 0x2f6f2f, 0x1f3e8a, 0xd37295, 0x8cd17d, 0xa0cbe8,
]
glue_colour = 0xb0b0b0
clock_colour = 0x202020
macro_colour = 0xe4e4e4
partition_colour = 0xf4f4f4
blockage_colour = 0xb03020
text_colour = 0x000000
outline_colour = 0x000000
pin_colour = 0xe01010
metal_colours = {
    "M2": 0x4a7fd4, "M3": 0xd45a4a, "M4": 0x2f9a4f, "M5": 0xd08a10,
    "M6": 0x8a3ad4, "M7": 0x1a9ab0, "M8": 0xc03a7a, "M9": 0x7a7a20,
}

# Dither patterns of KLayout's standard set
solid = 0
hollow = 1
hatched = 9

# Font of the labels, capitals only, 0.7 um high and 0.6 um apart at magnification 1
font = klayout.db.TextGenerator.default_generator()
font_height = 0.7
font_advance = 0.6


def short_name(name):
    """Instance name without escapes"""
    return name.replace("\\", "")


def macro_label(name):
    """Unit and indices of a macro instance"""
    parts = short_name(name).split(".")
    indices = re.findall(r"\[(\d+)\]", short_name(name))
    unit = parts[0][2:] if parts[0].startswith("u_") else parts[0]
    return " ".join([unit, ".".join(indices)]).strip()


def prefixes(pins):
    """First words of the pins' names"""
    return {name.split("_")[0] for along, name in pins}


def tint(colour, share):
    """Colour mixed with white"""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def add_text(cell, layer, string, x, y, height, anchor="left", rotate=False):
    """Text as polygons, x and y in microns at the anchor"""
    region = font.text(string, cell.layout().dbu, height / font_height)
    box = region.bbox()
    dx = -box.width() // 2 if anchor == "centre" else 0
    region.move(dx, -box.height() // 2)
    if rotate:
        region.transform(klayout.db.Trans(klayout.db.Trans.R90))
    region.move(round(x / cell.layout().dbu), round(y / cell.layout().dbu))
    cell.shapes(layer).insert(region)


def box_of(rect):
    """Layout box of a database rectangle, both in database units"""
    return klayout.db.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def centre(rect):
    """Centre of a database rectangle in microns"""
    return (rect.xMin() + rect.xMax()) / 2 / microns, (rect.yMin() + rect.yMax()) / 2 / microns


def scene_of(margin_chars, legend_chars):
    """Scene box around the die with a legend on its right, and the text height"""
    margin = 0.03 * (die_right - die_left)

    # Solve for a text height of 11 pixels, since the legend's width depends on it
    legend_width = legend_chars * font_advance / font_height + 6
    pixel = (die_right - die_left + 2 * margin) / (width - 11 * (2 * margin_chars + legend_width))
    text_height = 11 * pixel
    side = margin + margin_chars * text_height
    scene = klayout.db.DBox(die_left - side, die_bottom - side,
                            die_right + side + legend_width * text_height, die_top + side)
    return scene, text_height


def add_legend(cell, entries, x, y, text_height, title):
    """Title and a swatch with a label for each layer"""
    layout = cell.layout()
    text_layer = layout.layer(1, 0)
    add_text(cell, text_layer, title, x, y, 1.4 * text_height)
    y -= 2.8 * text_height
    swatch = 1.4 * text_height
    for layer, label in entries:
        box = klayout.db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
        cell.shapes(layer).insert(box.to_itype(layout.dbu))
        add_text(cell, text_layer, label, x + swatch + text_height, y, text_height)
        y -= 2.2 * text_height


def save_picture(layout, layers, scene, png_file):
    """Draw the layers, the last on top, and write the PNG"""
    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, name, pattern, frame, line in layers:
        properties = klayout.lay.LayerProperties()
        properties.source = f"{layer}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(width * scene.height() / scene.width())
    view.save_image_with_options(png_file, width, height, 0, 1, 0, scene, False)
    print(f"pictures: wrote {png_file} ({os.path.getsize(png_file)} bytes)", flush=True)


# Sort the instances into macros, partitions and placed standard cells
physical_only = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
macros = []
partitions = []
cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        if master.getName() == "hsw_partition":
            partitions.append(instance)
        else:
            macros.append(instance)
    elif master.getType() not in physical_only and not instance.getName().startswith("PHY_"):
        cells.append(instance)
print(f"pictures: {len(cells)} standard cells, {len(macros)} macros, {len(partitions)} partitions", flush=True)

# Seed the units from the names. The netlist is flattened, so a cell
# keeps its RTL instance as the first component of its own name or of
# its output net's. A register that drives a child's output port takes
# the parent's wire name instead, so only the registers that the level's
# own module assigns count as its own logic.
unit = {}
own_logic = f"{level} own logic"
clock_tree = "clock tree"
for instance in cells:
    name = short_name(instance.getName())
    if name.startswith(("clkbuf_", "clkload")):
        unit[instance.getId()] = clock_tree
        continue
    if "." in name:
        unit[instance.getId()] = name.split(".")[0]
        continue
    if "$_" in name and re.match(r"\w+", name).group(0) in own_registers:
        unit[instance.getId()] = own_logic
        continue
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and "." in net.getName():
            unit[instance.getId()] = short_name(net.getName()).split(".")[0]
seeds = len(unit)
print(f"pictures: {seeds} cells named by their unit", flush=True)

# List the drivers and loads of each cell over signal nets of small fanout
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getITermCount() > 16:
        continue
    sources = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.isOutputSignal()]
    sinks = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.isInputSignal()]
    for source in sources:
        loads[source].extend(sinks)
    for sink in sinks:
        drivers[sink].extend(sources)

# Give every other cell the unit that its neighbours vote for, a ring at
# a time outward from the named cells. Drivers count twice, since logic
# mostly feeds the logic of its own module.
rounds = 0
while True:
    found = {}
    for instance in cells:
        key = instance.getId()
        if key in unit:
            continue
        votes = collections.Counter()
        for weight, neighbours in ((2, drivers[key]), (1, loads[key])):
            for other in neighbours:
                if other in unit and unit[other] != clock_tree:
                    votes[unit[other]] += weight
        if votes:
            found[key] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    if not found:
        break
    unit.update(found)
    rounds += 1
for instance in cells:
    unit.setdefault(instance.getId(), own_logic)
print(f"pictures: {len(cells) - seeds} cells given their neighbours' unit in {rounds} rounds", flush=True)

# Rank the units by cell count, with the own logic and clock tree last
counts = collections.Counter(unit[instance.getId()] for instance in cells)
units = sorted((name for name in counts if name not in (own_logic, clock_tree)), key=lambda name: (-counts[name], name))
units += [name for name in (own_logic, clock_tree) if name in counts]
colours = {name: palette[index % len(palette)] for index, name in enumerate(units)}
colours[own_logic] = glue_colour
colours[clock_tree] = clock_colour
for name in units:
    print(f"pictures: {name:24} {counts[name]:7} cells", flush=True)

# Layers of the cell picture
layout = klayout.db.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell(f"{level}_cells")
text_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
blockage_layer = layout.layer(3, 0)
macro_layer = layout.layer(4, 0)
partition_layer = layout.layer(5, 0)
unit_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(units)}
legend = [(unit_layers[name], f"{name} ({counts[name]})") for name in units]
legend += [(macro_layer, "macro"), (blockage_layer, "placement blockage")]
if partitions:
    legend += [(partition_layer, "partition")]
title = f"{level} cells by unit"
scene, text_height = scene_of(1, max([len(label) + 2 for layer, label in legend] + [1.4 * len(title)]))

# Placed cells by unit
for instance in cells:
    top.shapes(unit_layers[unit[instance.getId()]]).insert(box_of(instance.getBBox()))

# Die, macros, partitions and placement blockages with their labels
top.shapes(die_layer).insert(box_of(die))
for instance in macros:
    bbox = instance.getBBox()
    top.shapes(macro_layer).insert(box_of(bbox))
    label = macro_label(instance.getName())
    tall = bbox.getDY() > 2 * bbox.getDX()
    long_side = max(bbox.getDX(), bbox.getDY()) if tall else bbox.getDX()
    fit = 0.9 * long_side / microns / (len(label) * font_advance / font_height)
    label_height = min(text_height, fit, 0.4 * min(bbox.getDX(), bbox.getDY()) / microns)
    add_text(top, text_layer, label, *centre(bbox), label_height, "centre", tall)
for instance in partitions:
    bbox = instance.getBBox()
    top.shapes(partition_layer).insert(box_of(bbox))
    add_text(top, text_layer, short_name(instance.getName()), *centre(bbox), 2 * text_height, "centre")
for blockage in block.getBlockages():
    bbox = blockage.getBBox()
    top.shapes(blockage_layer).insert(box_of(bbox))
    if bbox.getDX() / microns > 14 * text_height and bbox.getDY() / microns > 2 * text_height:
        add_text(top, text_layer, "placement blockage", *centre(bbox), text_height, "centre")

# Legend with the cell count of each unit
add_legend(top, legend, die_right + 4 * text_height, die_top - text_height,
           text_height, title)

# Draw the cell picture, the bottom layer first
layers = [(10 + index, colours[name], name, solid, colours[name], 0) for index, name in enumerate(units)]
layers += [(5, partition_colour, "partition", solid, outline_colour, 2),
           (4, macro_colour, "macro", solid, outline_colour, 1),
           (3, blockage_colour, "blockage", hatched, blockage_colour, 1),
           (2, outline_colour, "die", hollow, outline_colour, 2),
           (1, text_colour, "text", solid, text_colour, 0)]
save_picture(layout, layers, scene, os.path.join(pictures_dir, f"{level}_cells.png"))

# Layers of the upper-layer picture, signal wires and power straps apart
layout = klayout.db.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell(f"{level}_upper")
text_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
macro_layer = layout.layer(4, 0)
partition_layer = layout.layer(5, 0)
pin_layer = layout.layer(6, 0)
signal_layers = {name: layout.layer(20 + index, 0) for index, name in enumerate(upper_layers)}
power_layers = {name: layout.layer(40 + index, 0) for index, name in enumerate(upper_layers)}

# Signal wires, without vias
itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
wires = collections.Counter()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            name = path_shape.layer.getName()
            if name in signal_layers and not path_shape.shape.isVia():
                top.shapes(signal_layers[name]).insert(box_of(path_shape.shape.getBox()))
                wires[name] += 1

# Power straps, without vias
for net in block.getNets():
    if not net.isSpecial():
        continue
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                continue
            name = box.getTechLayer().getName()
            if name in power_layers:
                top.shapes(power_layers[name]).insert(box_of(box))
                wires[f"{name} power"] += 1
print("pictures: " + ", ".join(f"{wires[key]} {key}" for key in sorted(wires)) + " shapes", flush=True)
if not wires:
    print(f"ERROR: no wires on {' '.join(upper_layers)}", flush=True)
    sys.exit(1)

# Die, macros and partitions as outlines
top.shapes(die_layer).insert(box_of(die))
for instance in macros:
    top.shapes(macro_layer).insert(box_of(instance.getBBox()))
for instance in partitions:
    bbox = instance.getBBox()
    top.shapes(partition_layer).insert(box_of(bbox))
    add_text(top, text_layer, short_name(instance.getName()), *centre(bbox), 2 * text_height, "centre")

# Signal pins, each edge's pins in groups of nearby pins
edges = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        bbox = bpin.getBBox()
        x, y = centre(bbox)
        distances = {"west": x - die_left, "east": die_right - x,
                     "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        edges[edge].append((along, bterm.getName()))
pins = sum(len(edge_pins) for edge_pins in edges.values())
print(f"pictures: {pins} signal pins on {len(edges)} edges", flush=True)

# Group each edge's pins where they lie further apart than four pin pitches
scene, text_height = scene_of(4, 24)
for edge, edge_pins in sorted(edges.items()):
    edge_pins.sort()
    pitches = sorted(second[0] - first[0] for first, second in zip(edge_pins, edge_pins[1:]) if second[0] > first[0])
    gap = 4 * pitches[len(pitches) // 2] if pitches else 0
    groups = [[edge_pins[0]]]
    for pin in edge_pins[1:]:
        if pin[0] - groups[-1][-1][0] > gap:
            groups.append([])
        groups[-1].append(pin)

    # Join neighbouring groups whose buses share a prefix
    joined = [groups[0]]
    for group in groups[1:]:
        if prefixes(joined[-1]) & prefixes(group):
            joined[-1].extend(group)
        else:
            joined.append(group)

    # Mark each group by a bar outside the die and name its buses beyond
    # it, on a second row or moved along the edge where a label would
    # overlap the previous one
    vertical = edge in ("west", "east")
    low_end = die_bottom if vertical else die_left
    high_end = die_top if vertical else die_right
    row_ends = [low_end - 2 * text_height, low_end - 2 * text_height]
    for group in joined:
        buses = list(dict.fromkeys(re.sub(r"\[\d+\]$", "", name) for along, name in group))
        if len(buses) > 2:
            label = ", ".join(dict.fromkeys(bus.split("_")[0] + "_*" for bus in buses))
        else:
            label = ", ".join(buses)
        low = group[0][0] - 0.3 * text_height
        high = group[-1][0] + 0.3 * text_height
        length = len(label) * font_advance / font_height * text_height
        start = min(max((low + high - length) / 2, low_end), high_end - length)
        row = 0 if start >= row_ends[0] + 2 * text_height else 1
        if start < row_ends[row] + 2 * text_height:
            row = min((0, 1), key=lambda index: row_ends[index])
            start = row_ends[row] + 2 * text_height
        row_ends[row] = start + length
        offset = (2 + 1.6 * row) * text_height
        if edge == "south":
            bar = klayout.db.DBox(low, die_bottom - 0.9 * text_height, high, die_bottom - 0.4 * text_height)
            add_text(top, text_layer, label, start, die_bottom - offset, text_height)
        elif edge == "north":
            bar = klayout.db.DBox(low, die_top + 0.4 * text_height, high, die_top + 0.9 * text_height)
            add_text(top, text_layer, label, start, die_top + offset, text_height)
        elif edge == "west":
            bar = klayout.db.DBox(die_left - 0.9 * text_height, low, die_left - 0.4 * text_height, high)
            add_text(top, text_layer, label, die_left - offset, start, text_height, "left", True)
        else:
            bar = klayout.db.DBox(die_right + 0.4 * text_height, low, die_right + 0.9 * text_height, high)
            add_text(top, text_layer, label, die_right + offset, start, text_height, "left", True)
        top.shapes(pin_layer).insert(bar.to_itype(layout.dbu))

# Colours of the layers, the lower signal layers lighter, power straps lightest
signal_colours = {}
for index, name in enumerate(upper_layers):
    share = 0.4 * (len(upper_layers) - 1 - index) / max(1, len(upper_layers) - 1)
    signal_colours[name] = tint(metal_colours[name], share)
power_colours = {name: tint(metal_colours[name], 0.8) for name in upper_layers}

# Legend of the layers that hold shapes
legend = []
for name in upper_layers:
    legend += [(signal_layers[name], f"{name} signal")] if wires[name] else []
    legend += [(power_layers[name], f"{name} power")] if wires[f"{name} power"] else []
legend += [(pin_layer, "signal pins")]
legend += [(macro_layer, "macro")] if macros else []
legend += [(partition_layer, "partition")] if partitions else []
add_legend(top, legend, die_right + 6 * text_height, die_top - text_height,
           text_height, f"{level} {upper_layers[0]} to {upper_layers[-1]}")

# Draw the upper-layer picture, power straps below the signal wires
layers = [(40 + index, power_colours[name], f"{name} power", solid, power_colours[name], 0)
          for index, name in enumerate(upper_layers)]
layers += [(20 + index, signal_colours[name], f"{name} signal", solid, signal_colours[name], 0)
           for index, name in enumerate(upper_layers)]
layers += [(4, 0xffffff, "macro", hollow, 0x404040, 1),
           (5, 0xffffff, "partition", hollow, outline_colour, 3),
           (6, pin_colour, "pins", solid, pin_colour, 0),
           (2, outline_colour, "die", hollow, outline_colour, 2),
           (1, text_colour, "text", solid, text_colour, 0)]
save_picture(layout, layers, scene, os.path.join(pictures_dir, f"{level}_upper.png"))
