#!/usr/bin/env python3
# =============================================================================
# vt_report.py : cell count by threshold voltage in a netlist
# =============================================================================
"""vt_report.py NETLIST [NETLIST...]

Counts the ASAP7 cells of each netlist by threshold (the suffix of the cell
name) and prints a table. Fails on any SLVT cell and when RVT is under 30%
of the standard cells.
"""

import re
import sys

RVT_LEAST_SHARE = 0.30
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# A cell instance: master name, then instance name and its open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = {name: 0 for name in THRESHOLDS.values()}
    others = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = CELL.search(master)
        if match:
            counts[THRESHOLDS[match.group(1)]] += 1
        else:
            others[master] = others.get(master, 0) + 1
    return counts, others


def report(path):
    counts, others = count(path)
    total = sum(counts.values())
    print(f"{path}")
    print(f"  {'threshold':<10} {'cells':>8} {'share':>7}")
    for name, number in counts.items():
        share = number / total if total else 0.0
        print(f"  {name:<10} {number:>8} {share:>7.1%}")
    print(f"  {'total':<10} {total:>8}")
    for master, number in sorted(others.items()):
        print(f"  other      {number:>8}  {master}")

    failures = []
    if total == 0:
        failures.append("no standard cells found")
    if counts["SLVT"]:
        failures.append(f"{counts['SLVT']} SLVT cells")
    if total and counts["RVT"] / total < RVT_LEAST_SHARE:
        failures.append(f"RVT is {counts['RVT'] / total:.1%} of cells, under {RVT_LEAST_SHARE:.0%}")
    for failure in failures:
        print(f"  FAIL {failure}")
    return not failures


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    results = [report(path) for path in sys.argv[1:]]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
