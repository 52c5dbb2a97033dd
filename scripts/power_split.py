#!/usr/bin/env python3
# =============================================================================
# power_split.py : sign-off power by cause, per level
# =============================================================================
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--limits", default="signoff")
parser.add_argument("--out")
arguments = parser.parse_args()

lines = []
failures = []


def emit(text=""):
    lines.append(text)


def fail(text):
    failures.append(text)
    emit(f"FAIL {text}")


# Activity of the workload: pin -> (transitions per second, share of time high)
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            # The annotation loop follows the table
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"power split: unparsed activity line in {path}: {line.strip()}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# Clock pins of each SRAM kind and their energy per transition (rise, fall)
def read_macro_clocks(power_dir):
    kinds = {}
    for lib in sorted(power_dir.glob("macro*.lib")):
        text = lib.read_text()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        pins = {}
        for match in re.finditer(r"pin\s*\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
            body = match.group(2)
            if not re.search(r"clock\s*:\s*true", body):
                continue
            rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+)", body)
            fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+)", body)
            if not rise or not fall:
                raise SystemExit(f"power split: no clock energy for {cell}/{match.group(1)}")
            pins[match.group(1)] = (float(rise.group(1)), float(fall.group(1)))
        if not cell.startswith("rtu_"):
            kinds[cell] = pins
    return kinds


def classify(instance, cell):
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return None
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clock_|cts)", instance):
        return "clock buffers"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    return "other logic"


def register_unit(instance):
    name = re.sub(r"\$.*", "", instance)
    parts = name.split(".")
    unit = parts[0] if len(parts) > 1 else re.sub(r"\[.*", "", name)
    return re.sub(r"\[\d+\]", "", unit)


def split_level(level):
    root = Path(arguments.signoff) / level
    power_dir = root / "power"
    report = json.loads((root / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{level}: no power figure in {root / 'report.json'}")
        return
    total_mw = figures["power_mw"]
    workload_ns = figures["workload_ns"]
    limits = tomllib.loads(Path(arguments.limits, f"{level}.limits.toml").read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    activity = read_activity(root / "activity" / "activity.tcl")
    clocks = read_macro_clocks(power_dir)
    period_ns = 1e9 / activity["core_clk"][0] * 2

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    srams = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                 "clock": 0.0, "edges": [], "access": [], "write": []})
    blocks = defaultdict(lambda: [0, 0.0])
    with open(power_dir / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance, cell = row["instance"], row["cell"]
            internal, switching, leakage, total = (float(row[key]) * 1e3 for key in
                                                   ("internal_w", "switching_w", "leakage_w", "total_w"))
            if cell in clocks:
                sram = srams[cell]
                sram["count"] += 1
                sram["internal"] += internal
                sram["switching"] += switching
                sram["leakage"] += leakage
                for pin, (rise, fall) in clocks[cell].items():
                    key = f"{instance}.{pin}"
                    if key not in activity:
                        fail(f"{level}: no activity on {key}")
                        continue
                    density = activity[key][0]
                    edges = density / 2 * period_ns * 1e-9 * 1000
                    sram["edges"].append((pin, edges))
                    sram["clock"] += (rise + fall) * edges / 1000 / period_ns
                for pin in ("ce_in", "ren_in", "wen_in"):
                    key = f"{instance}.{pin}"
                    if key in activity:
                        sram["access"].append((pin, activity[key][1] * 1000))
                key = f"{instance}.we_in"
                if key in activity and f"{instance}.ce_in" in activity:
                    sram["write"].append(activity[key][1] * 1000)
                continue
            if cell.startswith("rtu_"):
                blocks[cell][0] += 1
                continue
            group = classify(instance, cell)
            if group is None:
                continue
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            if group == "registers":
                units[register_unit(instance)][0] += 1
                units[register_unit(instance)][1] += internal + switching + leakage

    emit(f"{level}: {total_mw:.2f} mW at TT over {workload_ns:.0f} ns of workload "
         f"(report.json of {root})")
    emit()
    emit(f"  {'cause':<44} {'count':>6} {'mW':>8}")
    counted = 0.0
    for cell, sram in sorted(srams.items()):
        added = macro_mw.get(cell, 0.0) * sram["count"]
        other = sram["internal"] - sram["clock"]
        emit(f"  {cell + ' clock pins (Liberty)':<44} {sram['count']:>6} {sram['clock']:>8.2f}")
        emit(f"  {cell + ' other pins and wires':<44} {'':>6} {other + sram['switching']:>8.2f}")
        emit(f"  {cell + ' leakage':<44} {'':>6} {sram['leakage']:>8.2f}")
        emit(f"  {cell + ' for IR analysis':<44} {'':>6} {added:>8.2f}")
        counted += sram["internal"] + sram["switching"] + sram["leakage"] + added
    for cell, (count, _) in sorted(blocks.items()):
        block_mw = figures["macro_power_mw"] - sum(
            s["internal"] + s["switching"] + s["leakage"] + macro_mw.get(c, 0.0) * s["count"]
            for c, s in srams.items())
        emit(f"  {cell + ' partitions (their own runs)':<44} {count:>6} {block_mw:>8.2f}")
        counted += block_mw
    leakage = 0.0
    for group in ("clock buffers", "clock gates", "registers", "other logic", "spare cells"):
        count, dynamic, leak = groups.get(group, [0, 0.0, 0.0])
        emit(f"  {group + ' (dynamic)':<44} {count:>6} {dynamic:>8.2f}")
        counted += dynamic
        leakage += leak
    emit(f"  {'cell leakage':<44} {'':>6} {leakage:>8.2f}")
    counted += leakage
    emit(f"  {'total':<44} {'':>6} {counted:>8.2f}")
    if abs(counted - total_mw) > 0.01 + 0.001 * total_mw:
        fail(f"{level}: the split adds to {counted:.2f} mW against {total_mw:.2f} mW")

    if srams:
        emit()
        emit(f"  {'SRAM instance pin':<44} {'edges':>8} {'enabled':>8}   per 1,000 cycles")
        with open(power_dir / "instances.tsv") as handle:
            names = [row["instance"] for row in csv.DictReader(handle, delimiter="\t")
                     if row["cell"] in clocks]
        for name in sorted(names):
            for pin in ("clk", "rclk", "wclk"):
                key = f"{name}.{pin}"
                if key not in activity:
                    continue
                edges = activity[key][0] / 2 * period_ns * 1e-9 * 1000
                enable = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}[pin]
                enabled = activity.get(f"{name}.{enable}", (0.0, float("nan")))[1] * 1000
                emit(f"  {key:<44} {edges:>8.0f} {enabled:>8.0f}")

    emit()
    emit(f"  {'registers by unit':<44} {'count':>6} {'mW':>8}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])[:8]:
        emit(f"  {unit:<44} {count:>6} {power:>8.2f}")
    emit()


for level in arguments.levels:
    split_level(level)

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if arguments.out:
    header = ("# Sign-off power by cause, generated by scripts/power_split.py from the\n"
              "# sign-off power reports named below; do not edit by hand.\n\n")
    Path(arguments.out).write_text(header + text)
sys.exit(1 if failures else 0)
