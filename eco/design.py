#!/usr/bin/env python3
# =============================================================================
# design.py : design files of the ECO levels from the released ones
# =============================================================================
# Writes build/eco/design.json (rtu_top) and build/eco/rtu_port.json, in which
# the RTL, testbench and model point at the patched copy, and the testbench
# runs of eco/bench_runs.txt follow the released ones. A speed grade also
# gives core_clk's period (--period) and its flow settings and constraints
# (--flow CONFIG SDC...). --sources names the patched copy (build/eco/src).
# --replace OLD=NEW swaps a source file or macro name for another.
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("runs_file")
parser.add_argument("--period", type=float)
parser.add_argument("--flow", nargs="+")
parser.add_argument("--sources", default="build/eco/src")
parser.add_argument("--replace", nargs="+", default=[])
arguments = parser.parse_args()
source, output, runs_file = arguments.source, arguments.output, arguments.runs_file
prefix = arguments.sources.rstrip("/") + "/"

with open(source) as handle:
    design = json.load(handle)


def patched(path):
    return prefix + path if path.startswith(("rtl/", "tb/")) else path


swaps = dict(item.split("=", 1) for item in arguments.replace)
design["files"] = [swaps.get(path, path) for path in design["files"]]
if "macros" in design:
    design["macros"] = [swaps.get(name, name) for name in design["macros"]]
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
if "model" in design:
    design["model"] = patched(design["model"])

with open(runs_file) as handle:
    extra = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra

if arguments.period is not None:
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = arguments.period
            clock["target_ns"] = arguments.period
if arguments.flow:
    design["flow"] = {"config": arguments.flow[0], "sdc": arguments.flow[1:]}

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
