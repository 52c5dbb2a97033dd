#!/usr/bin/env python3
# =============================================================================
# design.py : design files of the ECO levels from the released ones
# =============================================================================
# Writes build/eco/design.json (rtu_top) and build/eco/rtu_port.json, in which
# the RTL, testbench and model point at the patched copy, and the testbench
# runs of eco/bench_runs.txt follow the released ones.
import json
import sys

source, output, runs_file = sys.argv[1:4]
prefix = "build/eco/src/"

with open(source) as handle:
    design = json.load(handle)


def patched(path):
    return prefix + path if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
if "model" in design:
    design["model"] = patched(design["model"])

with open(runs_file) as handle:
    extra = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
