#!/usr/bin/env python3
# =============================================================================
# bench_runs.py : the testbench runs that design.json lists, one a line
# =============================================================================
# Prints each run's plusargs with its name (the test, then other plusargs, joined by '_'), so
# that the simulations of every level run the same list as the sign-off bench.
import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as handle:
    runs = json.load(handle)["bench"]["plusargs"]
if not runs:
    sys.exit("bench_runs: design.json lists no run")
for run in runs:
    words = [word.lstrip("+").split("=", 1) for word in run.split()]
    name = "_".join(value if key == "test" else key + value for key, value in words)
    print(name, run)
