#!/usr/bin/env python3
# =============================================================================
# spare_list.py : spare-cell list of a routed level
# =============================================================================
"""Usage: spare_list.py FINAL.DEF > LIST.csv

Lists every spare cell of the layout (instance, cell, threshold, the
placement origin in um, island, kind) for the next metal-only fix, with each
island's tie cell. Fails when the layout holds no spare cell."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_i(\d{3})_(\w+?))\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read().splitlines()
    units = 1000
    for line in text:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break

    rows = []
    for line in text:
        match = COMPONENT.match(line)
        if not match:
            continue
        name, island, kind, cell, x, y, orient = match.groups()
        vt = {"R": "RVT", "L": "LVT"}.get(cell[-1], "")
        kind = re.sub(r"\d*(_[rl])?$", "", kind)
        rows.append((name, cell, vt, int(x) / units, int(y) / units, f"i{island}", kind))
    if not rows:
        sys.exit(f"spare_list: no spare cell in {sys.argv[1]}")

    print("instance,cell,vt,x_um,y_um,island,kind")
    for row in sorted(rows, key=lambda item: (item[5], item[0])):
        print("%s,%s,%s,%.3f,%.3f,%s,%s" % row)
    islands = len({row[5] for row in rows})
    spares = sum(1 for row in rows if row[6] != "tie")
    print(f"spare_list: {spares} spares and {len(rows) - spares} tie cells in {islands} islands",
          file=sys.stderr)


if __name__ == "__main__":
    main()
