# GDS merge

import os
import re
import sys

import klayout.db as db

# SRAM leaf cells that the kit ships without a layout of their own
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def def_contents(def_file):
    """Return the DEF's design name and the masters that its components use."""
    design = None
    masters = set()
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return design, masters


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    print(f"gds: streaming {def_file}")

    # List the views of the cells and macros
    design, masters = def_contents(def_file)
    macros = sorted(master for master in masters if not master.startswith("sg13g2_"))
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
    gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(platform, "gds", f"{name}.gds") for name in macros]
    for path in lef_files + gds_files:
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")
    print(f"gds: macros {', '.join(macros) or 'none'}")

    # Read the DEF with the kit's layer map
    # The LEF paths are absolute, because the reader would count relative ones from the DEF's folder
    # and drop the vias with only a warning.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    print(f"gds: top cell {top.name}, {top.child_instances()} instances")

    # Merge the layouts of the cells and macros
    for path in gds_files:
        print(f"gds: merging {os.path.basename(path)}")
        layout.read(path)

    # Check that every used cell has a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Check that the vias came through
    # The DEF reader builds a cell for each via; an empty one means the LEF's via was not found.
    via_cells = [layout.cell(index) for index in top.called_cells() if layout.cell(index).name.startswith("VIA_")]
    hollow = [cell.name for cell in via_cells if cell.is_empty()]
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    if vias == 0 or hollow:
        sys.exit(f"gds: {vias} vias in the top cell, {len(hollow)} via cells without shapes {', '.join(hollow[:5])}")
    print(f"gds: {vias} vias of {len(via_cells)} kinds in the top cell")

    # Write the top cell and what it calls, without the write time, so that a rebuild gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(gds_file, save)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
