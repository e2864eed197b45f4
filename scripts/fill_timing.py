# Judge a layout's timing with its metal fill extracted as grounded shapes
#
# Reads the logs of scripts/fill_timing.tcl, one for each mode and corner, and fails unless every
# one gives both its setup and its hold slack and none is negative. A missing log, a missing or
# unreadable line, or a session that did not finish fails too.
#
#   python3 scripts/fill_timing.py --label A DIR

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LINE = re.compile(r"^fill_timing: (\w+) (\w+) (setup|hold) (-?[0-9.]+(?:e-?[0-9]+)?)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("directory")
    arguments = parser.parse_args()
    folder = Path(arguments.directory)
    failures = []
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}_{corner}.log"
            if not log.is_file():
                failures.append(f"no log {log}")
                continue
            text = log.read_text(errors="replace").splitlines()
            if "fill_timing: done" not in text:
                failures.append(f"{log} did not finish")
            for line in text:
                if not line.startswith("fill_timing: ") or line == "fill_timing: done":
                    continue
                match = LINE.match(line)
                if not match:
                    failures.append(f"{log}: cannot read '{line}'")
                    continue
                if (match.group(1), match.group(2)) != (mode, corner):
                    failures.append(f"{log}: '{line}' is not of the {mode} mode at the {corner} corner")
                    continue
                slack[mode, corner, match.group(3)] = float(match.group(4))
            for check in CHECKS:
                if (mode, corner, check) not in slack:
                    failures.append(f"{log}: no {check} slack")
    for mode in MODES:
        figures = []
        for corner in CORNERS:
            for check in CHECKS:
                value = slack.get((mode, corner, check))
                if value is None:
                    figures.append(f"{check} {corner} -")
                    continue
                figures.append(f"{check} {corner} {value:+.3f}")
                if value < 0:
                    failures.append(f"{mode} mode, {check} at the {corner} corner: {value:+.3f} ns")
        print(f"fill_timing: {arguments.label} {mode:5} " + ", ".join(figures) + " ns")
    for failure in failures:
        print(f"fill_timing: {arguments.label} FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"fill_timing: {arguments.label} PASS, no negative slack in either mode at either corner with the fill")


if __name__ == "__main__":
    main()
