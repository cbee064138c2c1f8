# Level report: Vt mix, utilization and channels

import argparse
import pathlib
import re
import sys

import odb

# Specification limits and the plan's own cap
SLVT_LIMIT_PCT = 32.0
SLVT_CAP_PCT = 25.0
CHANNEL_LIMIT_UM = 12.0

# Share of a region's rows, fill aside, above which it counts as nearly full
NEARLY_FULL_PCT = 70.0

# Cells that hold no logic, counted neither as cells nor in the utilization
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

# Cells that a plain channel may hold
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|TAPCELL|FILLER|DECAP|TIE)")

# Buffers and inverters, which are clock buffers when they touch a clock net
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def progress(text):
    print(f"level: {text}", flush=True)


def finish(failures):
    if failures:
        print(f"LEVEL REPORT FAIL: {'; '.join(failures)}", flush=True)
        sys.exit(1)
    print("LEVEL REPORT PASS: SLVT shares and plain channels within limits", flush=True)
    sys.exit(0)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def free_core_um2(block):
    """Core area less the macros' area, the partitions included."""
    dbu = block.getDefUnits()
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
    free = core_area - macro_area
    if free <= 0.0:
        raise ValueError(f"the macros take {macro_area:.1f} of {core_area:.1f} um2 of core")
    return free


def vt_and_utilization(block):
    """Cell counts by flavour, SLVT sequential cells, and the utilization of the core outside the macros."""
    dbu = block.getDefUnits()
    cells = 0
    slvt = 0
    slvt_sequential = 0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if not FILL.match(name):
            cell_area += area_um2(master, dbu)
        if PHYSICAL.match(name):
            continue
        cells += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
            if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", name):
                slvt_sequential += 1
    utilization = 100.0 * cell_area / free_core_um2(block)
    return cells, slvt, slvt_sequential, utilization


def start_utilization(block):
    """Cell area and tap area of the floorplan, with the utilization of the core outside the macros."""
    dbu = block.getDefUnits()
    cell_area = 0.0
    tap_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL.match(master.getName()):
            continue
        if TAP.match(master.getName()):
            tap_area += area_um2(master, dbu)
        else:
            cell_area += area_um2(master, dbu)
    if cell_area == 0.0:
        raise ValueError("no cells")
    free = free_core_um2(block)
    return cell_area, tap_area, free, 100.0 * cell_area / free, 100.0 * (cell_area + tap_area) / free


def channels(block):
    """Gap between each pair of neighbouring partitions, with what the gap holds."""
    dbu = block.getDefUnits()
    partitions = {}
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "hsw_partition":
            partitions[inst.getName()] = box_um(inst.getBBox(), dbu)
        elif inst.getMaster().isBlock():
            macros.append(box_um(inst.getBBox(), dbu))
    found = []
    names = sorted(partitions)
    for first in names:
        for second in names:
            a, b = partitions[first], partitions[second]

            # Side by side, b east of a, with facing edges that overlap
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                region = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
            # Stacked, b north of a
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                region = [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]
            else:
                continue

            # Skip a pair with another partition between them
            if any(other not in (first, second) and overlap(region, partitions[other]) for other in names):
                continue
            width = min(region[2] - region[0], region[3] - region[1])
            held_macros = sum(1 for box in macros if overlap(region, box))
            logic = 0
            for inst in block.getInsts():
                master = inst.getMaster()
                if master.isBlock() or REPEATER.match(master.getName()):
                    continue
                x, y = inst.getLocation()
                if region[0] <= x / dbu < region[2] and region[1] <= y / dbu < region[3]:
                    logic += 1
            found.append((first, second, width, held_macros, logic))
    return found


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def spine_regions(block):
    """The spine's five regions, bounded by the four partitions' boxes and the core."""
    dbu = block.getDefUnits()
    core = box_um(block.getCoreArea(), dbu)
    boxes = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().getName() == "hsw_partition"]
    if len(boxes) != 4:
        raise ValueError(f"{len(boxes)} partitions, 4 expected in a 2x2 array")

    # Sort the partitions into sides by their centres
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    west = [box for box in boxes if (box[0] + box[2]) / 2 < middle_x]
    east = [box for box in boxes if (box[0] + box[2]) / 2 >= middle_x]
    south = [box for box in boxes if (box[1] + box[3]) / 2 < middle_y]
    north = [box for box in boxes if (box[1] + box[3]) / 2 >= middle_y]
    if not len(west) == len(east) == len(south) == len(north) == 2:
        raise ValueError("the partitions do not stand in a 2x2 array")

    # Bound the arms by the facing edges
    spine_west = max(box[2] for box in west)
    spine_east = min(box[0] for box in east)
    arm_south = max(box[3] for box in south)
    arm_north = min(box[1] for box in north)
    return [
        ("south arm", [spine_west, core[1], spine_east, arm_south]),
        ("centre", [spine_west, arm_south, spine_east, arm_north]),
        ("north arm", [spine_west, arm_north, spine_east, core[3]]),
        ("west arm", [core[0], arm_south, spine_west, arm_north]),
        ("east arm", [spine_east, arm_south, core[2], arm_north]),
    ]


def region_fill(block, regions, failures):
    """Row area and cell area by kind in each region, cells placed by their centres."""
    dbu = block.getDefUnits()
    kinds = ("logic", "clock", "tap", "fill")
    figures = {name: dict(rows=0.0, **{kind: 0.0 for kind in kinds}) for name, _ in regions}
    macros = [(inst.getName(), box_um(inst.getBBox(), dbu)) for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Sum the rows in each region. The floorplan cut the rows around the macros and
    # their halos, so a row that still reaches into a macro is an error.
    total_rows = 0.0
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        total_rows += (box[2] - box[0]) * (box[3] - box[1])
        for name, region in regions:
            figures[name]["rows"] += overlap_area(box, region)
        for name, macro in macros:
            if overlap_area(box, macro) > 0.0:
                failures.append(f"hsw_top: row {row.getName()} reaches into {name}")
    placed_rows = sum(figures[name]["rows"] for name, _ in regions)
    if abs(placed_rows - total_rows) > 0.01:
        failures.append(f"hsw_top: {total_rows - placed_rows:.3f} um2 of rows outside the spine's regions")

    # Sort the cells by kind and region
    outside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        if FILL.match(name):
            kind = "fill"
        elif TAP.match(name):
            kind = "tap"
        elif BUFFER.match(name) and any(
            term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
            for term in inst.getITerms() if term.getMTerm().getSigType() not in ("POWER", "GROUND")
        ):
            kind = "clock"
        else:
            kind = "logic"
        box = box_um(inst.getBBox(), dbu)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        for region_name, region in regions:
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                figures[region_name][kind] += area_um2(master, dbu)
                break
        else:
            outside += 1
    if outside:
        failures.append(f"hsw_top: {outside} cells outside the spine's regions")
    return figures, total_rows


def open_level(level, path, failures):
    """The level's block, or None with the reason among the failures."""
    if not path.is_file():
        failures.append(f"{level}: {path} is missing")
        progress(f"{level}: {path} is missing")
        return None
    progress(f"{level}: reading {path}")
    try:
        block = read_block(path)
    except (ValueError, RuntimeError) as error:
        failures.append(f"{level}: {error}")
        return None
    if block.getName() != level:
        failures.append(f"{path} holds {block.getName()}, not {level}")
        return None
    return block


# Parse the options. The script runs in openroad -python, which brings odb.
parser = argparse.ArgumentParser(description="Vt mix, utilization and channel widths of each level")
parser.add_argument("--partition", required=True, help="the partition's final database")
parser.add_argument("--top", required=True, help="the top's final database")
parser.add_argument("--partition-floorplan", help="the partition's floorplan database, by default 2_floorplan.odb beside the final one")
parser.add_argument("--top-floorplan", help="the top's floorplan database, by default 2_floorplan.odb beside the final one")
options = parser.parse_args()
levels = (
    ("hsw_partition", pathlib.Path(options.partition), options.partition_floorplan),
    ("hsw_top", pathlib.Path(options.top), options.top_floorplan),
)


# Read each level's final database and count its cells
failures = []
rows = []
blocks = {}
final_utilization = {}
for level, path, _ in levels:
    block = open_level(level, path, failures)
    if block is None:
        continue
    blocks[level] = block
    try:
        cells, slvt, slvt_sequential, utilization = vt_and_utilization(block)
    except ValueError as error:
        failures.append(f"{level}: {error}")
        continue
    if cells == 0:
        failures.append(f"{level}: no cells in {path}")
        continue
    final_utilization[level] = utilization
    share = 100.0 * slvt / cells
    rows.append((level, path.name, cells, slvt, share, slvt_sequential))
    if share > SLVT_LIMIT_PCT:
        failures.append(f"{level}: SLVT {share:.1f}% of cells, over the specification's {SLVT_LIMIT_PCT:.0f}%")
    elif share > SLVT_CAP_PCT:
        failures.append(f"{level}: SLVT {share:.1f}% of cells, over the plan's cap of {SLVT_CAP_PCT:.0f}%")
    if slvt_sequential:
        failures.append(f"{level}: {slvt_sequential} SLVT flops, latches or clock gates, which the kit update bans")

# Read each level's floorplan, after the scan swap and the taps
starts = []
for level, path, floorplan in levels:
    floorplan = pathlib.Path(floorplan) if floorplan else path.parent / "2_floorplan.odb"
    block = open_level(level, floorplan, failures)
    if block is None:
        continue
    try:
        starts.append((level, floorplan.name, *start_utilization(block)))
    except ValueError as error:
        failures.append(f"{level}: {floorplan}: {error}")

# Vt mix
print(f"{'level':<14} {'database':<18} {'cells':>7} {'SLVT':>6} {'SLVT %':>7} {'limit %':>8} {'cap %':>6} {'SLVT seq':>8}")
for level, name, cells, slvt, share, slvt_sequential in rows:
    print(f"{level:<14} {name:<18} {cells:>7} {slvt:>6} {share:>7.1f} {SLVT_LIMIT_PCT:>8.0f} {SLVT_CAP_PCT:>6.0f} "
          f"{slvt_sequential:>8}")

# Utilization of the core less the macros, at the start of placement and
# after routing. The after-routing figure counts the taps.
print(f"{'level':<14} {'database':<18} {'cells um2':>10} {'taps um2':>9} {'free core um2':>14} "
      f"{'start %':>8} {'with taps %':>12} {'routed %':>9}")
for level, name, cell_area, tap_area, free, start, start_with_taps in starts:
    routed = f"{final_utilization[level]:.1f}" if level in final_utilization else "-"
    print(f"{level:<14} {name:<18} {cell_area:>10.1f} {tap_area:>9.1f} {free:>14.1f} "
          f"{start:>8.1f} {start_with_taps:>12.1f} {routed:>9}")

# Channels between the partitions at the top. A channel that holds no
# macro is plain and held to the limit, whatever logic stands in it.
if "hsw_top" in blocks:
    found = channels(blocks["hsw_top"])
    if len(found) != 4:
        failures.append(f"hsw_top: {len(found)} channels between partitions, 4 expected in a 2x2 array")
    print(f"{'channel':<34} {'width um':>9} {'limit um':>9} {'macros':>7} {'logic cells':>12}  kind")
    for first, second, width, held_macros, logic in found:
        plain = held_macros == 0
        print(f"{first + ' to ' + second:<34} {width:>9.3f} {CHANNEL_LIMIT_UM if plain else '-':>9} "
              f"{held_macros:>7} {logic:>12}  {'plain' if plain else 'spine'}")
        if plain and width > CHANNEL_LIMIT_UM + 1e-6:
            failures.append(f"channel {first} to {second} is {width:.3f} um wide, over {CHANNEL_LIMIT_UM:.0f} um")

# Fill of the top's rows in each region of the spine. The used share
# counts logic, clock buffers and taps, and the free area is the fill's.
if "hsw_top" in blocks:
    block = blocks["hsw_top"]
    try:
        regions = spine_regions(block)
    except ValueError as error:
        failures.append(f"hsw_top: {error}")
        regions = []
    if regions:
        figures, total_rows = region_fill(block, regions, failures)
        print(f"{'region':<10} {'x um':>16} {'y um':>16} {'rows um2':>9} {'logic um2':>10} {'clock um2':>10} "
              f"{'taps um2':>9} {'fill um2':>9} {'used %':>7} {'free um2':>9}  state")
        totals = dict(rows=0.0, logic=0.0, clock=0.0, tap=0.0, fill=0.0)
        fullest = None
        for name, region in regions + [("all", None)]:
            if region is None:
                figure = totals
                span_x = span_y = "-"
            else:
                figure = figures[name]
                for key in totals:
                    totals[key] += figure[key]
                span_x = f"{region[0]:.3f}-{region[2]:.3f}"
                span_y = f"{region[1]:.3f}-{region[3]:.3f}"
            if figure["rows"] <= 0.0:
                failures.append(f"hsw_top: the {name} holds no rows")
                continue
            used = figure["logic"] + figure["clock"] + figure["tap"]
            share = 100.0 * used / figure["rows"]
            state = "nearly full" if share > NEARLY_FULL_PCT else "room"
            print(f"{name:<10} {span_x:>16} {span_y:>16} {figure['rows']:>9.1f} {figure['logic']:>10.1f} "
                  f"{figure['clock']:>10.1f} {figure['tap']:>9.1f} {figure['fill']:>9.1f} {share:>7.1f} "
                  f"{figure['rows'] - used:>9.1f}  {state if region else '-'}")
            if region is not None and (fullest is None or share > fullest[1]):
                fullest = (name, share)

        # Name the fullest region
        if fullest is not None:
            name, share = fullest
            verdict = "nearly full" if share > NEARLY_FULL_PCT else f"below the {NEARLY_FULL_PCT:.0f}% mark of a nearly full region"
            progress(f"hsw_top: the {name} is the fullest region, {share:.1f}% of its rows hold cells other than fill, {verdict}")

finish(failures)
