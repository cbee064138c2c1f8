"""Kit rules deck on faulty and clean layouts"""

import argparse
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_rules.drc")
LAYERS = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}


def horizontal_pair(level, width_a, width_b, gap):
    """Two horizontal wires on one track, tip to tip, in nm from the origin."""
    return [(level, 0, 0, 500, width_a), (level, 500 + gap, 0, 1000 + gap, width_b)]


def vertical_pair(level, width_a, width_b, gap):
    """Two vertical wires on one track, tip to tip."""
    return [(level, 0, 0, width_a, 500), (level, 0, 500 + gap, width_b, 1000 + gap)]


def tip_to_side(level, width, block, gap, vertical):
    """A wire whose tip faces the long side of a block."""
    if vertical:
        return [(level, 0, 0, width, 500), (level, -block // 2, 500 + gap, block // 2, 500 + gap + block)]
    return [(level, 0, 0, 500, width), (level, 500 + gap, -block // 2, 500 + gap + block, block // 2)]


def wire(level, width, vertical, length=3000):
    """One wire of the given width across its direction."""
    if vertical:
        return [(level, 0, 0, width, length)]
    return [(level, 0, 0, length, width)]


# Each case: the rule that it breaks, the faulty shapes and the clean ones
# M2 and M8 run horizontally and M3 and M9 vertically, as the tracks do.
CASES = [
    ("M1.S.2", tip_to_side(1, 18, 100, 20, True), tip_to_side(1, 18, 100, 25, True)),
    ("M1.S.3", vertical_pair(1, 30, 30, 26), vertical_pair(1, 30, 30, 27)),
    ("M1.S.4", vertical_pair(1, 18, 18, 30), vertical_pair(1, 18, 18, 31)),
    ("M1.S.5", vertical_pair(1, 18, 30, 30), vertical_pair(1, 18, 30, 31)),
    ("M2.S.2", tip_to_side(2, 18, 100, 20, False), tip_to_side(2, 18, 100, 25, False)),
    ("M2.S.3", horizontal_pair(2, 30, 30, 26), horizontal_pair(2, 30, 30, 27)),
    ("M2.S.4", horizontal_pair(2, 18, 18, 30), horizontal_pair(2, 18, 18, 31)),
    ("M2.S.5", horizontal_pair(2, 18, 30, 30), horizontal_pair(2, 18, 30, 31)),
    ("M3.S.2", tip_to_side(3, 18, 90, 21, True), tip_to_side(3, 18, 90, 25, True)),
    ("M3.S.3", vertical_pair(3, 30, 30, 26), vertical_pair(3, 30, 30, 27)),
    ("M3.S.4", vertical_pair(3, 18, 18, 30), vertical_pair(3, 18, 18, 31)),
    ("M3.S.5", vertical_pair(3, 18, 30, 30), vertical_pair(3, 18, 30, 31)),
    ("M4.W.3", wire(4, 48, False), wire(4, 72, False)),
    ("M5.W.3", wire(5, 96, True), wire(5, 120, True)),
    ("M6.W.3", wire(6, 64, False), wire(6, 288, False)),
    ("M7.W.3", wire(7, 64, True, 256), wire(7, 32, True, 256)),
    ("M7.W.3", wire(7, 128, True), wire(7, 544, True)),
    ("M8.S.2", tip_to_side(8, 40, 1600, 42, False), tip_to_side(8, 40, 1600, 43, False)),
    ("M8.S.3", horizontal_pair(8, 40, 40, 45), horizontal_pair(8, 40, 40, 46)),
    ("M9.S.2", tip_to_side(9, 40, 1600, 42, True), tip_to_side(9, 40, 1600, 43, True)),
    ("M9.S.3", vertical_pair(9, 40, 40, 45), vertical_pair(9, 40, 40, 46)),
]

# Wires side by side at the least spacing, which no rule here may mark
PARALLEL = [(2, 0, 0, 3000, 18), (2, 0, 36, 3000, 54), (3, 0, 0, 18, 3000), (3, 36, 0, 54, 3000)]


def write_layout(path, faulty):
    """One case every 5 um along x; the short M7 wire is drawn as a pin, as core_clk was."""
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("KIT_RULES_TEST")
    for index, (_, bad, good) in enumerate(CASES):
        origin = 5000 * index
        for number, (level, x1, y1, x2, y2) in enumerate(bad if faulty else good):
            purpose = 251 if level == 7 and y2 - y1 == 256 else 0
            top.shapes(layout.layer(LAYERS[level], purpose)).insert(klayout.db.Box(origin + x1, y1, origin + x2, y2))
    for level, x1, y1, x2, y2 in PARALLEL:
        top.shapes(layout.layer(LAYERS[level], 0)).insert(klayout.db.Box(x1, 10000 + y1, x2, 10000 + y2))
    layout.write(path)


def run_deck(gds, report, with_m1):
    """Markers of each rule that the deck wrote."""
    argv = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=KIT_RULES_TEST",
            "-rd", f"report={report}", "-rd", f"with_m1={1 if with_m1 else 0}"]
    subprocess.run(argv, check=True, stdout=subprocess.DEVNULL)
    if not os.path.isfile(report):
        print(f"KIT RULES TEST FAIL: the deck left no report {report}")
        sys.exit(1)
    root = ElementTree.parse(report).getroot()
    return collections.Counter(item.findtext("category").strip("'") for item in root.iterfind("items/item"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
    os.makedirs(options.build, exist_ok=True)
    errors = 0

    # Run each layout with and without M1
    for faulty in (True, False):
        name = "faulty" if faulty else "clean"
        gds = os.path.join(options.build, f"{name}.gds")
        write_layout(gds, faulty)
        for with_m1 in (True, False):
            found = run_deck(gds, os.path.join(options.build, f"{name}_m1_{int(with_m1)}.lyrdb"), with_m1)
            wanted = collections.Counter(rule for rule, _, _ in CASES if faulty and (with_m1 or not rule.startswith("M1.")))
            label = f"{name} layout, M1 {'read' if with_m1 else 'left out'}"
            print(f"kit-rules-test: {label}: {sum(found.values())} markers in {len(found)} rules", flush=True)
            for rule in sorted(set(found) | set(wanted)):
                if found[rule] != wanted[rule]:
                    print(f"kit-rules-test: {label}: {rule} has {found[rule]} markers, {wanted[rule]} expected")
                    errors += 1

    if errors:
        print(f"KIT RULES TEST FAIL: {errors} errors")
        sys.exit(1)
    print("KIT RULES TEST PASS")


if __name__ == "__main__":
    main()
