#!/usr/bin/env python3
# Verdict of a sign-off drc run with the kit's whole deck
#
# The run must have run the deck with its density rules, passed every item, and failed only items
# that signoff/pending lists and that are named here (TM2.c, the chip's TopMetal2 density).
#
#   python3 scripts/deck_verdict.py REPORT.json rule/TM2.c

import json
import sys

report_path = sys.argv[1]
allowed = set(sys.argv[2:])

try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"deck_verdict: cannot read {report_path}: {error}")

drc = report.get("checks", {}).get("drc")
if drc is None:
    sys.exit(f"deck_verdict: FAIL no drc check in {report_path}")
problems = []
deck_text = ""
for item in drc.get("items", []):
    name, status = item.get("name"), item.get("status")
    print(f"deck_verdict: {name} {status}: {item.get('text', '')}")
    if name == "deck":
        deck_text = item.get("text", "")
    if status == "pass":
        continue
    if status == "fail" and name in allowed and item.get("pending"):
        continue
    problems.append(f"{name} {status}")
if "density" not in deck_text:
    problems.append("the deck did not run its density rules")
if drc.get("status") not in ("pass", "open"):
    problems.append(f"drc status {drc.get('status')}")
if not drc.get("items"):
    problems.append("no drc items")
for problem in problems:
    print(f"deck_verdict: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"deck_verdict: PASS drc {drc.get('status')} in {drc.get('seconds', 0):.0f} s, "
      f"failing only {', '.join(sorted(allowed)) or 'nothing'}, as listed")
