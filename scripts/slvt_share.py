# ============================================================================
# slvt_share.py
# SLVT share of each level's final netlist
# ============================================================================

import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(netlist):
    with open(netlist) as source:
        text = source.read()
    cells = 0
    slvt = 0
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        cells += 1
        if match.group(2) == "SL":
            slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    failed = False
    for entry in args.levels:
        level, netlist = entry.split("=", 1)
        if not os.path.isfile(netlist):
            print(f"SLVT {level}: FAIL, no final netlist {netlist}")
            failed = True
            continue

        cells, slvt = count(netlist)
        if cells == 0:
            print(f"SLVT {level}: FAIL, no standard cells in {netlist}")
            failed = True
            continue

        # Taps, fillers and decaps serve no function and stay out of the count
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"SLVT {level}: {verdict}, {slvt} of {cells} cells, "
              f"{share:.1f}% (at most {args.limit:g}%)")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
