#!/usr/bin/env python3
"""Verdict of the reset paths through the flops' clears."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
RESETS = ("core", "reg")
KINDS = ("sram_control", "other_clock", "ports", "sram_data")
CHECKS = ("setup", "hold")

# Path kinds that the design has, by reset
# The core reset clears the lanes' SRAM controls, the point and brick ports' handshakes and the
# core's flags that the register file samples; the register reset clears the AXI4-Lite port's
# handshakes and the requests and configuration that the core samples.
REQUIRED = {("core", "sram_control"), ("core", "other_clock"), ("core", "ports"),
            ("reg", "other_clock"), ("reg", "ports")}

# Kinds that are reported only
# An SRAM ignores its data and bit mask at an edge at which its enable is low, and the enable is
# judged.
REPORTED = {"sram_data"}

FIGURE = re.compile(r"^reset_clear: (\w+) (\w+) (\w+) (\w+) (setup|hold) (none|-?\d+\.\d+)(?: (\S+))?$")
KNOWN = re.compile(r"^reset_clear: (\w+ \w+ (clear arcs (enabled|disabled)|\d+ clear pins, \d+ flop outputs|"
                   r"\d+ SRAM control pins, \d+ SRAM data pins|\d+ output ports|done|\w+ start not found .*)|reading \S+)$")


def read_session(folder, mode, corner, failures):
    """Read one session's figures, counting what is missing or unparsed as a failure."""
    log = folder / f"{mode}_{corner}.log"
    label = f"{mode} mode at the {corner} corner"
    if not log.exists():
        failures.append(f"no log of {label} ({log})")
        return {}
    figures = {}
    enabled = False
    done = False
    for line in log.read_text().splitlines():
        if not line.startswith("reset_clear:"):
            continue
        match = FIGURE.match(line)
        if match:
            line_mode, line_corner, reset, kind, check, slack, endpoint = match.groups()
            if (line_mode, line_corner) != (mode, corner) or reset not in RESETS or kind not in KINDS:
                failures.append(f"{label}: unexpected line: {line}")
                continue
            figures[(reset, kind, check)] = (None if slack == "none" else float(slack), endpoint)
            continue
        if not KNOWN.match(line):
            failures.append(f"{label}: unparsed line: {line}")
            continue
        if "start not found" in line:
            failures.append(f"{label}: {line.split(': ', 1)[1]}")
        if line.endswith("clear arcs enabled"):
            enabled = True
        if line.endswith(" done"):
            done = True
    if not enabled:
        failures.append(f"{label}: the clear arcs were not enabled")
    if not done:
        failures.append(f"{label}: the session did not finish")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    # Check every figure of every session
    print(f"reset_clear: {args.label}: reading {args.folder}")
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_session(args.folder, mode, corner, failures)
            if not figures and not args.folder.joinpath(f"{mode}_{corner}.log").exists():
                continue
            for reset in RESETS:
                for kind in KINDS:
                    for check in CHECKS:
                        where = f"{mode} mode, {check} at the {corner} corner, {reset} reset to {kind}"
                        if (reset, kind, check) not in figures:
                            failures.append(f"{where}: no figure")
                            continue
                        slack, endpoint = figures[(reset, kind, check)]
                        if slack is None:
                            if (reset, kind) in REQUIRED:
                                failures.append(f"{where}: no path found")
                            else:
                                print(f"reset_clear: {args.label} {where}: no path")
                            continue
                        if kind in REPORTED:
                            print(f"reset_clear: {args.label} {where}: {slack:.3f} ns at {endpoint}, reported only")
                            continue
                        print(f"reset_clear: {args.label} {where}: {slack:.3f} ns at {endpoint}")
                        if slack < 0:
                            failures.append(f"{where}: {slack:.3f} ns at {endpoint}")

    # Give the verdict
    for failure in failures:
        print(f"reset_clear: {args.label} FAIL {failure}")
    if failures:
        print(f"reset_clear: {args.label} FAIL, {len(failures)} problems")
        return 1
    print(f"reset_clear: {args.label} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
