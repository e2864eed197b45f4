# Base layers of two GDS files, compared shape for shape
#
# A metal-only stepping changes only the metal and via masks. This check compares every layer below
# Metal1 (each GDS layer and datatype that is not a metal, via or their pins, fill and labels) of
# both files. It first compares the hierarchy: each cell gets a digest of its own shapes on those
# layers and of its instances of cells that hold such shapes, with their placements, so that equal
# top digests mean equal layers. Where the digests differ, it flattens each layer and XORs the two,
# and fails on any layer whose XOR is not empty. Activ, GatPoly and Cont must hold shapes in both,
# so that a file with nothing on them can't pass.

import argparse
import hashlib
import sys
import time

import klayout.db as db

# Metal and via layers of the kit's layer map; NAMES names the other layers in the report
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 46: "PWell", 44: "ThickGateOx",
         26: "Trans", 189: "prBoundary", 235: "Substrate", 39: "SalBlock", 99: "Recog", 16: "DigiBnd", 25: "SRAM",
         63: "TEXT", 160: "NoMetFiller"}
REQUIRED = [(1, 0), (5, 0), (6, 0)]


def layer_name(layer, datatype):
    return f"{NAMES.get(layer, 'layer ' + str(layer))} {layer}/{datatype}"


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


def digests(layout, index):
    """Return each cell's digest of its shapes on one layer and of its instances that hold any."""
    empty = hashlib.sha256(b"").hexdigest()
    digest = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = [str(shape) for shape in cell.shapes(index).each()] if index is not None else []
        children = []
        for instance in cell.each_inst():
            child = digest[instance.cell_index]
            if child == empty:
                continue
            array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
            children.append(f"{child} {instance.cplx_trans} {array}")
        if not own and not children:
            digest[cell_index] = empty
        else:
            text = "\n".join(sorted(own)) + "\n--\n" + "\n".join(sorted(children))
            digest[cell_index] = hashlib.sha256(text.encode()).hexdigest()
    return digest


def main():
    parser = argparse.ArgumentParser(description="Compare the layers below Metal1 of two GDS files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="almada_tsdf")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"base_layers: FAIL, no top cell {arguments.top} in {path}")
        layouts.append((layout, top))
        print(f"base_layers: read {path}", flush=True)
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("base_layers: FAIL, the files have different database units")

    first_layers = base_layers(layouts[0][0])
    second_layers = base_layers(layouts[1][0])
    faults = []
    for key in REQUIRED:
        if key not in first_layers or key not in second_layers:
            faults.append(f"{layer_name(*key)} is missing")
    keys = sorted(set(first_layers) | set(second_layers))
    print(f"base_layers: {len(keys)} layers below Metal1: " + ", ".join(layer_name(*key) for key in keys), flush=True)

    # Compare each layer's digests, and flatten only a layer whose hierarchies differ
    equal = 0
    for key in keys:
        start = time.time()
        tops = [digests(layout, layers.get(key))[top.cell_index()]
                for (layout, top), layers in zip(layouts, (first_layers, second_layers))]
        present = [key in layers and not top.begin_shapes_rec(layers[key]).at_end()
                   for (layout, top), layers in zip(layouts, (first_layers, second_layers))]
        if key in REQUIRED and not all(present):
            faults.append(f"{layer_name(*key)} holds no shape in one of the files")
        if tops[0] == tops[1]:
            print(f"base_layers: {layer_name(*key):24s} equal: the same shapes in the same cells, placed alike "
                  f"({time.time() - start:.1f} s)", flush=True)
            equal += 1
            continue
        print(f"base_layers: {layer_name(*key):24s} hierarchies differ, compared flat", flush=True)
        start = time.time()
        regions = []
        for (layout, top), layers in zip(layouts, (first_layers, second_layers)):
            region = db.Region()
            if key in layers:
                region = db.Region(top.begin_shapes_rec(layers[key]))
            region.merged_semantics = True
            regions.append(region)
        if key in REQUIRED and (regions[0].is_empty() or regions[1].is_empty()):
            faults.append(f"{layer_name(*key)} holds no shape in one of the files")
        difference = regions[0] ^ regions[1]
        dbu = layouts[0][0].dbu
        area = difference.area() * dbu * dbu
        state = "equal" if difference.is_empty() else "DIFFERS"
        print(f"base_layers: {layer_name(*key):24s} {regions[0].count():9d} and {regions[1].count():9d} shapes, "
              f"XOR {area:.4f} um2, {state} ({time.time() - start:.1f} s)", flush=True)
        if not difference.is_empty():
            box = difference.bbox()
            faults.append(f"{layer_name(*key)} differs by {area:.4f} um2 in ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
    for fault in faults:
        print(f"base_layers: {fault}")
    if faults:
        print(f"base_layers: FAIL, {len(faults)} faults")
        return 1
    print(f"base_layers: PASS, the {len(keys)} layers below Metal1 are equal ({equal} of them by hierarchy)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
