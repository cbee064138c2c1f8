# Top feed points in the sign-off configuration

import argparse
import re
import sys

# Read the arguments
parser = argparse.ArgumentParser(description="copy the top's M9 feed points into its sign-off configuration, or compare them")
parser.add_argument("--points", required=True, help="power_sources.toml written by the top's floorplan stage")
parser.add_argument("--config", default="signoff/hsw_top.common.toml")
parser.add_argument("--check", action="store_true", help="fail if the configuration differs, and change nothing")
arguments = parser.parse_args()

# Read the points the grid has
with open(arguments.points) as handle:
    lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
points = "\n".join(lines).strip()
if not re.fullmatch(r"sources\.VDD = \[\n(  \[.*\],?\n)+\]\nsources\.VSS = \[\n(  \[.*\],?\n)+\]", points):
    sys.exit(f"power sources: cannot parse {arguments.points}")

# Find the configuration's block, from sources.VDD to the bracket that ends sources.VSS
with open(arguments.config) as handle:
    text = handle.read()
block = re.search(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]$", text, re.S | re.M)
if block is None:
    sys.exit(f"power sources: no sources.VDD and sources.VSS block in {arguments.config}")
count = points.count('["M9"')
print(f"power sources: {count} feed points in {arguments.points}")

# Compare, or write the points in place of the block
if block.group(0) == points:
    print(f"power sources: {arguments.config} holds the same points")
elif arguments.check:
    sys.exit(f"power sources: {arguments.config} differs from the grid's points, run make power-sources")
else:
    with open(arguments.config, "w") as handle:
        handle.write(text[:block.start()] + points + text[block.end():])
    print(f"power sources: wrote them into {arguments.config}")
