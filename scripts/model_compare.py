# Timing model comparison tables

import argparse
import csv
import fnmatch
import math
import os
import sys
from collections import defaultdict

CORNERS = ("slow", "typ", "fast")
SIDES = ("flat", "model")
GROUPS = (
    ("pt0", ("pt0_*",)),
    ("pt1", ("pt1_*",)),
    ("brk_in", ("brk_in_*",)),
    ("brk_out", ("brk_out_*",)),
    ("s_axi", ("s_axi_*",)),
    ("scan", ("scan_*", "test_mode")),
    ("reset", ("rst_*",)),
)


def number(text):
    """Return a figure as a float, or None where the port is not timed."""
    if text in ("", "none"):
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def read_side(path):
    """Read one session's table into port figures, clock figures and crossings."""
    ports = defaultdict(dict)
    directions = {}
    clocks = {}
    crossings = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                value = number(row["value"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}: cannot read '{row['value']}' for {row['name']} {row['figure']}")
            if row["kind"] == "port":
                ports[row["name"]][row["figure"]] = value
                directions[row["name"]] = row["direction"]
            elif row["kind"] == "clock":
                clocks[(row["name"], row["figure"])] = value
            elif row["kind"] == "crossing":
                crossings[(row["name"], row["figure"])] = (value, row["detail"])
            else:
                raise ValueError(f"{path}: unknown row kind {row['kind']}")
    if not ports:
        raise ValueError(f"{path} holds no ports")
    return ports, directions, clocks, crossings


def group_of(port):
    """Return the interface group of a port, or None for the clock pins."""
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def worst(ports, names, figure, pick):
    """Return the worst value of a figure over some ports and the port that has it."""
    values = [(ports[name][figure], name) for name in names if ports[name].get(figure) is not None]
    return pick(values) if values else (None, "")


def widest(flat, model, names, figure):
    """Return the port whose figure differs most between the two sides."""
    found = None
    for name in names:
        first, second = flat[name].get(figure), model[name].get(figure)
        if first is None or second is None:
            continue
        if found is None or abs(second - first) > abs(found[2]):
            found = (first, second, second - first, name)
    return found


def compare_corner(corner, flat_side, model_side):
    """Compare one corner's sessions; return the rows of its table and the ports timed on one side only."""
    flat, directions, flat_clocks, flat_crossings = flat_side
    model, model_directions, model_clocks, model_crossings = model_side
    if set(flat) != set(model) or directions != model_directions:
        raise ValueError(f"{corner}: the flat block and the model have different ports")
    rows = []
    one_sided = []

    def add(group, direction, figure, first, second, ports, detail=""):
        difference = second - first if first is not None and second is not None else None
        rows.append((corner, group, direction, figure, first, second, difference, ports, detail))

    # Compare each interface group in each direction
    members = defaultdict(list)
    for port, direction in directions.items():
        group = group_of(port)
        if group:
            members[(group, direction)].append(port)
    for group, _patterns in GROUPS:
        for direction in ("input", "output"):
            names = sorted(members.get((group, direction), []))
            if not names:
                continue
            timed = []
            for name in names:
                sides = [any(side[name].get(figure) is not None for figure in ("setup_slack", "hold_slack"))
                         for side in (flat, model)]
                if sides[0] != sides[1]:
                    one_sided.append(f"{name} ({'flat' if sides[0] else 'model'} only)")
                elif sides[0]:
                    timed.append(name)
            for figure in ("setup_slack", "hold_slack"):
                first, port = worst(flat, timed, figure, min)
                second, _ = worst(model, timed, figure, min)
                add(group, direction, figure, first, second, len(timed), port)
            if direction == "input":
                for figure in ("setup_arrival", "hold_arrival", "setup_required", "hold_required"):
                    found = widest(flat, model, timed, figure)
                    if found:
                        add(group, direction, f"{figure}_widest", found[0], found[1], len(timed), found[3])
            else:
                first, port = worst(flat, timed, "late_arrival", max)
                second, _ = worst(model, timed, "late_arrival", max)
                add(group, direction, "clock_to_output_late", first, second, len(timed), port)
                first, port = worst(flat, timed, "early_arrival", min)
                second, _ = worst(model, timed, "early_arrival", min)
                add(group, direction, "clock_to_output_early", first, second, len(timed), port)
                for figure in ("late_arrival", "early_arrival"):
                    found = widest(flat, model, timed, figure)
                    if found:
                        add(group, direction, f"{figure}_widest", found[0], found[1], len(timed), found[3])

    # Compare the clock pins and list the paths between the clocks
    for key in sorted(flat_clocks):
        add("clock", key[0], key[1], flat_clocks[key], model_clocks.get(key), 1)
    for key in sorted(flat_crossings):
        value, detail = flat_crossings[key]
        add("crossing", key[0], key[1], value, model_crossings.get(key, (None, ""))[0], 1, detail)
    return rows, one_sided


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, lines):
    """Lay out a plain text table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    out = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    out.append("  ".join("-" * width for width in widths))
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return "\n".join(out)


def summary(rows, one_sided):
    """Write the summary tables of every corner."""
    found = {(row[0], row[1], row[2], row[3]): row for row in rows}

    def pair(corner, group, direction, figure):
        row = found.get((corner, group, direction, figure))
        return (text(row[4]), text(row[5]), text(row[6])) if row else ("-", "-", "-")

    parts = []
    lines = []
    for group, _patterns in GROUPS:
        for corner in CORNERS:
            if (corner, group, "input", "setup_slack") not in found:
                continue
            setup = pair(corner, group, "input", "setup_slack")
            hold = pair(corner, group, "input", "hold_slack")
            setup_offset = pair(corner, group, "input", "setup_arrival_widest")
            hold_offset = pair(corner, group, "input", "hold_arrival_widest")
            setup_required = pair(corner, group, "input", "setup_required_widest")
            hold_required = pair(corner, group, "input", "hold_required_widest")
            ports = found[(corner, group, "input", "setup_slack")][7]
            lines.append((f"{group} in", corner, ports, *setup, *hold, setup_offset[2], hold_offset[2],
                          setup_required[2], hold_required[2]))
    parts.append("Inputs: worst slack, flat block against model (ns). Differences are the model's less the flat\n"
                 "block's: the offsets are those of the input arrival, late and early, and the last two columns\n"
                 "the largest difference of one pin's required time\n"
                 + table(("group", "corner", "ports", "setup flat", "setup model", "diff", "hold flat", "hold model",
                          "diff", "late off", "early off", "setup req", "hold req"), lines))
    lines = []
    for group, _patterns in GROUPS:
        for corner in CORNERS:
            if (corner, group, "output", "clock_to_output_late") not in found:
                continue
            late = pair(corner, group, "output", "clock_to_output_late")
            early = pair(corner, group, "output", "clock_to_output_early")
            late_pin = pair(corner, group, "output", "late_arrival_widest")
            early_pin = pair(corner, group, "output", "early_arrival_widest")
            ports = found[(corner, group, "output", "clock_to_output_late")][7]
            lines.append((f"{group} out", corner, ports, *late, *early, late_pin[2], early_pin[2]))
    parts.append("Outputs: clock-to-output, latest and earliest, flat block against model (ns); the last two\n"
                 "columns are the largest difference at one pin\n"
                 + table(("group", "corner", "ports", "late flat", "late model", "diff", "early flat", "early model",
                          "diff", "late pin", "early pin"), lines))
    lines = []
    for row in rows:
        if row[1] == "clock":
            lines.append((row[2], row[3], row[0], text(row[4], 5), text(row[5], 5), text(row[6], 5)))
    parts.append("Clock pins: load (pF) and mean arrival at the registers (ns)\n"
                 + table(("clock", "figure", "corner", "flat", "model", "diff"), lines))
    lines = []
    for row in rows:
        if row[1] == "crossing":
            lines.append((row[2], row[3], row[0], text(row[4]), "not shown" if row[5] is None else text(row[5]), row[8]))
    parts.append("Paths between the clocks inside the block (ns)\n"
                 + table(("clocks", "figure", "corner", "flat", "model", "worst path"), lines))
    if one_sided:
        parts.append(f"Ports timed on one side only: {len(one_sided)}\n  " + "\n  ".join(sorted(set(one_sided))))
    else:
        parts.append("Ports timed on one side only: none")
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with the flat block.")
    parser.add_argument("--dir", required=True, help="folder of the sessions' tables")
    args = parser.parse_args()

    rows = []
    one_sided = []
    for corner in CORNERS:
        sides = []
        for side in SIDES:
            path = os.path.join(args.dir, f"{corner}_{side}.tsv")
            print(f"model_compare: reading {path}", flush=True)
            sides.append(read_side(path))
        corner_rows, corner_one_sided = compare_corner(corner, *sides)
        rows += corner_rows
        one_sided += [f"{corner}: {name}" for name in corner_one_sided]

        # Write the corner's table
        path = os.path.join(args.dir, f"compare_{corner}.tsv")
        with open(path, "w") as stream:
            stream.write("corner\tgroup\tdirection\tfigure\tflat\tmodel\tmodel_less_flat\tports\tdetail\n")
            for row in corner_rows:
                cells = [text(cell, 6) if isinstance(cell, float) or cell is None else str(cell) for cell in row]
                stream.write("\t".join(cells) + "\n")
        print(f"model_compare: wrote {path}")

    report = summary(rows, one_sided)
    path = os.path.join(args.dir, "summary.txt")
    with open(path, "w") as stream:
        stream.write(report)
    print(report)
    print(f"model_compare: wrote {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"model_compare: FAIL, {error}")
        sys.exit(1)
