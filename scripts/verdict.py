#!/usr/bin/env python3
# Sign-off verdict of a run

import json
import sys

report_path = sys.argv[1]
accepted = sys.argv[2:] or ["PASS"]

try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"verdict: cannot read {report_path}: {error}")

# List each check that ran
for name, check in report.get("checks", {}).items():
    print(f"verdict: {name} {check.get('status')} in {check.get('seconds', 0):.0f} s")

verdict = report.get("verdict")
print(f"verdict: {verdict} (accepted: {', '.join(accepted)})")
sys.exit(0 if verdict in accepted else 1)
