# Fill boxes that keep clear of a layout's wires
#
# An extraction with fill made for an earlier state of the layout (the ECO's first pass) must not
# count fill where the wires have changed since: a box that now comes closer to a wire than the
# kit's filler distance (MnFil.c, 0.42 um) would not be drawn there, so it is dropped.
#
#   python3 flow/fill_clear.py FILL_LIST WIRE_LIST OUTPUT
#
# Both lists hold "LAYER x0 y0 x1 y1" lines in database units; the wire list starts with
# "units N", the database units a micrometre.

import sys
from collections import defaultdict

CLEARANCE_UM = 0.42
BUCKET_UM = 10.0


def main():
    fill_file, wire_file, output_file = sys.argv[1:4]
    buckets = defaultdict(list)
    with open(wire_file) as stream:
        header = stream.readline().split()
        if header[:1] != ["units"] or len(header) != 2:
            sys.exit(f"fill_clear: {wire_file} does not start with 'units N'")
        units = int(header[1])
        clearance = round(CLEARANCE_UM * units)
        bucket = round(BUCKET_UM * units)
        wires = 0
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"fill_clear: {wire_file}:{number}: cannot read '{line.strip()}'")
            layer = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            box = (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    buckets[layer, bx, by].append(box)
            wires += 1
    kept = dropped = 0
    with open(fill_file) as stream, open(output_file, "w") as output:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"fill_clear: {fill_file}:{number}: cannot read '{line.strip()}'")
            layer = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            near = False
            for bx in range(x0 // bucket, x1 // bucket + 1):
                for by in range(y0 // bucket, y1 // bucket + 1):
                    for wx0, wy0, wx1, wy1 in buckets.get((layer, bx, by), ()):
                        if x0 < wx1 and wx0 < x1 and y0 < wy1 and wy0 < y1:
                            near = True
                            break
                    if near:
                        break
                if near:
                    break
            if near:
                dropped += 1
            else:
                output.write(line)
                kept += 1
    if kept == 0:
        sys.exit(f"fill_clear: no fill box of {fill_file} is left")
    print(f"fill_clear: {wires} wire shapes, {kept} fill boxes kept, {dropped} dropped within {CLEARANCE_UM} um of a wire")


if __name__ == "__main__":
    main()
