"""Sources of the M1 tip gaps"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

M1 = (19, 0)
NEARBY_UM = 0.04

# The grid's via arrays, which pdngen names by layers and size
GRID_VIA = re.compile(r"^VIA_via\d+_\d+_\d+_")


def fail(text):
    print(f"M1 GAP SOURCES FAIL: {text}")
    sys.exit(1)


def edge_of(numbers, dbu):
    start = db.Point(round(numbers[0] / dbu), round(numbers[1] / dbu))
    end = db.Point(round(numbers[2] / dbu), round(numbers[3] / dbu))
    return db.Edge(start, end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, help="the kit rules deck's report, run with M1")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"cannot read {options.gds}: {error}")
    top = layout.cell(options.top)
    if top is None:
        fail(f"{options.gds} has no cell {options.top}")
    layer = layout.find_layer(*M1)
    if layer is None:
        fail(f"{options.gds} has no M1 layer {M1[0]}/{M1[1]}")
    dbu = layout.dbu
    print(f"m1-gaps: {options.gds}, top cell {options.top}", flush=True)

    # Collect the M1 pads of the router's vias
    pads = db.Region()
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        name = shapes.cell().name
        if name.upper().startswith("VIA") and not GRID_VIA.match(name):
            pads.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    if pads.is_empty():
        fail(f"no routed via has an M1 pad in {options.gds}")
    print(f"m1-gaps: {pads.count()} M1 pads of routed vias", flush=True)

    # Read the M1 markers
    try:
        root = ElementTree.parse(options.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {options.report}: {error}")
    rules = [category.findtext("name").strip("'") for category in root.iterfind(".//categories/category")]
    m1_rules = [rule for rule in rules if rule.startswith("M1.")]
    if not m1_rules:
        fail(f"{options.report} holds no M1 rule; run the deck with M1")

    # Sort each marker by what its two edges lie on
    counts = collections.Counter()
    nearby = round(NEARBY_UM / dbu)
    for item in root.iterfind("items/item"):
        rule = item.findtext("category").strip("'")
        if rule not in m1_rules:
            continue
        if item.findtext("cell") != options.top:
            counts[(rule, "inside a kit cell or a block")] += 1
            continue
        value = " ".join(text.text or "" for text in item.iterfind("values/value"))
        if not value.startswith("edge-pair:"):
            fail(f"unparsed marker of {rule}: {value}")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if len(numbers) != 8:
            fail(f"unparsed marker of {rule}: {value}")
        edges = [edge_of(numbers[0:4], dbu), edge_of(numbers[4:8], dbu)]
        on_pad = [not (pads & db.Region(edge.bbox().enlarged(1, 1))).is_empty() for edge in edges]
        if any(on_pad):
            source = "an edge on a routed via's pad"
        else:
            around = edges[0].bbox() + edges[1].bbox()
            if (pads & db.Region(around.enlarged(nearby, nearby))).is_empty():
                source = "no routed via pad within 40 nm"
            else:
                source = "other shapes beside a routed via's pad"
        counts[(rule, source)] += 1

    # Report the counts
    for (rule, source), count in sorted(counts.items()):
        print(f"m1-gaps: {rule:8} {count:7}  {source}")
    print(f"M1 GAP SOURCES COUNTED: {sum(counts.values())} markers in {len(m1_rules)} rules")


if __name__ == "__main__":
    main()
