"""Write a GDS that breaks the antenna rules, for the strict antenna check to fail on.

The layout holds one inverter of the kit's standard-cell GDS (read from PDK_ROOT at run time) whose
input pin carries a Metal1 strip 400 um long and no diode, about 130 um2 of metal on a gate of
about 0.25 um2, far above the deck's ratio of 200.

    python3 scripts/antenna_bad_gds.py OUT.gds
"""

import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1 = (8, 0)


def main():
    out = sys.argv[1]
    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    source = library.cell(CELL)
    if source is None:
        sys.exit(f"antenna_bad_gds: no cell {CELL} in the kit's GDS")

    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_bad")
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(source)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

    # The input pin's Metal1 is (0.31, 1.52) to (0.625, 1.85) um; the strip runs west from it
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.DBox(-400.0, 1.52, 0.625, 1.85))
    layout.write(out)
    print(f"antenna_bad_gds: wrote {out}, {CELL} with a 400 um Metal1 strip on its input")


if __name__ == "__main__":
    main()
