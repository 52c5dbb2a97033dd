#!/usr/bin/env python3
# =============================================================================
# spare_list.py : spare-cell list of a routed level
# =============================================================================
"""Usage: spare_list.py [--used] FINAL.DEF > LIST.csv

Lists every spare cell of the layout (instance, cell, threshold, the
placement origin in um, island, kind) for the next metal-only fix, with each
island's tie cell. With --used, a last column marks the spares that a fix
has taken: those with an input off their island's tie net. Fails when the
layout holds no spare cell."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_i(\d{3})_(\w+?))\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def main():
    arguments = sys.argv[1:]
    used_column = "--used" in arguments
    arguments = [argument for argument in arguments if argument != "--used"]
    if len(arguments) != 1:
        sys.exit(__doc__)
    path = arguments[0]
    text = open(path).read().splitlines()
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
        sys.exit(f"spare_list: no spare cell in {path}")

    used = inputs_off_tie(path) if used_column else None
    print("instance,cell,vt,x_um,y_um,island,kind" + (",use" if used_column else ""))
    for row in sorted(rows, key=lambda item: (item[5], item[0])):
        line = "%s,%s,%s,%.3f,%.3f,%s,%s" % row
        if used_column:
            line += ",used" if row[0] in used else ",unused"
        print(line)
    islands = len({row[5] for row in rows})
    spares = sum(1 for row in rows if row[6] != "tie")
    print(f"spare_list: {spares} spares and {len(rows) - spares} tie cells in {islands} islands"
          + (f", {len(used)} spares used" if used_column else ""), file=sys.stderr)


def inputs_off_tie(path):
    """Spares with a data input on a net other than their island's tie net"""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    used = set()
    for entry in re.split(r"\n\s*(?=- )", nets):
        name = entry.split()[1] if entry.strip().startswith("- ") else None
        if name is None:
            continue
        for inst, pin in re.findall(r"\(\s*(spare_i\d{3}_\S+)\s+(\w+)\s*\)", entry.split("+")[0]):
            island = inst[:10]
            if pin in ("A", "A1", "A2", "B", "B1", "B2", "D") and name != island + "_tie_net":
                used.add(inst)
    return used


if __name__ == "__main__":
    main()
