"""Kit rules deck on a level's layout"""

import argparse
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_rules.drc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--with-m1", action="store_true", help="read the M1 rules as well")
    parser.add_argument("--count", action="store_true", help="print the markers and pass")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    report = os.path.join(options.build, f"{options.top}.lyrdb")
    log = os.path.join(options.build, f"{options.top}.log")

    # Run the deck
    if not os.path.isfile(options.gds):
        print(f"KIT RULES FAIL: no layout {options.gds}")
        sys.exit(1)
    if os.path.exists(report):
        os.remove(report)
    print(f"kit-rules: {options.gds}, top cell {options.top}, log in {log}", flush=True)
    argv = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(options.gds)}", "-rd", f"top_cell={options.top}",
            "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={options.threads}",
            "-rd", f"with_m1={1 if options.with_m1 else 0}"]
    with open(log, "w") as output:
        status = subprocess.run(argv, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        print(f"KIT RULES FAIL: the deck stopped with status {status}; see {log}")
        sys.exit(1)

    # Count the markers of each rule
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name").strip("'") for category in root.iterfind(".//categories/category")]
    if not rules:
        print(f"KIT RULES FAIL: {report} names no rule")
        sys.exit(1)
    places = collections.defaultdict(list)
    for item in root.iterfind("items/item"):
        places[item.findtext("category").strip("'")].append(" ".join(value.text or "" for value in item.iterfind("values/value")))
    for rule in rules:
        shown = "; ".join(places[rule][:2])
        print(f"kit-rules: {rule:8} {len(places[rule]):7} markers{'  ' + shown if shown else ''}")
    total = sum(len(found) for found in places.values())
    if total and not options.count:
        print(f"KIT RULES FAIL: {total} markers in {len(places)} of {len(rules)} rules")
        sys.exit(1)
    print(f"KIT RULES {'COUNTED' if options.count else 'PASS'}: {total} markers in {len(rules)} rules")


if __name__ == "__main__":
    main()
