#!/usr/bin/env python3
# =============================================================================
# metal_diff.py : cells, nets and layers of a fix against its base
# =============================================================================
# metal_diff.py BASE.def FINAL.def [--nets CHANGED_NETS.txt]
#
# A fix in metal keeps every component, pin and special net of the base as
# it is. Only the nets in the list may differ; without a list, none may.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("final")
parser.add_argument("--nets")
arguments = parser.parse_args()


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            sys.exit("metal diff: %s has no %s section" % (path, section))
        entries = {}
        for entry in re.split(r"\n\s*(?=- )", match.group(1)):
            entry = entry.strip()
            if entry.startswith("- "):
                entries[entry.split()[1]] = entry
        found[section] = entries
    return found, units


def wiring(entry):
    """Segments of a net's routing: layer and points, and vias"""
    routed = entry.split("+ ROUTED", 1)
    return routed[1] if len(routed) > 1 else ""


def layers_and_length(entry, units):
    layers = set()
    length = 0.0
    for segment in re.split(r"\bNEW\b", wiring(entry)):
        words = segment.split()
        if not words:
            continue
        layers.add(words[0])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        for via in re.findall(r"\)\s+(\w+)\s*(?=$|\(|NEW)", segment):
            if via not in ("RECT", "MASK"):
                layers.add(via)
    return layers, length / units


base, units = sections(arguments.base)
final, _ = sections(arguments.final)
allowed = set()
if arguments.nets:
    allowed = {line.strip() for line in open(arguments.nets) if line.strip()}
status = 0

# Components: master, status, place and orientation
old, new = base["COMPONENTS"], final["COMPONENTS"]
added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
resized = sorted(name for name in set(old) & set(new) if old[name].split()[2] != new[name].split()[2])
moved = sorted(name for name in set(old) & set(new)
               if old[name].split()[2] == new[name].split()[2] and old[name] != new[name])
line = "cells: %d added, %d removed, %d resized, %d moved of %d" % (
    len(added), len(removed), len(resized), len(moved), len(old))
if added or removed or resized or moved:
    print("FAIL " + line + ": " + " ".join((added + removed + resized + moved)[:5]))
    status = 1
else:
    print("PASS " + line)

# Pins and the supply grid
for section, label in (("PINS", "pins"), ("SPECIALNETS", "supply nets")):
    differ = sorted(name for name in set(base[section]) | set(final[section])
                    if base[section].get(name) != final[section].get(name))
    if differ:
        print("FAIL %s: %d differ: %s" % (label, len(differ), " ".join(differ[:5])))
        status = 1
    else:
        print("PASS %s: %d unchanged" % (label, len(base[section])))

# Nets: connections and wiring
old, new = base["NETS"], final["NETS"]
changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
unlisted = [name for name in changed if name not in allowed]
if unlisted:
    print("FAIL nets: %d of %d changed nets are not the fix's: %s" % (
        len(unlisted), len(changed), " ".join(unlisted[:5])))
    status = 1
else:
    print("PASS nets: %d changed, all of the fix; %d unchanged" % (len(changed), len(old) - len(set(changed) & set(old))))

layers_before, layers_after = set(), set()
length_before = length_after = 0.0
for name in changed:
    layers, length = layers_and_length(old.get(name, ""), units)
    layers_before |= layers
    length_before += length
    layers, length = layers_and_length(new.get(name, ""), units)
    layers_after |= layers
    length_after += length
print("layers of the changed nets: before %s; after %s" % (" ".join(sorted(layers_before)) or "-",
                                                           " ".join(sorted(layers_after)) or "-"))
print("wire of the changed nets: %.1f um before, %.1f um after" % (length_before, length_after))
sys.exit(status)
