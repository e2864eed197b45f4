"""Give a hand-off view the cell name of its design.

The low-power derivative's layout database keeps the RTL top, almada_tsdf, which the testbench
instantiates. Its views carry a cell name of their own, so that a chip flow cannot mix them with
release 1.2's. This renames the top cell of a GDS, or the top's name in a LEF, Verilog, SPEF or SDC
file, from OLD to NEW, and fails if the file holds no such name.

    python flow/rename_view.py OLD NEW SOURCE TARGET
"""

import re
import sys


def rename_gds(old, new, source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"rename_view: {source} has top cells {tops}, expected {old}")
    if layout.cell(new) is not None:
        sys.exit(f"rename_view: {source} already holds a cell {new}")
    layout.rename_cell(layout.cell(old).cell_index(), new)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)
    return 1


# The lines that carry the top's name in each text view
PATTERNS = {
    ".lef": [rf"^(MACRO ){{old}}$", rf"^(\s*FOREIGN ){{old}}\b", rf"^(END ){{old}}$"],
    ".v": [rf"^(module ){{old}}\b"],
    ".spef": [rf'^(\*DESIGN "){{old}}(?=")'],
    ".sdc": [rf"^(current_design ){{old}}$"],
}


def rename_text(old, new, source, target, suffix):
    with open(source) as stream:
        text = stream.read()
    count = 0
    for pattern in PATTERNS[suffix]:
        text, found = re.subn(pattern.format(old=re.escape(old)), rf"\g<1>{new}", text, flags=re.M)
        count += found
    if count == 0:
        sys.exit(f"rename_view: {source} names no {old} where a {suffix} view names its cell")
    with open(target, "w") as stream:
        stream.write(text)
    return count


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old, new, source, target = sys.argv[1:]
    suffix = "." + source.rsplit(".", 1)[-1]
    if suffix == ".gds":
        count = rename_gds(old, new, source, target)
    elif suffix in PATTERNS:
        count = rename_text(old, new, source, target, suffix)
    else:
        sys.exit(f"rename_view: no rule for {source}")
    print(f"rename_view: {target}: {old} renamed {new} in {count} places")


if __name__ == "__main__":
    main()
