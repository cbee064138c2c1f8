#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "checks" / "fourstate" / "hsw_fourstate_tb.sv"
MACRO_MODELS = ["fakeram_32x46.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v"]

# Simulate the clock gates with this check's own model, which passes no edge
# while its enable is unknown. The model in tb/macros lets such an edge
# through and clears a register that silicon can leave at its power-up value.
CLOCK_GATE_MODEL = ROOT / "checks" / "fourstate" / "ICGx1_ASAP7_75t_L.v"

COMPILE_SECONDS = 300
RUN_SECONDS = 900


def fail(message):
    print(f"FOURSTATE FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"fourstate: {message}", flush=True)


# Parse the options
parser = argparse.ArgumentParser(description="Icarus four-state simulation of the top after reset")
parser.add_argument("--design", default="design.json", help="design description, relative to the project root")
parser.add_argument("--build", default="build/checks/fourstate", help="scratch folder")
parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                    help="simulate FILE in place of one RTL file of the design description")
options = parser.parse_args()

# Find the tools
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
match = re.search(r"version (\d+)", version[0] if version else "")
if not match or int(match.group(1)) < 13:
    fail(f"Icarus 13 or newer is needed, {shutil.which('iverilog')} is {version[0] if version else 'unknown'}")

# Collect the RTL, the macro models and the bench
design_path = ROOT / options.design
if not design_path.is_file():
    fail(f"{design_path} is missing")
design = json.loads(design_path.read_text())
sources = [ROOT / name for name in design["files"]]
for entry in options.replace:
    original, _, replacement = entry.partition("=")
    target = ROOT / original
    if target not in sources or not replacement:
        fail(f"--replace {entry}: {original} is not an RTL file of {options.design}")
    sources[sources.index(target)] = pathlib.Path(replacement).resolve()
    progress(f"simulating {replacement} in place of {original}")
sources += [ROOT / "tb" / "macros" / name for name in MACRO_MODELS]
sources.append(CLOCK_GATE_MODEL)
sources.append(BENCH)
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail("missing sources: " + " ".join(missing))
progress(f"{len(design['files'])} RTL files from {options.design}, {len(MACRO_MODELS)} macro models "
         f"and the check's clock gate model")

# Compile. Icarus reports each always_comb that reads part of a packed
# array as sensitive to the whole array; those notes are kept in the log only.
build = ROOT / options.build
build.mkdir(parents=True, exist_ok=True)
image = build / "hsw_fourstate_tb.vvp"
image.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-o", str(image), "-s", "hsw_fourstate_tb"] + [str(path) for path in sources]
try:
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=COMPILE_SECONDS)
except subprocess.TimeoutExpired:
    fail(f"iverilog did not finish in {COMPILE_SECONDS} s")
(build / "compile.log").write_text(result.stdout + result.stderr)
messages = (result.stdout + result.stderr).splitlines()
errors = [line for line in messages if ": error" in line or "failed assertion" in line]
if result.returncode != 0 or errors or not image.is_file():
    for line in errors[:20]:
        print(line)
    fail(f"iverilog exit code {result.returncode}, log in {build / 'compile.log'}")
progress(f"compiled, log in {build / 'compile.log'}")

# Simulate
progress("simulating")
try:
    result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                            timeout=RUN_SECONDS)
except subprocess.TimeoutExpired:
    fail(f"vvp did not finish in {RUN_SECONDS} s")
output = result.stdout + result.stderr
(build / "simulation.log").write_text(output)
lines = [line for line in output.splitlines() if "$finish called" not in line and line.strip()]
for line in lines:
    print(line, flush=True)

# Judge the bench's own verdict
if result.returncode != 0:
    fail(f"vvp exit code {result.returncode}")
if not lines or not lines[-1].startswith("FOURSTATE "):
    fail("the bench ended without a verdict")
if lines[-1] != "FOURSTATE PASS" or any("FOURSTATE FAIL" in line for line in lines):
    sys.exit(1)
sys.exit(0)
