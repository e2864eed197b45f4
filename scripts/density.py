# Layer density of the block

import argparse
import os
import sys
import time

import klayout.db as db

THREADS = 4
TILE = 200.0

# Density windows
WINDOW = 800.0  # AFil.g2, MnFil.h: window edge
WINDOW_STEP = 400.0  # window step, half a window

# Layers as the kit's density rules count them: (add, subtract)
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
}

# Limits in percent: global (min, max), window (min, max)
LIMITS = {
    "Activ": ((35, 55), (25, 65)),  # AFil.g, AFil.g1; AFil.g2, AFil.g3
    "GatPoly": ((15, None), None),  # GFil.g
    "Metal1": ((35, 60), (25, 75)),  # M1.j, M1.k; M1Fil.h, M1Fil.k
    "Metal2": ((35, 60), (25, 75)),  # M2.j, M2.k; M2Fil.h, M2Fil.k
    "Metal3": ((35, 60), (25, 75)),  # M3.j, M3.k; M3Fil.h, M3Fil.k
    "Metal4": ((35, 60), (25, 75)),  # M4.j, M4.k; M4Fil.h, M4Fil.k
    "Metal5": ((35, 60), (25, 75)),  # M5.j, M5.k; M5Fil.h, M5Fil.k
    "TopMetal1": ((25, 70), None),  # TM1.c, TM1.d
}
PR_BOUNDARY = (189, 0)


def window_origins(low, high, size, step):
    """Return the lower edges of the windows along one axis, the last one flush with the far edge."""
    origins = []
    position = low
    while position + size <= high:
        origins.append(position)
        position += step
    if not origins or origins[-1] + size < high:
        origins.append(max(high - size, low))
    return origins


class Sum(db.TileOutputReceiver):
    """Add up the numbers that the tiles deliver."""

    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def measure(path):
    """Return the chip box, the windows and each layer's (global, window) densities in percent."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"density: {path} has {len(tops)} top cells")
    top = tops[0]

    # Take the chip area as the kit's density rules do
    boundary = layout.find_layer(*PR_BOUNDARY)
    chip = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if chip.empty():
        chip = top.bbox()
    dbu = layout.dbu
    step = round(WINDOW_STEP / dbu)
    size = round(WINDOW / dbu)
    windows = [db.Box(x, y, x + size, y + size)
               for x in window_origins(chip.left, chip.right, size, step)
               for y in window_origins(chip.bottom, chip.top, size, step)]
    windows = [window & chip for window in windows]

    # Add up each layer's merged area tile by tile
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.frame = chip.to_dtype(dbu)
    processor.dbu = dbu
    for index, window in enumerate(windows):
        processor.var(f"window{index}", window)
    totals = {}
    areas = {}
    for name, (adds, subtracts) in LAYERS.items():
        terms = []
        for pairs in (adds, subtracts):
            names = []
            for layer, datatype in pairs:
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                input_name = f"{name}_{layer}_{datatype}"
                processor.input(input_name, layout, top.cell_index(), index)
                names.append(input_name)
            terms.append(names)
        totals[name] = Sum()
        areas[name] = [Sum() for _ in windows]
        processor.output(f"total_{name}", totals[name])
        for index, receiver in enumerate(areas[name]):
            processor.output(f"area_{name}_{index}", receiver)
        shapes = " + ".join(terms[0]) if terms[0] else "Region.new"
        if terms[1]:
            shapes = f"({shapes}) - ({' + '.join(terms[1])})"
        script = [f"var shapes = ({shapes}) & _tile & _frame", f"_output(total_{name}, shapes.area)"]
        script += [f"_output(area_{name}_{index}, shapes.area(window{index}))" for index in range(len(windows))]
        processor.queue("; ".join(script))
    processor.execute("density")

    chip_area = chip.area()
    result = {}
    for name, total in totals.items():
        window_values = [100.0 * area.value / window.area() for area, window in zip(areas[name], windows)]
        result[name] = (100.0 * total.value / chip_area, window_values)
    return chip, windows, result


def check(name, value, limits, what):
    """Return a failure message when a density is outside its limits."""
    if limits is None:
        return None
    low, high = limits
    if low is not None and value < low:
        return f"{name} {what} density {value:.2f}% is under {low}%"
    if high is not None and value > high:
        return f"{name} {what} density {value:.2f}% is over {high}%"
    return None


def limits_text(limits):
    """Format a pair of limits for the table."""
    if limits is None:
        return "-"
    low, high = limits
    return f"{low if low is not None else ''}..{high if high is not None else ''}"


def main():
    parser = argparse.ArgumentParser(description="Report and check the density of each layer")
    parser.add_argument("gds", help="GDS to check")
    parser.add_argument("--before", help="GDS before fill, reported beside it")
    args = parser.parse_args()

    runs = [("before", args.before)] if args.before else []
    runs.append(("checked", args.gds))
    measured = {}
    for label, path in runs:
        if not os.path.exists(path):
            sys.exit(f"density: {path} is missing")
        start = time.time()
        print(f"density: measuring {path}")
        chip, windows, measured[label] = measure(path)
        print(f"density: chip {chip.width() / 1000:.2f} x {chip.height() / 1000:.2f} um, "
              f"{len(windows)} windows of {WINDOW:.0f} um, step {WINDOW_STEP:.0f} um, {time.time() - start:.0f} s")

    # Print one line for each layer
    header = f"{'layer':10} {'global %':>9} {'window min %':>13} {'window max %':>13} {'global limit':>13} {'window limit':>13}"
    failures = []
    for label, result in measured.items():
        print(f"density: {label} {dict(runs)[label]}")
        print(header)
        for name, (overall, window_values) in result.items():
            global_limits, window_limits = LIMITS[name]
            print(f"{name:10} {overall:9.2f} {min(window_values):13.2f} {max(window_values):13.2f} "
                  f"{limits_text(global_limits):>13} {limits_text(window_limits):>13}")
            if label != "checked":
                continue
            failures.append(check(name, overall, global_limits, "global"))
            if window_limits:
                failures.append(check(name, min(window_values), (window_limits[0], None), "window"))
                failures.append(check(name, max(window_values), (None, window_limits[1]), "window"))

    failures = [failure for failure in failures if failure]
    for failure in failures:
        print(f"density: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"density: PASS {len(LAYERS)} layers within the kit's limits")


if __name__ == "__main__":
    main()
