# Worst path summary of a sign-off run

import argparse
import re
import sys

# Pipeline stage of a path, by its endpoint and startpoint names
STAGES = [
    (r"u_lane\.stored_word", r"u_lane\.memory\.memory", "lane stage R (SRAM read data to register)"),
    (r"u_lane\.(memory\.memory|forward_voxel|stored_word)", r"u_lane\.update_", "lane stage B (multiply-add to SRAM write)"),
    (r"u_lane\.update_", r"u_lane\.", "lane stage A (select, subtract, factor)"),
    (r"u_lane\.", r"", "update lane"),
    (r"u_queue\.", r"", "bank queue"),
    (r"u_router\.|camera\[\d\]\.u_skid\.", r"", "router and accept loop"),
    (r"u_voxelizer\.", r"", "voxelizer"),
    (r"u_engine\.", r"", "brick engine"),
    (r"u_regs\.", r"", "register file"),
    (r"u_control\.", r"", "core control"),
    (r"^(pt|brk|s_axi|scan)", r"", "output port"),
]


def stage(start, end, check):
    """Name the pipeline stage of a path."""
    if check in ("recovery", "removal"):
        return "reset release"
    for end_pattern, start_pattern, name in STAGES:
        if re.search(end_pattern, end) and (not start_pattern or re.search(start_pattern, start)):
            return name
    return "other"


def read_paths(path):
    """Return the paths of a full_clock_expanded report."""
    paths = []
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].strip()
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split(":", 1)[1].strip()
        check_line = lines[lines.index(end_line) + 1]
        check = re.search(r"\((\w+) check", check_line)
        group = next(line for line in lines if line.startswith("Path Group: ")).split(": ")[1]
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"path_summary: no slack for {start} to {end} in {path}")

        # Count the cells between the launch pin and the endpoint
        arrival = block.split("data arrival time")[0]
        launched = False
        levels = 0
        for line in arrival.splitlines():
            match = re.search(r"[\^v] (\S+)/(\S+) \((\S+)\)$", line)
            if not match:
                continue
            if not launched:
                launched = match.group(1).rstrip() == start.split()[0] or start.startswith(match.group(1))
                continue
            if re.match(r"^\s+\d+\s", line):
                levels += 1
        paths.append({"start": start.split()[0], "end": end.split()[0], "group": group,
                      "check": check.group(1) if check else "", "slack": float(slack.group(1)),
                      "levels": levels})
    if not paths:
        sys.exit(f"path_summary: no path in {path}")
    return paths


parser = argparse.ArgumentParser(description="Summarize the worst paths of a sign-off run")
parser.add_argument("run", help="sign-off output folder")
parser.add_argument("--count", type=int, default=4)
arguments = parser.parse_args()

rows = []
for side, corner, name in (("setup", "slow_1p08V_125C", "setup.rpt"), ("hold", "fast_1p32V_m40C", "hold.rpt")):
    paths = read_paths(f"{arguments.run}/timing/func/{corner}/{name}")
    paths.sort(key=lambda entry: entry["slack"])
    for entry in paths[:arguments.count]:
        rows.append((side, corner.split("_")[0], entry))

print(".. list-table::")
print("   :header-rows: 1")
print()
for heading in ("Check", "Start", "End", "Levels", "Slack (ns)", "Stage"):
    print(f"   {'*' if heading == 'Check' else ' '} - {heading}")
for side, corner, entry in rows:
    kind = f"{side} ({entry['check']})" if entry["check"] else side
    print(f"   * - {kind}, {corner}")
    print(f"     - ``{entry['start']}``")
    print(f"     - ``{entry['end']}``")
    print(f"     - {entry['levels']}")
    print(f"     - {entry['slack']:+.3f}")
    print(f"     - {stage(entry['start'], entry['end'], entry['check'])}")
