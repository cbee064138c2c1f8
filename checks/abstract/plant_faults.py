# Faulty copy of an abstract

import argparse
import pathlib
import re
import sys


def progress(text):
    print(f"plant: {text}", flush=True)


parser = argparse.ArgumentParser(description="Write a copy of an abstract LEF with one pin moved and one obstruction shrunk")
parser.add_argument("--lef", required=True, type=pathlib.Path, help="abstract LEF to copy")
parser.add_argument("--out", required=True, type=pathlib.Path, help="faulty copy")
parser.add_argument("--pin", required=True, help="signal pin to move along its edge")
parser.add_argument("--move-um", type=float, default=0.5, help="distance the pin moves")
parser.add_argument("--obstruction", required=True, help="layer whose obstruction loses its top")
parser.add_argument("--shrink-um", type=float, default=2.0, help="height taken off the obstruction")
arguments = parser.parse_args()

lines = arguments.lef.read_text().splitlines()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
if size is None:
    sys.exit(f"plant: {arguments.lef} has no SIZE")
height = float(size.group(2))
rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
moved = shrunk = 0
section = layer = None

for index, line in enumerate(lines):
    words = line.split()

    # Follow the pin, obstruction and layer in hand
    if words[:1] == ["PIN"]:
        section = f"PIN {words[1]}"
    elif words[:1] == ["OBS"]:
        section = "OBS"
    elif words == ["END"] and section == "OBS" or words[:1] == ["END"] and section == f"PIN {words[-1]}":
        section = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    found = rect.match(line)
    if found is None:
        continue
    x1, y1, x2, y2 = (float(value) for value in found.group(2, 3, 4, 5))

    # Move the pin along the south or north edge, else along the west or east edge
    if section == f"PIN {arguments.pin}":
        if y1 == 0 or y2 == height:
            x1, x2 = x1 + arguments.move_um, x2 + arguments.move_um
        else:
            y1, y2 = y1 + arguments.move_um, y2 + arguments.move_um
        moved += 1

    # Take the top off the obstruction
    elif section == "OBS" and layer == arguments.obstruction:
        y2 -= arguments.shrink_um
        shrunk += 1
    else:
        continue
    lines[index] = f"{found.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}{found.group(6)}"

if not moved or not shrunk:
    sys.exit(f"plant: {arguments.lef} has no pin {arguments.pin} or no {arguments.obstruction} obstruction to change")
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines) + "\n")
progress(f"moved {arguments.pin} by {arguments.move_um:g} um and lowered the {arguments.obstruction} obstruction's "
         f"top by {arguments.shrink_um:g} um in {arguments.out}")
