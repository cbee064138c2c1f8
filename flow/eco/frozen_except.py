#!/usr/bin/env python3
# Removed cells in a sign-off configuration

import argparse
import pathlib
import re
import sys

BEGIN = "# Removed cells, written by flow/eco/frozen_except.py from the change's edit list"
END = "# End of the removed cells"


def removed_cells(edits):
    """Names of the cells that the edit list removes, in its order."""
    names = []
    for line in pathlib.Path(edits).read_text().splitlines():
        words = line.split()
        if words and words[0] == "remove_cell":
            names.append(words[1])
    return names


def block(names, reason):
    """The except list and its reason, between the markers."""
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", f'reason = "{reason}"', END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write or check the removed cells of a [frozen] table")
    parser.add_argument("--edits", required=True, help="the change's edit list")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--reason", required=True, help="why the cells go")
    parser.add_argument("--check", action="store_true", help="only compare the configuration with the edit list")
    args = parser.parse_args()

    # Read both files
    names = removed_cells(args.edits)
    if not names:
        sys.exit(f"frozen-except: {args.edits} removes no cell")
    text = pathlib.Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    wanted = block(names, args.reason.replace('"', "'"))

    # Compare, or write the list after the keep line of the [frozen] table
    if args.check:
        found = pattern.search(text)
        if not found or found.group(0) != wanted:
            sys.exit(f"frozen-except: {args.config} does not list the {len(names)} cells that {args.edits} removes; "
                     f"run make warp-stall-frozen-except")
        print(f"frozen-except: {args.config} lists the {len(names)} removed cells of {args.edits}")
        return
    if pattern.search(text):
        text = pattern.sub(lambda match: wanted, text)
    else:
        keep = re.search(r"^\[frozen\]\n(?:.*\n)*?keep = .*\n", text, re.M)
        if not keep:
            sys.exit(f"frozen-except: no keep line in the [frozen] table of {args.config}")
        text = text[:keep.end()] + wanted + "\n" + text[keep.end():]
    pathlib.Path(args.config).write_text(text)
    print(f"frozen-except: wrote {len(names)} removed cells into {args.config}")


if __name__ == "__main__":
    main()
