# Abstract against layout

import argparse
import pathlib
import re
import sys
import traceback

import klayout.db as db

# Match tolerance for pin boxes, the outline and obstruction edges
TOLERANCE_NM = 1.0

# Findings printed for each kind before the rest are only counted
SHOWN = 12

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"abstract: {text}", flush=True)


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Tokens:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"#[^\n]*", "", path.read_text())
        self.items = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.at = 0

    def next(self):
        if self.at >= len(self.items):
            raise Unreadable(f"{self.path}: the file ends inside a statement")
        self.at += 1
        return self.items[self.at - 1]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.next() == name):
            pass

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise Unreadable(f"{self.path}: '{word}' is not a number") from None


def read_geometry(tokens, owner):
    """LAYER and RECT statements up to END, as (layer, x1, y1, x2, y2) in um."""
    shapes, layer = [], None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f"{tokens.path}: a RECT of {owner} is malformed")
            x1, y1, x2, y2 = (tokens.number(value) for value in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH", "EXCEPTPGNET"):
            continue
        else:
            raise Unreadable(f"{tokens.path}: {owner} has a {word} shape, which this check does not read")
    return shapes


def read_pin(tokens, name):
    pin = Pin(name)
    while (word := tokens.next()) != "END":
        if word == "PORT":
            pin.shapes += read_geometry(tokens, f"pin {name}")
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin.direction = words[0]
        elif word == "USE":
            pin.use = words[0]
        elif word.startswith("ANTENNA") or word in ("SHAPE", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                                    "GROUNDSENSITIVITY"):
            continue
        else:
            raise Unreadable(f"{tokens.path}: pin {name} has a {word} statement, which this check does not read")
    if tokens.next() != name:
        raise Unreadable(f"{tokens.path}: pin {name} does not end with its name")
    return pin


def read_macro(tokens, name):
    macro = Macro(name)
    while (word := tokens.next()) != "END":
        if word == "PIN":
            pin_name = tokens.next()
            macro.pins[pin_name] = read_pin(tokens, pin_name)
            continue
        if word == "OBS":
            macro.obstructions += read_geometry(tokens, f"the obstructions of {name}")
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{tokens.path}: the SIZE of {name} is malformed")
            macro.size = (tokens.number(words[0]), tokens.number(words[2]))
        elif word == "FOREIGN":
            macro.foreign = words
        elif word == "ORIGIN":
            if any(tokens.number(value) != 0 for value in words):
                raise Unreadable(f"{tokens.path}: {name} has an ORIGIN other than 0 0")
        elif word in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"):
            continue
        else:
            raise Unreadable(f"{tokens.path}: {name} has a {word} statement, which this check does not read")
    if tokens.next() != name:
        raise Unreadable(f"{tokens.path}: macro {name} does not end with its name")
    if macro.size is None:
        raise Unreadable(f"{tokens.path}: {name} has no SIZE")
    return macro


def read_lef(path):
    """Every MACRO of a LEF file, by name."""
    tokens, macros = Tokens(path), {}
    while tokens.at < len(tokens.items):
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word == "END" and tokens.next() == "LIBRARY":
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        else:
            raise Unreadable(f"{path}: a {word} statement at the library level, which this check does not read")
    if not macros:
        raise Unreadable(f"{path} holds no MACRO")
    return macros


# Netlist reading

def read_ports(path, module):
    """Ports of the module as {bit name: direction}."""
    text = path.read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if found is None:
        raise Unreadable(f"{path} has no module {module}")
    listed = {name.strip().lstrip("\\") for name in found.group(1).split(",")}
    ports, declared = {}, set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, left, right, names in declaration.findall(found.group(2)):
        for name in (item.strip().lstrip("\\") for item in names.split(",")):
            declared.add(name)
            if left:
                low, high = sorted((int(left), int(right)))
                ports |= {f"{name}[{bit}]": direction for bit in range(low, high + 1)}
            else:
                ports[name] = direction
    if declared != listed:
        raise Unreadable(f"{path}: the ports of {module} listed and declared differ: {sorted(listed ^ declared)[:5]}")
    return ports


# Layout reading

def read_layer_map(path):
    """GDS layer and datatype of each LEF/DEF layer name in the flow's KLayout technology file."""
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", path.read_text(), re.S)
    if found is None:
        raise Unreadable(f"{path} has no LEF/DEF layer map")
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1))
    if not entries:
        raise Unreadable(f"{path}: the LEF/DEF layer map is empty")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def layer_index(layout, layer_map, name):
    if name not in layer_map:
        raise Unreadable(f"the layer map has no {name}")
    return layout.layer(*layer_map[name])


def top_boxes(cell, index, what):
    boxes = []
    for shape in cell.shapes(index).each():
        if shape.is_text():
            continue
        polygon = shape.polygon
        if polygon is None or not polygon.is_box():
            raise Unreadable(f"{what} holds a shape that is not a rectangle")
        boxes.append(polygon.bbox())
    return boxes


def to_dbu(value, dbu):
    return round(value / dbu)


def lef_box(shape, dbu):
    return db.Box(*(to_dbu(value, dbu) for value in shape[1:]))


def show_box(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def near(first, second, play):
    return (abs(first.left - second.left) <= play and abs(first.bottom - second.bottom) <= play
            and abs(first.right - second.right) <= play and abs(first.top - second.top) <= play)


def black_box_shapes(layout, top, views_path, layers):
    """LEF pins and obstructions of macros whose cells the GDS leaves empty, placed as in the layout."""
    shapes = {layer: db.Region() for layer in layers}
    empty = [cell for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    if not empty:
        return shapes, []
    lef_files = [pathlib.Path(line.split()[1]) for line in views_path.read_text().splitlines() if line.startswith("lef ")]
    for cell in empty:
        owners = [path for path in lef_files if re.search(rf"^\s*MACRO\s+{re.escape(cell.name)}\s*$",
                                                          path.read_text(), re.M)]
        if len(owners) != 1:
            raise Unreadable(f"{cell.name} has no layout, and {len(owners)} LEF files in {views_path} define it")
        macro = read_lef(owners[0])[cell.name]
        parents = {layout.cell(parent.parent_cell_index()).name for parent in cell.each_parent_inst()}
        if parents - {top.name}:
            raise Unreadable(f"{cell.name} is placed below the top cell, which this check does not follow")
        placements = [instance.cplx_trans for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        for shape in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
            if shape[0] in shapes:
                box = lef_box(shape, layout.dbu)
                for placement in placements:
                    shapes[shape[0]].insert(box.transformed(placement))
    return shapes, [cell.name for cell in empty]


# Comparison

def compare_pins(macro, top, layout, layer_map, die, play, findings):
    """Each LEF pin against the GDS's pin shapes and labels, and each of those against the LEF."""
    dbu = layout.dbu
    pin_layers = sorted({shape[0] for pin in macro.pins.values() for shape in pin.shapes})
    gds_layers = sorted({name[:-4] for name in layer_map if name.endswith(".PIN")})
    boxes = {layer: top_boxes(top, layer_index(layout, layer_map, f"{layer}.PIN"), f"{layer}.PIN")
             for layer in gds_layers}
    labels = {}
    for layer in gds_layers:
        for shape in top.shapes(layer_index(layout, layer_map, f"{layer}.LABEL")).each():
            if shape.is_text():
                labels.setdefault(layer, []).append((shape.text.string, shape.text.trans.disp))
    for layer in pin_layers:
        if layer not in boxes:
            raise Unreadable(f"the LEF has pins on {layer}, which the layer map lacks")
    progress(f"{sum(len(each) for each in boxes.values())} pin shapes and "
             f"{sum(len(each) for each in labels.values())} pin labels in the GDS")

    # Match LEF pin boxes to GDS pin shapes
    owner = {}
    for pin in macro.pins.values():
        for shape in pin.shapes:
            box = lef_box(shape, dbu)
            layer = shape[0]
            match = next((index for index, gds in enumerate(boxes[layer]) if near(box, gds, play)), None)
            if match is None:
                findings["pin shape"].append(f"{pin.name} on {layer} at {show_box(box, dbu)} has no pin shape in the GDS")
            elif (layer, match) in owner and owner[layer, match] != pin.name:
                findings["pin shape"].append(f"{pin.name} on {layer} at {show_box(box, dbu)} is "
                                             f"{owner[layer, match]}'s pin shape in the GDS")
            else:
                owner[layer, match] = pin.name
            if pin.use not in SUPPLY_USES and not on_outline(box, die, play):
                findings["outline"].append(f"{pin.name} on {layer} at {show_box(box, dbu)} is not on the outline")
    for layer, each in boxes.items():
        for index, box in enumerate(each):
            if (layer, index) not in owner:
                named = [text for text, point in labels.get(layer, []) if box.contains(point)]
                findings["pin shape"].append(f"the GDS has a pin shape {'of ' + named[0] + ' ' if named else ''}"
                                             f"on {layer} at {show_box(box, dbu)} that no LEF pin has")

    # Match GDS labels to the LEF pins whose shapes hold them
    labelled = set()
    for layer, each in labels.items():
        for text, point in each:
            if text not in macro.pins:
                findings["pin name"].append(f"the GDS labels {text} on {layer}, which the LEF lacks")
                continue
            holders = [owner.get((layer, index)) for index, box in enumerate(boxes[layer]) if box.contains(point)]
            if text in holders:
                labelled.add(text)
            else:
                findings["pin shape"].append(f"the GDS labels {text} on {layer} at ({point.x * dbu:.3f} "
                                             f"{point.y * dbu:.3f}), outside the LEF's shapes of that pin")
    for name in macro.pins:
        if name not in labelled:
            findings["pin name"].append(f"{name} has no label on its pin shapes in the GDS")


def on_outline(box, die, play):
    inside = (box.left >= die.left - play and box.bottom >= die.bottom - play
              and box.right <= die.right + play and box.top <= die.top + play)
    touches = (abs(box.left - die.left) <= play or abs(box.bottom - die.bottom) <= play
               or abs(box.right - die.right) <= play or abs(box.top - die.top) <= play)
    return inside and touches


def compare_ports(macro, ports, findings):
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}
    for name in sorted(set(ports) - set(macro.pins)):
        findings["pin name"].append(f"the netlist has a port {name}, which the LEF lacks")
    for name in sorted(set(signals) - set(ports)):
        findings["pin name"].append(f"the LEF has a signal pin {name}, which the netlist lacks")
    for name in sorted(set(signals) & set(ports)):
        lef_direction = (signals[name].direction or "none").lower()
        if lef_direction != ports[name] and lef_direction != "inout":
            findings["pin name"].append(f"{name} is an {lef_direction} in the LEF and an {ports[name]} in the netlist")


def compare_cover(macro, layout, top, layer_map, layers, black_boxes, play, findings):
    """Metal of the layout on the given layers that the LEF's obstructions and pins leave uncovered."""
    dbu = layout.dbu
    for layer in layers:
        metal = db.Region(top.begin_shapes_rec(layer_index(layout, layer_map, layer)))
        metal.insert(top.begin_shapes_rec(layer_index(layout, layer_map, f"{layer}.PIN")))
        metal += black_boxes[layer]
        metal.merge()
        cover = db.Region()
        for shape in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
            if shape[0] == layer:
                cover.insert(lef_box(shape, dbu))
        left = metal - cover.sized(play)
        area = left.area() * dbu * dbu
        progress(f"{layer}: {metal.count()} merged shapes, {left.count()} outside the LEF's obstructions and pins")
        if left.is_empty():
            continue
        bounds = left.bbox()
        findings["obstruction"].append(f"{layer}: {left.count()} shapes ({area:.3f} um2) of the layout lie outside the "
                                       f"LEF's obstructions and pins, within {show_box(bounds, dbu)}")
        for polygon in list(left.each())[:3]:
            findings["obstruction"].append(f"{layer}: uncovered metal at {show_box(polygon.bbox(), dbu)}")


def main():
    parser = argparse.ArgumentParser(description="Compare a hardened block's abstract LEF with its GDS and netlist")
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, type=pathlib.Path, help="the block's streamed GDS")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the block's final Verilog netlist")
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="KLayout technology file the GDS was streamed with")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="list of LEF and GDS views the GDS was streamed from")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5", help="layers the top must not use over the block")
    arguments = parser.parse_args()
    layers = arguments.layers.split(",")
    findings = {kind: [] for kind in ("size", "pin name", "pin shape", "outline", "obstruction")}

    try:
        for path in (arguments.lef, arguments.gds, arguments.netlist, arguments.tech, arguments.views):
            if not path.is_file():
                raise Unreadable(f"{path} is missing")

        # Read the abstract
        progress(f"reading {arguments.lef}")
        macros = read_lef(arguments.lef)
        if len(macros) != 1:
            raise Unreadable(f"{arguments.lef} holds {len(macros)} macros, where one is expected")
        macro = next(iter(macros.values()))
        signals = [pin for pin in macro.pins.values() if pin.use not in SUPPLY_USES]
        progress(f"{macro.name}: {macro.size[0]:g} x {macro.size[1]:g} um, {len(signals)} signal pins, "
                 f"{len(macro.pins) - len(signals)} supply pins, {len(macro.obstructions)} obstruction rectangles")
        if macro.foreign is not None and macro.foreign[1:3] not in ([], ["0", "0"]):
            raise Unreadable(f"{arguments.lef}: FOREIGN {' '.join(macro.foreign)} is not at the origin")
        for pin in signals:
            if not pin.shapes:
                findings["pin shape"].append(f"{pin.name} has no shape in the LEF")

        # Read the layout
        progress(f"reading {arguments.gds}")
        layout = db.Layout()
        layout.read(str(arguments.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{arguments.gds} has {len(tops)} top cells")
        top = tops[0]
        if top.name != macro.name:
            raise Unreadable(f"the GDS's top cell is {top.name}, and the LEF's macro {macro.name}")
        layer_map = read_layer_map(arguments.tech)
        outlines = top_boxes(top, layer_index(layout, layer_map, "DIEAREA"), "DIEAREA")
        if len(outlines) != 1:
            raise Unreadable(f"the GDS's top cell has {len(outlines)} die area shapes, where one is expected")
        die = outlines[0]
        dbu = layout.dbu
        play = round(TOLERANCE_NM / 1000 / dbu)
        progress(f"die {show_box(die, dbu)} um")

        # Compare size and origin
        size = db.Box(0, 0, to_dbu(macro.size[0], dbu), to_dbu(macro.size[1], dbu))
        if not near(size, die, play):
            findings["size"].append(f"the LEF's {macro.size[0]:g} x {macro.size[1]:g} um at the origin is not the die "
                                    f"{show_box(die, dbu)}")

        # Compare pins with the GDS
        progress("comparing pin shapes and labels with the GDS")
        compare_pins(macro, top, layout, layer_map, die, play, findings)

        # Compare pins with the netlist
        progress(f"reading the ports of {macro.name} in {arguments.netlist}")
        ports = read_ports(arguments.netlist, macro.name)
        progress(f"{len(ports)} port bits in the netlist")
        compare_ports(macro, ports, findings)

        # Compare the obstructions with the metal
        black_boxes, empty = black_box_shapes(layout, top, arguments.views, layers)
        if empty:
            progress(f"taking the LEF shapes of {', '.join(empty)} as their layout, which the GDS leaves empty")
        progress(f"comparing the metal on {', '.join(layers)} with the obstructions and pins")
        compare_cover(macro, layout, top, layer_map, layers, black_boxes, play, findings)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"ABSTRACT ERROR: {error}", flush=True)
        sys.exit(2)

    # Report the findings
    count = sum(len(each) for each in findings.values())
    for kind, each in findings.items():
        progress(f"{kind}: {len(each)} findings")
        for line in each[:SHOWN]:
            print(f"  {line}", flush=True)
        if len(each) > SHOWN:
            print(f"  and {len(each) - SHOWN} more", flush=True)
    if count:
        kinds = ", ".join(f"{len(each)} {kind}" for kind, each in findings.items() if each)
        print(f"ABSTRACT FAIL: {arguments.lef.name} differs from the layout ({kinds})", flush=True)
        sys.exit(1)
    print(f"ABSTRACT PASS: {arguments.lef.name} matches the layout: size, {len(signals)} signal pins and "
          f"{len(macro.pins) - len(signals)} supply pins, and every shape on {layers[0]} to {layers[-1]} covered",
          flush=True)


# Count a crash as a check that could not run
try:
    main()
except Exception as error:
    traceback.print_exc()
    print(f"ABSTRACT ERROR: the check stopped on {type(error).__name__}: {error}", flush=True)
    sys.exit(2)
