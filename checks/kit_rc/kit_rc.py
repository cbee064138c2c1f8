# Wire RC of the updated kit

import argparse
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

# The update raises the wire capacitance of M1 to M7 by 10% and changes no
# resistance. A raised figure must lie within one point of 10%, and any
# other figure must stay the same to the precision of its print.
RAISED_LAYERS = [f"M{number}" for number in range(1, 8)]
RAISED_METALS = set(range(1, 8))
FACTOR = 1.10
FACTOR_TOLERANCE = 0.01
SAME_TOLERANCE = 1e-5

ROOT = pathlib.Path(__file__).resolve().parents[2]
SESSION_SCRIPT = "checks/kit_rc/kit_rc.tcl"

# SPEF units in fF and ohm
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class CheckError(Exception):
    """A file or figure that cannot be read, or a session that failed."""


def progress(text):
    print(f"kit_rc> {text}", flush=True)


# Comparison of one figure between the kits

class Table:
    def __init__(self):
        self.rows = []

    def compare(self, label, installed, updated, expected):
        """Add one figure. expected is "raised" for x1.10 or "same"."""
        if installed is None:
            ratio = updated
        elif installed == 0.0:
            ratio = 1.0 if updated == 0.0 else math.inf
        else:
            ratio = updated / installed
        if expected == "raised":
            passed = abs(ratio - FACTOR) <= FACTOR_TOLERANCE
        else:
            passed = abs(ratio - 1.0) <= SAME_TOLERANCE
        self.rows.append((label, installed, updated, ratio, expected, passed))

    def check(self, label, passed, text):
        """Add one condition that holds or fails, without figures."""
        self.rows.append((label, None, None, None, text, passed))

    def print(self, title, start):
        print(f"\n{title}")
        print(f"{'figure':54s} {'installed':>12s} {'updated':>12s} {'ratio':>8s}  {'expected':9s} verdict")
        for label, installed, updated, ratio, expected, passed in self.rows[start:]:
            verdict = "pass" if passed else "FAIL"
            if ratio is None:
                print(f"{label:54s} {'':>12s} {'':>12s} {'':>8s}  {expected:9s} {verdict}")
                continue
            shown = f"{ratio:8.5f}" if math.isfinite(ratio) else f"{'inf':>8s}"
            expected = f"x{FACTOR:.2f}" if expected == "raised" else "same"
            values = f"{'':>12s} {'':>12s}" if installed is None else f"{installed:12.6g} {updated:12.6g}"
            print(f"{label:54s} {values} {shown}  {expected:9s} {verdict}")
        return len(self.rows)

    def failures(self):
        return [row[0] for row in self.rows if not row[5]]


# Extraction rules, compared row by row

def is_row(words):
    if len(words) != 4:
        return False
    try:
        [float(word) for word in words]
    except ValueError:
        return False
    return True


def compare_rules(installed, updated, table):
    """Capacitance columns of M1 to M7 raised, everything else the same.

    A table row holds the spacing, the coupling and the fringe capacitance,
    and the resistance. The RESOVER tables hold resistance alone.
    """
    before = installed.read_text().splitlines()
    after = updated.read_text().splitlines()
    if len(before) != len(after):
        raise CheckError(f"{updated} has {len(after)} lines, the installed rules {len(before)}")
    metals = {}
    metal = None
    resistance_only = False
    for number, (old, new) in enumerate(zip(before, after), 1):
        old_words = old.split()
        new_words = new.split()
        header = re.match(r"Metal (\d+) (\w+)", old.strip())
        if header:
            metal = int(header.group(1))
            resistance_only = header.group(2) == "RESOVER"
        if not is_row(old_words):
            if old_words != new_words:
                raise CheckError(f"{updated}:{number}: '{new.strip()}' differs from the installed rules")
            continue
        if not is_row(new_words):
            raise CheckError(f"{updated}:{number}: cannot read '{new.strip()}' as a table row")
        if metal is None:
            raise CheckError(f"{installed}:{number}: table row before any Metal block")

        # Sum each column of each metal, split by table kind
        old_values = [float(word) for word in old_words]
        new_values = [float(word) for word in new_words]
        sums = metals.setdefault(metal, {"rows": 0, "spacing": [0.0, 0.0], "capacitance": [0.0, 0.0],
                                         "resistance": [0.0, 0.0], "low": math.inf, "high": 0.0})
        sums["rows"] += 1
        for key, column in (("spacing", 0), ("resistance", 3)):
            sums[key][0] += old_values[column]
            sums[key][1] += new_values[column]
        for column in (1, 2):
            if resistance_only:
                sums["resistance"][0] += old_values[column]
                sums["resistance"][1] += new_values[column]
                continue
            sums["capacitance"][0] += old_values[column]
            sums["capacitance"][1] += new_values[column]
            if old_values[column] != 0.0:
                ratio = new_values[column] / old_values[column]
                sums["low"] = min(sums["low"], ratio)
                sums["high"] = max(sums["high"], ratio)
            elif new_values[column] != 0.0:
                sums["high"] = math.inf

    # Compare the sums, and the extreme ratio of any single entry
    for metal in sorted(metals):
        sums = metals[metal]
        expected = "raised" if metal in RAISED_METALS else "same"
        name = f"Metal {metal}"
        table.compare(f"rules {name} capacitance, sum of {sums['rows']} rows", *sums["capacitance"], expected)

        # Ratios of single entries, for a metal with capacitance at all (Metal 10 has none)
        if sums["high"] > 0.0:
            table.compare(f"rules {name} capacitance, lowest ratio of one entry", None, sums["low"], expected)
            table.compare(f"rules {name} capacitance, highest ratio of one entry", None, sums["high"], expected)
        table.compare(f"rules {name} resistance, sum", *sums["resistance"], "same")
        table.compare(f"rules {name} spacing, sum", *sums["spacing"], "same")
    for metal in (8, 9):
        table.check(f"rules Metal {metal} present", metal in metals, "present")


# One OpenROAD session on one kit

def read_value(text, log):
    """The larger of a report_net value, given as one figure or as low-high."""
    match = re.fullmatch(r"([\d.]+)(?:-([\d.]+))?", text.strip())
    if not match:
        raise CheckError(f"{log}: cannot read '{text.strip()}' as a capacitance")
    return max(float(value) for value in match.groups() if value is not None)


def read_session(log):
    """The figures that the session printed, every kit_rc line read."""
    figures = {"layers": {}, "vias": {}, "averages": {}, "wires": {}, "cuts": {}, "spef": {}, "report_net": {}}
    report_corner = None
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if line.startswith("[ERROR"):
            raise CheckError(f"{log}:{number}: {line}")

        # Capacitance lines of report_net, below their corner's marker
        report = re.match(r"^ (Pin|Wire) capacitance: (.+)$", line)
        if report and report_corner is not None:
            figures["report_net"][report_corner][report.group(1).lower()] = read_value(report.group(2), log)
            continue
        if not line.startswith("kit_rc: "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "kit":
                figures["kit"] = words[1]
            elif words[0] == "layer" and words[3] == "resistance" and words[5] == "capacitance":
                figures["layers"][(words[1], words[2])] = (float(words[4]), float(words[6]))
            elif words[0] == "via" and words[3] == "resistance":
                figures["vias"][(words[1], words[2])] = float(words[4])
            elif words[0] == "average" and words[3] == "resistance" and words[5] == "capacitance":
                figures["averages"][(words[1], words[2])] = (float(words[4]), float(words[6]))
            elif words[0] == "net" and words[2] == "pins" and words[4] == "half_perimeter_um":
                figures["net"] = words[1]
                figures["pins"] = int(words[3])
                figures["half_perimeter"] = float(words[5])
            elif words[0] == "wire" and words[2] == "length_um":
                figures["wires"][words[1]] = float(words[3])
            elif words[0] == "cut" and words[2] == "count":
                figures["cuts"][words[1]] = int(words[3])
            elif words[0] == "spef":
                figures["spef"][words[1]] = pathlib.Path(words[2])
            elif words[0] == "report_net":
                report_corner = words[1]
                figures["report_net"][report_corner] = {}
            elif words[0] == "done" and len(words) == 1:
                figures["done"] = True
            else:
                raise IndexError
        except (IndexError, ValueError):
            raise CheckError(f"{log}:{number}: cannot read '{line}'") from None
    for key in ("kit", "net", "done"):
        if key not in figures:
            raise CheckError(f"{log}: the session printed no '{key}' line")
    if not figures["layers"] or not figures["spef"]:
        raise CheckError(f"{log}: the session printed no layer RC or no SPEF")
    return figures


def run_session(arguments, kit, stage, database, net, folder):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    environment = dict(os.environ, LEVEL=arguments.level, BUILD_DIR=str(folder), PLATFORM_DIR=str(kit),
                       KIT_RC_STAGE=stage, KIT_RC_ODB=str(database), KIT_RC_NET=net or "", KIT_RC_OUT=str(folder))
    command = shlex.split(arguments.openroad) + [SESSION_SCRIPT]
    progress(f"{stage} database on {kit}, log in {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: the session ran past {arguments.timeout} s") from None
    if result.returncode != 0:
        last = log.read_text().strip().splitlines()[-1:] or ["no output"]
        raise CheckError(f"{log}: the session ended with status {result.returncode}: {last[0]}")
    figures = read_session(log)
    if os.path.realpath(figures["kit"]) != os.path.realpath(kit):
        raise CheckError(f"{log}: the session read the kit in {figures['kit']}, not {kit}")
    return figures


# Parasitics of one net in a SPEF file

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef_net(path, net):
    """Ground, coupling and total capacitance in fF and summed resistance in ohm."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    scale = {}
    names = {}
    figures = None
    part = None
    in_map = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAPACITANCE_UNITS if keyword == "*C_UNIT" else RESISTANCE_UNITS
                if len(words) != 3 or words[2] not in units:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                scale[keyword] = float(words[1]) * units[words[2]]
            elif keyword == "*NAME_MAP":
                in_map = True
            elif keyword == "*D_NET":
                in_map = False
                if len(scale) != 2:
                    raise CheckError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                if unescape(names.get(words[1], words[1])) == net:
                    figures = {"total": float(words[2]) * scale["*C_UNIT"], "ground": 0.0, "coupling": 0.0,
                               "resistance": 0.0}
            elif in_map and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = words[1]
            elif figures is None:
                continue
            elif keyword in ("*CONN", "*CAP", "*RES"):
                part = keyword
            elif keyword == "*END":
                break
            elif part == "*CAP" and len(words) in (3, 4):
                kind = "ground" if len(words) == 3 else "coupling"
                figures[kind] += float(words[-1]) * scale["*C_UNIT"]
            elif part == "*RES" and len(words) == 4:
                figures["resistance"] += float(words[3]) * scale["*R_UNIT"]
            elif part != "*CONN":
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if figures is None:
        raise CheckError(f"{path}: net {net} is missing")
    if not math.isclose(figures["ground"] + figures["coupling"], figures["total"], rel_tol=1e-3):
        raise CheckError(f"{path}: the capacitances of {net} do not add up to its total {figures['total']:.6g} fF")
    if figures["resistance"] <= 0.0:
        raise CheckError(f"{path}: net {net} has no resistance")
    return figures


# The check

def compare_layer_rc(installed, updated, table):
    """The flow's layer RC, as each session read it through setRC.tcl."""
    for key in installed["layers"]:
        if key not in updated["layers"]:
            raise CheckError(f"the updated kit's session printed no layer RC of {key[1]} at {key[0]}")
        corner, name = key
        expected = "raised" if name in RAISED_LAYERS else "same"
        before = installed["layers"][key]
        after = updated["layers"][key]
        table.compare(f"layer RC {corner} {name} resistance (ohm/um)", before[0], after[0], "same")
        table.compare(f"layer RC {corner} {name} capacitance (fF/um)", before[1], after[1], expected)
    for key in installed["vias"]:
        if key not in updated["vias"]:
            raise CheckError(f"the updated kit's session printed no resistance of {key[1]} at {key[0]}")
        corner, name = key
        table.compare(f"layer RC {corner} {name} resistance (ohm a cut)", installed["vias"][key],
                      updated["vias"][key], "same")
    for key in installed["averages"]:
        if key not in updated["averages"]:
            raise CheckError(f"the updated kit's session printed no {key[1]} average at {key[0]}")
        corner, kind = key
        before = installed["averages"][key]
        after = updated["averages"][key]
        table.compare(f"layer RC {corner} {kind} wire resistance (ohm/um)", before[0], after[0], "same")
        table.compare(f"layer RC {corner} {kind} wire capacitance (fF/um)", before[1], after[1], "raised")
    for name in ("M8", "M9"):
        table.check(f"layer RC {name} printed", any(key[1] == name for key in installed["layers"]), "present")


def compare_placed(installed, updated, table):
    net = installed["net"]
    for corner in installed["spef"]:
        if corner not in updated["spef"] or corner not in installed["report_net"]:
            raise CheckError(f"no estimate or report_net of {net} at {corner} in both sessions")
        figures = []
        for session in (installed, updated):
            spef = read_spef_net(session["spef"][corner], net)
            report = session["report_net"].get(corner, {})
            if "pin" not in report or "wire" not in report:
                raise CheckError(f"report_net of {net} at {corner} printed no pin or wire capacitance")
            figures.append((spef, report))
        (spef_before, report_before), (spef_after, report_after) = figures
        label = f"placed {net} {corner}"
        table.compare(f"{label} wire capacitance, SPEF (fF)", spef_before["total"], spef_after["total"], "raised")
        table.compare(f"{label} wire capacitance, report_net (fF)", report_before["wire"], report_after["wire"],
                      "raised")
        table.compare(f"{label} pin capacitance, report_net (fF)", report_before["pin"], report_after["pin"], "same")
        table.compare(f"{label} resistance, SPEF (ohm)", spef_before["resistance"], spef_after["resistance"], "same")

        # The analyzer must see the estimate that was written
        for kit, spef, report in (("installed", spef_before, report_before), ("updated", spef_after, report_after)):
            agrees = math.isclose(spef["total"], report["wire"], rel_tol=1e-4)
            table.check(f"{label} {kit} kit, report_net equals SPEF", agrees, "equal")


def compare_routed(installed, updated, table):
    net = installed["net"]
    if "nominal" not in installed["spef"] or "nominal" not in updated["spef"]:
        raise CheckError(f"no extracted SPEF of {net} in both sessions")
    before = read_spef_net(installed["spef"]["nominal"], net)
    after = read_spef_net(updated["spef"]["nominal"], net)
    label = f"routed {net}"
    for layer in sorted(installed["wires"], key=lambda name: (len(name), name)):
        table.compare(f"{label} wire on {layer} (um)", installed["wires"][layer],
                      updated["wires"].get(layer, 0.0), "same")
    for via in sorted(installed["cuts"]):
        table.compare(f"{label} cuts of {via}", installed["cuts"][via], updated["cuts"].get(via, 0), "same")
    others = sorted(set(installed["wires"]) - set(RAISED_LAYERS))
    table.check(f"{label} wires on M1 to M7 alone", not others and bool(installed["wires"]),
                "M1 to M7" if not others else "on " + " ".join(others))
    table.compare(f"{label} ground capacitance (fF)", before["ground"], after["ground"], "raised")
    table.compare(f"{label} coupling capacitance (fF)", before["coupling"], after["coupling"], "raised")
    table.compare(f"{label} total capacitance (fF)", before["total"], after["total"], "raised")
    table.compare(f"{label} resistance (ohm)", before["resistance"], after["resistance"], "same")


def main():
    parser = argparse.ArgumentParser(description="Wire RC of the updated kit against the installed kit")
    parser.add_argument("--installed", required=True, type=pathlib.Path)
    parser.add_argument("--updated", required=True, type=pathlib.Path)
    parser.add_argument("--placed", required=True, type=pathlib.Path, help="placed database")
    parser.add_argument("--routed", required=True, type=pathlib.Path, help="routed or final database")
    parser.add_argument("--placed-net", default="")
    parser.add_argument("--routed-net", default="")
    parser.add_argument("--level", default="hsw_partition")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 2")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    table = Table()
    try:
        # Every input first, so that a missing one stops the check at once
        inputs = [arguments.placed, arguments.routed]
        for kit in (arguments.installed, arguments.updated):
            inputs += [kit / "setRC.tcl", kit / "rcx_patterns.rules"]
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        progress(f"installed kit {arguments.installed}")
        progress(f"updated kit {arguments.updated}")

        # Extraction rules, read directly
        progress("comparing the extraction rules row by row")
        compare_rules(arguments.installed / "rcx_patterns.rules", arguments.updated / "rcx_patterns.rules", table)
        shown = table.print("Extraction rules, rcx_patterns.rules", 0)

        # Placed net, the installed kit's session picking it
        placed = {}
        net = arguments.placed_net
        for name, kit in (("installed", arguments.installed), ("updated", arguments.updated)):
            placed[name] = run_session(arguments, kit, "placed", arguments.placed, net, arguments.out / f"placed_{name}")
            net = placed[name]["net"]
        progress(f"placed net {net}: {placed['installed']['pins']} pins, "
                 f"{placed['installed']['half_perimeter']:.1f} um half-perimeter")
        compare_layer_rc(placed["installed"], placed["updated"], table)
        shown = table.print("Layer RC of the flow, read through setRC.tcl", shown)
        compare_placed(placed["installed"], placed["updated"], table)
        shown = table.print(f"Placed net {net}, estimate_parasitics -placement", shown)

        # Routed net, likewise
        routed = {}
        net = arguments.routed_net
        for name, kit in (("installed", arguments.installed), ("updated", arguments.updated)):
            routed[name] = run_session(arguments, kit, "routed", arguments.routed, net, arguments.out / f"routed_{name}")
            net = routed[name]["net"]
        layers = " ".join(sorted(routed["installed"]["wires"], key=lambda name: (len(name), name)))
        progress(f"routed net {net}: {routed['installed']['pins']} pins, wires on {layers}")
        compare_routed(routed["installed"], routed["updated"], table)
        table.print(f"Routed net {net}, extract_parasitics with rcx_patterns.rules", shown)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"KIT UPDATE RC FAIL: cannot run: {error}", flush=True)
        return 2

    failures = table.failures()
    print()
    if failures:
        print(f"KIT UPDATE RC FAIL: {len(failures)} of {len(table.rows)} figures outside their bounds, "
              f"marked FAIL above, the first being {failures[0]}", flush=True)
        return 1
    print(f"KIT UPDATE RC PASS: {len(table.rows)} figures, capacitance of M1 to M7 x{FACTOR:.2f} "
          f"within {FACTOR_TOLERANCE * 100:.0f} point, resistance, vias and M8 and up unchanged", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
