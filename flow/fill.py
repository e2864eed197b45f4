# Metal and active fill

import argparse
import resource
import sys
import time

import klayout.db as db

TOP = "almada_tsdf"
THREADS = 4
TILE = 200.0
GRID = 0.005  # OffGrid: manufacturing grid of the fill shapes
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PWELL_BLOCK = (46, 21)
CELL_OUTLINE = (189, 4)

# Activ filler
ACTIV_SIZES = [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)]  # AFil.a: max width 5, AFil.a1: min width 1
ACTIV_SPACE = 0.42  # AFil.b: filler to filler
ACTIV_TO_ACTIV = 0.42  # AFil.c1
ACTIV_TO_CONT_GATPOLY = 1.1  # AFil.c
ACTIV_TO_NWELL = 1.0  # AFil.d: NWell and nBuLay
ACTIV_TO_TRANS = 1.0  # AFil.e
ACTIV_TO_PWELL_BLOCK = 1.5  # AFil.i

# Metal1 to Metal5 filler
METAL_SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.0, 1.0)]  # MnFil.a2: max width 5, MnFil.a1: min 1
METAL_SPACE = 0.42  # MnFil.b: filler to filler
METAL_TO_TRANS = 1.0  # MnFil.d

# Distance of the filler from drawn metal of the same layer
# The kit's rules allow 0.42 um (MnFil.c). By its extraction rules a neighbour at 0.42 um doubles a
# wire's fringe capacitance, one at 1.05 um still adds 28% (Metal2) to 39% (Metal5), and one at
# 2.1 um 4% to 6%. Each layer keeps from the wires the largest distance of the rules' table that
# leaves its 800 um windows 1.5 points over the kit's minimum of 25%, with the guarded nets' wider
# keep-outs: Metal2 and Metal5, which carry the least wiring beside the SRAMs, keep 0.735 and
# 0.525 um, Metal3 0.84 um, Metal4 1.05 um, and Metal1, whose global minimum of 35% binds, 1.08 um
# (runs/fill_timing.rst, trials).
METAL_TO_METAL = {
    "Metal1": 1.08,
    "Metal2": 0.735,
    "Metal3": 0.84,
    "Metal4": 1.05,
    "Metal5": 0.525,
}

# Guarded nets
# The nets of the paths nearest to their slack limits (flow/fill_guard.tcl) keep the filler 2.1 um
# away on their own layer, where a neighbour adds 4% (Metal2) to 6% (Metal5) to their fringe, and out
# of their shadow on every other metal layer, since fill above or below a wire adds as much as its
# neighbours at the closest distance.
GUARD_SAME_LAYER = 2.1
GUARD_SHADOW = 0.42

# TopMetal1 filler
TOP_METAL_SIZES = [(10.0, 10.0), (5.0, 5.0)]  # TM1Fil.a1: max width 10, TM1Fil.a: min width 5
TOP_METAL_SPACE = 3.0  # TM1Fil.b: filler to filler
TOP_METAL_TO_METAL = 3.0  # TM1Fil.c
TOP_METAL_TO_TRANS = 4.9  # TM1Fil.d

# GatPoly gets no filler. Its only density rule is a global minimum of 15% (GFil.g), which the
# cells meet alone, and poly filler would have to keep 1.1 um from the Activ filler (GFil.d).
# TopMetal2 belongs to the chip.

# Layers to fill: name, drawn layer, filler sizes, filler space, keep-outs (layers, distance), own
# cells kept out
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
FILLS = [
    ("Activ", 1, ACTIV_SIZES, ACTIV_SPACE, [
        ([(1, 0), (1, 20)], ACTIV_TO_ACTIV),
        ([(6, 0), (5, 0)], ACTIV_TO_CONT_GATPOLY),
        ([(31, 0), (32, 0)], ACTIV_TO_NWELL),
        ([TRANS], ACTIV_TO_TRANS),
        ([PWELL_BLOCK], ACTIV_TO_PWELL_BLOCK),
        ([(1, NOFILL_DATATYPE)], 0.0),
    ], True),
]
for name, layer in METALS:
    FILLS.append((name, layer, METAL_SIZES, METAL_SPACE, [
        ([(layer, 0), (layer, 2)], METAL_TO_METAL[name]),
        ([TRANS], METAL_TO_TRANS),
        ([(layer, NOFILL_DATATYPE), NO_METAL_FILL], 0.0),
    ], False))
FILLS.append(("TopMetal1", 126, TOP_METAL_SIZES, TOP_METAL_SPACE, [
    ([(126, 0), (126, 2)], TOP_METAL_TO_METAL),
    ([TRANS], TOP_METAL_TO_TRANS),
    ([(126, NOFILL_DATATYPE), NO_METAL_FILL], 0.0),
], False))


def micrometres(value, dbu):
    return round(value / dbu)


def outlines(layout, top):
    """Return the outlines of the standard cells and those of the macros."""
    boundary = layout.find_layer(*CELL_OUTLINE)
    cells = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        if cell.name.startswith("sg13g2_"):
            box = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
            if box.empty():
                sys.exit(f"fill: {cell.name} has no outline on {CELL_OUTLINE[0]}/{CELL_OUTLINE[1]}")
            cells.insert(box.transformed(instance.cplx_trans))
        else:
            macros.insert(instance.bbox())
    return cells, macros


GUARDED_LAYERS = [name for name, _ in METALS] + ["TopMetal1"]


def read_guards(files, dbu):
    """Return the wire shapes of the guarded nets, a region for each metal layer."""
    guards = {name: db.Region() for name in GUARDED_LAYERS}
    nets = set()
    for path in files:
        with open(path) as stream:
            header = stream.readline().split()
            if header[:1] != ["units"] or abs(1.0 / int(header[1]) - dbu) > 1e-12:
                sys.exit(f"fill: {path} does not start with the layout's units ({1.0 / dbu:.0f} a micrometre)")
            for number, line in enumerate(stream, 2):
                fields = line.split()
                if fields[:1] == ["net"] and len(fields) == 2:
                    nets.add(fields[1])
                elif len(fields) == 5 and fields[0] in guards:
                    guards[fields[0]].insert(db.Box(*(int(value) for value in fields[1:])))
                else:
                    sys.exit(f"fill: {path}:{number}: cannot read '{line.strip()}'")
    for region in guards.values():
        region.merge()
    return guards, nets


def fillable_regions(layout, top, cells, macros, guards, shadow_layers=None):
    """Return, for each layer, where filler may go, clipped to tiles that keep half a space apart."""
    dbu = layout.dbu
    chip = top.bbox()
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.frame = chip.to_dtype(dbu)
    processor.dbu = dbu
    border = max(GUARD_SAME_LAYER, max(distance for fill in FILLS for _, distance in fill[4])) + 1.0
    processor.tile_border(border, border)
    processor.input("cells", cells)
    processor.input("macros", macros)
    for name, region in guards.items():
        processor.input(f"guard_{name}", region)
    chip_region = db.Region(chip)
    processor.var("chip", chip_region)
    grid = micrometres(GRID, dbu)
    processor.var("grid", grid)

    inputs = set()
    regions = {}
    for name, layer, sizes, space, keepouts, keep_cells in FILLS:
        half_space = micrometres(space / 2, dbu)
        reach = micrometres(max(distance for _, distance in keepouts), dbu) + grid

        # Keep the layer's largest distance from the block's edge and from the macros, for the chip's
        # shapes along the edge and for the SRAM's edge cells, which the kit's stream leaves out.
        # Shrink each tile by half a filler space, so that filler of neighbouring tiles keeps its space.
        script = [f"var area = (chip.sized({-reach}) & _tile.sized({-half_space})) - macros.sized({reach})"]
        if keep_cells:
            script.append("area = area - cells")
        script.append(f"var near = area.sized({reach})")

        # Keep each layer's distance
        # Only shapes near the free area are sized, which matters where cells cover most of a tile.
        terms = []
        for pairs, distance in keepouts:
            for pair in pairs:
                index = layout.find_layer(*pair)
                if index is None:
                    continue
                input_name = f"layer_{pair[0]}_{pair[1]}"
                if input_name not in inputs:
                    processor.input(input_name, layout, top.cell_index(), index)
                    inputs.add(input_name)
                shapes = f"({input_name} & near)" if keep_cells else input_name
                terms.append(f"{shapes}.sized({micrometres(distance, dbu)})" if distance else shapes)
        # Keep clear of the guarded nets: wider on their own layer, and out of their shadow on the others
        if name in guards:
            for other in GUARDED_LAYERS:
                if guards[other].is_empty():
                    continue
                if shadow_layers is not None and abs(GUARDED_LAYERS.index(other) - GUARDED_LAYERS.index(name)) > shadow_layers:
                    continue
                distance = GUARD_SAME_LAYER if other == name else GUARD_SHADOW
                terms.append(f"guard_{other}.sized({micrometres(distance, dbu)})")
        keepout = " + ".join(terms) if terms else "Region.new"

        # Snap the region inside itself, which puts the filler on the grid
        regions[name] = db.Region()
        processor.output(f"out_{name}", regions[name])
        script.append(f"_output(out_{name}, (area - ({keepout})).sized(-grid).snapped(grid, grid))")
        processor.queue("; ".join(script))
    processor.execute("fill regions")
    return regions


def place_filler(dbu, region, sizes, space):
    """Fill a region with boxes, largest first, and return them as one region."""
    scratch = db.Layout()
    scratch.dbu = dbu
    layer = scratch.layer(1, 0)
    gap = micrometres(space, dbu)
    placed = db.Region()
    remaining = region
    for width, height in sizes:
        box = db.Box(0, 0, micrometres(width, dbu), micrometres(height, dbu))
        pattern = scratch.create_cell(f"filler_{width}x{height}")
        pattern.shapes(layer).insert(box)
        target = scratch.create_cell(f"pass_{width}x{height}")

        # Carry both the rest of the polygons that took filler and those that took none to the next size
        left = db.Region()
        unfilled = db.Region()
        target.fill_region(remaining, pattern.cell_index(), box, db.Vector(box.width() + gap, 0),
                           db.Vector(0, box.height() + gap), None, left, db.Vector(gap, gap), unfilled)
        remaining = left + unfilled

        # Drop boxes that come too close to filler of another polygon or of an earlier size
        # The fill keeps its space only within one polygon of the region, and two polygons may lie
        # closer than that where keep-outs meet at a corner.
        boxes = db.Region()
        boxes.insert(target.begin_shapes_rec(layer))
        crowded = boxes.space_check(gap, metrics=db.Metrics.Euclidian).first_edges()
        crowded += boxes.separation_check(placed, gap, metrics=db.Metrics.Euclidian).first_edges()
        placed += boxes.not_interacting(crowded)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Add the block's metal and active fill to its GDS")
    parser.add_argument("source", help="unfilled GDS")
    parser.add_argument("target", help="filled GDS to write")
    parser.add_argument("--guard", action="append", default=[],
                        help="wire shapes of nets to keep clear of, from flow/fill_guard.tcl (repeatable)")
    parser.add_argument("--metal-keepout", type=float, metavar="UM",
                        help="one distance from the wires for Metal1 to Metal5, in place of each layer's own; with "
                             "0.42 and no --guard, this is the fill of release 1.0, for comparison")
    parser.add_argument("--shadow-layers", type=int, metavar="N",
                        help="keep the filler out of the guarded nets' shadow only on the N metal layers above and "
                             "below their own, instead of on every metal layer")
    arguments = parser.parse_args()
    if arguments.metal_keepout is not None:
        for index, fill in enumerate(FILLS):
            name, layer, sizes, space, keepouts, keep_cells = fill
            if name in METAL_TO_METAL:
                keepouts = [(keepouts[0][0], arguments.metal_keepout)] + keepouts[1:]
                FILLS[index] = (name, layer, sizes, space, keepouts, keep_cells)
        print(f"fill: Metal1 to Metal5 keep {arguments.metal_keepout} um from the wires")
    source, target = arguments.source, arguments.target
    start = time.time()
    print(f"fill: reading {source}")
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(TOP)
    if top is None or len(layout.top_cells()) != 1:
        sys.exit(f"fill: {source} must have the single top cell {TOP}")
    dbu = layout.dbu
    guards, nets = read_guards(arguments.guard, dbu)
    print(f"fill: {len(nets)} guarded nets, "
          + ", ".join(f"{name} {guards[name].area() * dbu * dbu:.0f} um2" for name in GUARDED_LAYERS))

    # Collect the cell and macro outlines
    cells, macros = outlines(layout, top)
    print(f"fill: {cells.count()} cell outlines, {macros.count()} macro outlines")

    # Find where each layer may take filler
    if arguments.shadow_layers is not None:
        print(f"fill: the guarded nets' shadow keeps filler off {arguments.shadow_layers} metal layers above and below theirs")
    regions = fillable_regions(layout, top, cells, macros, guards, arguments.shadow_layers)
    print(f"fill: fill regions found in {time.time() - start:.0f} s")

    # Place the filler flat in the top cell
    chip_area = top.bbox().area()
    for name, layer, sizes, space, keepouts, keep_cells in FILLS:
        step = time.time()
        target_layer = layout.layer(layer, FILL_DATATYPE)
        if not top.shapes(target_layer).is_empty():
            sys.exit(f"fill: {source} already has {name} filler")
        shapes = place_filler(dbu, regions[name], sizes, space)
        off_grid = shapes.grid_check(micrometres(GRID, dbu), micrometres(GRID, dbu))
        if not off_grid.is_empty():
            sys.exit(f"fill: {off_grid.count()} {name} filler corners off the {GRID} um grid")
        top.shapes(target_layer).insert(shapes)
        print(f"fill: {name} {shapes.count()} shapes, {100.0 * shapes.area() / chip_area:.2f}% of the block, "
              f"{time.time() - step:.0f} s")

    # Write the filled layout
    # Without the write time in the library and structure headers, a rebuild gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(target, save)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"fill: wrote {target} in {time.time() - start:.0f} s, {memory:.0f} MB at most")


if __name__ == "__main__":
    main()
