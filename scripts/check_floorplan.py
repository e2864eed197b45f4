#!/usr/bin/env python3
"""Floorplan and scan check of a placed Almada-TSDF layout."""

import argparse
import math
import os
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PAIRED_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SIDE_BANKS = 4
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION = 0.52
ASPECT = 1.6
ROW_HEIGHT = 3.78


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-\w.]+)\s*$", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    layout = {"components": [], "pins": [], "blockages": [], "special_layers": set(), "route_layers": set()}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        x0 = min(int(row[0]) for row in rows) / scale
        y0 = min(int(row[1]) for row in rows) / scale
        x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
        y1 = max(int(row[1]) for row in rows) / scale + ROW_HEIGHT
        layout["rows"] = (x0, y0, x1, y1)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                layout["components"].append((match.group(1), match.group(2), None, None, None))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layout["pins"].append((
                name.group(1),
                layer.group(1) if layer else None,
                int(place.group(1)) / scale if place else None,
                int(place.group(2)) / scale if place else None,
                use.group(1) if use else "SIGNAL"))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    layout["blockages"].append([int(value) / scale for value in box.groups()])
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        layout["route_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    return layout


def bit_order(names, prefix):
    bits = []
    for name in names:
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def expected_north(names):
    order = []
    for handshake, data in (
            (["pt0_valid", "pt0_ready"], "pt0_data"),
            (["pt1_valid", "pt1_ready"], "pt1_data"),
            (["brk_in_valid", "brk_in_ready", "brk_in_first"], "brk_in_data"),
            (["brk_out_valid", "brk_out_ready", "brk_out_first"], "brk_out_data")):
        order += [name for name in handshake if name in names]
        order += bit_order(names, data)
    return order


def check_pairs(check, columns, macros, settings, core, macro_width):
    """Check the derivative's side columns of stacked pairs and its middle column."""
    core_x0, core_y0, core_x1, _ = core
    xs = sorted(columns)
    check.expect(len(xs) == 3, "macros stand in a west, a middle and an east column")
    if len(xs) != 3:
        return
    west_offset = xs[0] - core_x0
    check.expect(abs(west_offset - settings.get("macro_west_offset", 60.0)) <= 1.0,
                 "west column stands %.1f um off the west core edge" % west_offset)
    east_gap = core_x1 - (xs[2] + macro_width)
    check.expect(0 <= east_gap <= 1.0, "east column stands against the east core edge (%.2f um)" % east_gap)
    spine_centre = (xs[0] + macro_width + xs[2]) / 2
    check.expect(abs(xs[1] + macro_width / 2 - spine_centre) <= 1.0, "middle column stands at the spine's centre")
    middle = len(macros) - 4 * SIDE_BANKS
    for x, count in ((xs[0], 2 * SIDE_BANKS), (xs[1], middle), (xs[2], 2 * SIDE_BANKS)):
        column = sorted(columns[x], reverse=True)
        check.expect(len(column) == count, "column at x %.1f holds %d macros" % (x, len(column)))
        faces = [orient for _, _, orient in column]
        wanted = ["N" if row % 2 == 0 else "FS" for row in range(len(column))]
        check.expect(faces == wanted, "column at x %.1f faces %s from the north, in stacked pairs" % (x, " ".join(faces)))
        banks = [re.match(r"bank\\?\[(\d+)\\?\]", name) for _, name, _ in column]
        pairs = [match.group(1) if match else None for match in banks]
        check.expect(all(pairs[row] == pairs[row + 1] for row in range(0, len(pairs) - 1, 2)),
                     "column at x %.1f pairs each bank's two macros" % x)
    check.expect(abs(min(y for y, _, _ in columns[xs[1]]) - core_y0) <= 0.01, "middle column stands on the south core edge")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    # The low-power derivative holds each bank's two 256x48 macros in stacked pairs
    floorplan_text = open(arguments.floorplan).read()
    macro_name = PAIRED_MACRO if re.search(r"\s" + PAIRED_MACRO + r"\s", floorplan_text) else MACRO
    paired = macro_name == PAIRED_MACRO
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, macro_name + ".lef")])
    settings = read_settings(arguments.settings)
    check = Check()

    # Check the flow's settings
    print("check_floorplan: settings", arguments.settings)
    check.expect(settings.get("core_utilization") == UTILIZATION, "settings start at 52% utilization")
    check.expect(settings.get("core_aspect") == ASPECT, "settings ask for a 1.6 to 1 outline")
    check.expect(settings.get("signal_layers") == "Metal2-Metal5", "settings route signals on Metal2 to Metal5")
    check.expect(settings.get("north_pin_layer") in SIGNAL_LAYERS and settings.get("west_pin_layer") in SIGNAL_LAYERS,
                 "settings put pins on signal layers")

    # Check utilization at the floorplan
    print("check_floorplan: floorplan", arguments.floorplan)
    floorplan = read_def(arguments.floorplan)
    x0, y0, x1, y1 = floorplan["rows"]
    core_area = (x1 - x0) * (y1 - y0)
    missing = sorted({master for _, master, *_ in floorplan["components"] if master not in sizes})
    check.expect(not missing, "every master has a size (missing: %s)" % ", ".join(missing[:5]))
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in floorplan["components"] if master in sizes)
    utilization = cell_area / core_area if core_area else 0.0
    check.expect(abs(utilization - UTILIZATION) <= 0.005, "utilization at the floorplan is %.1f%%" % (100 * utilization))

    # Check the outline
    print("check_floorplan: placed", arguments.placed)
    placed = read_def(arguments.placed)
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    check.expect(width > height, "long edge north (%.1f x %.1f um)" % (width, height))
    check.expect(abs(width / height - ASPECT) <= 0.01 * ASPECT, "outline is %.3f to 1" % (width / height))

    # Check the macro columns and orientations
    macros = [component for component in placed["components"] if component[1] == macro_name]
    macro_width, macro_height = sizes[macro_name]
    core_x0, core_y0, core_x1, core_y1 = placed["rows"]
    check.expect(len(macros) > 0 and all(component[2] is not None for component in macros), "%d macros placed" % len(macros))
    columns = {}
    for name, _, x, y, orient in macros:
        columns.setdefault(round(x, 1), []).append((y, name, orient))
    if paired:
        check_pairs(check, columns, macros, settings, (core_x0, core_y0, core_x1, core_y1), macro_width)
    else:
        check.expect(len(columns) == 2, "macros stand in two columns")
    rows = math.ceil(len(macros) / 2)
    xs = sorted(columns)
    if len(xs) == 2 and not paired:
        west_offset = xs[0] - core_x0
        check.expect(abs(west_offset - settings.get("macro_west_offset", 60.0)) <= 1.0,
                     "west column stands %.1f um off the west core edge" % west_offset)
        east_gap = core_x1 - (xs[1] + macro_width)
        check.expect(0 <= east_gap <= 1.0, "east column stands against the east core edge (%.2f um)" % east_gap)
        for x in xs:
            column = sorted(columns[x], reverse=True)
            check.expect(len(column) == rows, "column at x %.1f holds %d macros" % (x, len(column)))
            faces = [orient for _, _, orient in column]
            wanted = ["N" if row % 2 == 0 else "FS" for row in range(len(column))]
            check.expect(faces == wanted, "column at x %.1f faces %s from the north" % (x, " ".join(faces)))

    # Check the keep-outs
    pin_halo = settings.get("macro_halo_pins", 4.0)
    halos = []
    for name, _, x, y, orient in macros:
        halos.append((x, y - (pin_halo if orient == "N" else 0), x + macro_width, y + macro_height + (pin_halo if orient == "FS" else 0)))
    for halo in halos:
        covered = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01 and b[3] >= halo[3] - 0.01
                      for b in placed["blockages"])
        if not covered:
            break
    check.expect(bool(halos) and covered, "placement blockages cover every macro and its pin halo")
    intruders = []
    for name, master, x, y, orient in placed["components"]:
        if master == macro_name or x is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for halo in halos:
            if x < halo[2] and x + cell_width > halo[0] and y < halo[3] and y + cell_height > halo[1]:
                intruders.append(name)
                break
    check.expect(not intruders, "no cell stands in a macro's keep-out (%s)" % " ".join(intruders[:3]))

    # Check the pin sides and order
    pins = [pin for pin in placed["pins"] if pin[4] == "SIGNAL"]
    names = {pin[0] for pin in pins}
    unplaced = [pin[0] for pin in pins if pin[2] is None]
    check.expect(not unplaced, "every pin is placed (%s)" % " ".join(unplaced[:3]))
    north = expected_north(names)
    north_pins = sorted((pin for pin in pins if pin[3] is not None and pin[3] >= die_y1 - 1.0), key=lambda pin: pin[2])
    check.expect([pin[0] for pin in north_pins] == north,
                 "north edge holds the camera 0, camera 1 and brick pins in order (%d pins)" % len(north_pins))
    west_names = names - set(north)
    west_pins = [pin for pin in pins if pin[2] is not None and pin[2] <= die_x0 + 1.0]
    check.expect({pin[0] for pin in west_pins} == west_names,
                 "west edge holds the other %d pins" % len(west_names))
    wrong_layer = [pin[0] for pin in pins if pin[1] not in SIGNAL_LAYERS]
    check.expect(not wrong_layer, "pins lie on Metal2 to Metal5 (%s)" % " ".join(wrong_layer[:3]))

    # Check the routing and grid layers
    high = placed["route_layers"] - set(SIGNAL_LAYERS) - {"Metal1"}
    check.expect(not high, "signal wires stay on Metal5 and below (%s)" % " ".join(sorted(high)))
    check.expect("TopMetal2" not in placed["special_layers"], "the grid leaves TopMetal2 empty")
    supply_pins = [pin for pin in placed["pins"] if pin[4] in ("POWER", "GROUND")]
    check.expect(bool(supply_pins) and all(pin[1] == "TopMetal1" for pin in supply_pins),
                 "supply pins lie on TopMetal1")

    # Check scan
    flops = [component for component in placed["components"] if re.match(r"sg13g2_s?df", component[1])]
    plain = [component[0] for component in flops if not component[1].startswith("sg13g2_sdf")]
    check.expect(bool(flops) and not plain, "every one of %d flops is a scan flop (%d plain)" % (len(flops), len(plain)))

    if check.failures:
        print("check_floorplan: FAIL, %d items" % check.failures)
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
