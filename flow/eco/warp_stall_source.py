#!/usr/bin/env python3
# Patched source copy of release 1.1

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# Folders of release 1.0 that the change's patches touch
COPIED = ["rtl", "tb", "model", "tests/cases", "checks/fourstate"]


def main():
    parser = argparse.ArgumentParser(description="Copy the release 1.0 sources and apply the change's patches")
    parser.add_argument("--patches", required=True, help="folder of *.patch files")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    # Start from an empty copy
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)
    shutil.copy2("design.json", out / "design.json")
    print(f"warp-stall-source: copied {', '.join(COPIED)} and design.json to {out}")

    # Apply every patch, stopping on the first that does not apply cleanly
    patches = sorted(pathlib.Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"warp-stall-source: no patch in {args.patches}")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            sys.exit(f"warp-stall-source: {patch} does not apply")
        touched = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]
        print(f"warp-stall-source: applied {patch.name} to {len(touched)} files")

    # Point the patched design description at the copy
    design = json.load(open(out / "design.json"))
    prefix = str(out)

    def moved(path):
        return f"{prefix}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "tests", "checks") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    with open(out / "design.json", "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"warp-stall-source: wrote {out / 'design.json'}")


if __name__ == "__main__":
    main()
