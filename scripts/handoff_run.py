#!/usr/bin/env python3
# =============================================================================
# handoff_run.py : the sign-off run behind a level's hand-off views
# =============================================================================
# handoff_run.py REPORT_JSON FILE...
#
# Prints the run's verdict and figures, and fails when the run did not read
# the very files given (their SHA-256 against the run's recorded inputs).
import hashlib
import json
import sys

report_path = sys.argv[1]
report = json.load(open(report_path))
stale = []
for path in sys.argv[2:]:
    recorded = report.get("inputs", {}).get(path)
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if recorded != digest:
        stale.append(path)
print(f"run: {report_path}")
print(f"verdict: {report['verdict']}")
print(f"release: {report.get('release')}")
for name, value in sorted(report.get("figures", {}).items()):
    print(f"{name}: {value}")
if stale:
    print(f"stale: the sign-off run did not read {', '.join(stale)}")
    sys.exit(1)
