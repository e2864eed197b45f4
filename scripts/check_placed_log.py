#!/usr/bin/env python3
# Reader of the placed design checks

import re
import sys

log_path = sys.argv[1]
text = open(log_path, errors="replace").read()
failures = []

# Constraints that match nothing
for line in text.splitlines():
    if re.search(r"\bWARNING STA-\d+\].*not found", line):
        failures.append(f"constraint matches nothing: {line.strip()}")

# Endpoints that check_setup lists
# The general spare flops have their clock tied low until a change takes them into use, so their
# clock pins, and only theirs, may be listed as unclocked.
SPARE_CLOCK = re.compile(r"^\S*\.spare_gen_sdfrbpq_\d+_\d+/CLK$")
bounded = set(re.findall(r"^check_placed: bounded (\S+)$", text, re.M))
section = re.search(r"^check_placed: check_setup begins$(.*?)^check_placed: check_setup ends$", text, re.M | re.S)
if section is None:
    failures.append("the check_setup section is missing")
else:
    listed = None
    for line in section.group(1).splitlines():
        if line.startswith("Warning:"):
            listed = line
            if "unconstrained endpoint" not in line and "unclocked register/latch pins" not in line:
                failures.append(f"check_setup: {line.strip()}")
            continue
        name = line.strip()
        if listed is None or not name or name.startswith("["):
            continue
        if "unconstrained endpoint" in listed and name in bounded:
            continue
        if "unclocked register/latch pins" in listed and SPARE_CLOCK.match(name):
            continue
        failures.append(f"{listed.strip()} {name}")

# Own checks of the script
for line in re.findall(r"^check_placed: FAIL .*$", text, re.M):
    failures.append(line)
if not re.search(r"^check_placed: 0 failures$", text, re.M):
    failures.append("the check script did not finish")

for failure in failures:
    print(f"check-placed: FAIL {failure}")
print(f"check-placed: {len(failures)} failures in {log_path}")
sys.exit(1 if failures else 0)
