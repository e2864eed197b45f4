# Routing congestion picture

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_map(path):
    """Read the heat map's routing cells as x0, y0, x1, y1 and usage in percent."""
    cells = []
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit(f"congestion_png: {path} has no heat map header")
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"congestion_png: cannot read '{line.strip()}'")
            cells.append([float(field) for field in fields])
    if not cells:
        sys.exit(f"congestion_png: {path} holds no routing cell")
    return numpy.array(cells)


def read_macros(path):
    """Read the placed macros' boxes from a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for x, y, orient in re.findall(r"- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|LOCKED) \( (\d+) (\d+) \) (\S+)", text):
        boxes.append((float(x) / units, float(y) / units))
    return boxes


def colour(value):
    """Map usage to a colour: blue below 50%, through green and yellow to red at 100% and over."""
    stops = [(0, (20, 20, 60)), (50, (30, 90, 200)), (70, (40, 180, 80)), (85, (230, 210, 40)), (100, (220, 40, 30))]
    if value >= 100:
        return stops[-1][1]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels):
    """Write an RGB array as a PNG file."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a routing congestion map.")
    parser.add_argument("heatmap", help="heat map of the routing cells (scripts/congestion_picture.tcl)")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", help="placed DEF whose macros are outlined")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(596.48, 118.78), metavar=("W", "H"))
    parser.add_argument("--scale", type=float, default=0.6, help="pixels per um")
    args = parser.parse_args()

    cells = read_map(args.heatmap)
    width = int(numpy.ceil(cells[:, 2].max() * args.scale))
    height = int(numpy.ceil(cells[:, 3].max() * args.scale))
    pixels = numpy.zeros((height, width, 3))
    for x0, y0, x1, y1, value in cells:
        pixels[int(y0 * args.scale):int(numpy.ceil(y1 * args.scale)),
               int(x0 * args.scale):int(numpy.ceil(x1 * args.scale))] = colour(value)

    # Outline the macros in white
    for x, y in read_macros(args.def_file) if args.def_file else []:
        left, bottom = int(x * args.scale), int(y * args.scale)
        right = min(int((x + args.macro_size[0]) * args.scale), width - 1)
        top = min(int((y + args.macro_size[1]) * args.scale), height - 1)
        pixels[bottom:top + 1, [left, right]] = 255
        pixels[[bottom, top], left:right + 1] = 255
    write_png(args.png, pixels)

    # Count the routing cells outside the macros, whose own obstructions fill them
    macros = read_macros(args.def_file) if args.def_file else []
    centre_x = (cells[:, 0] + cells[:, 2]) / 2
    centre_y = (cells[:, 1] + cells[:, 3]) / 2
    outside = numpy.ones(len(cells), dtype=bool)
    for x, y in macros:
        outside &= ~((centre_x > x) & (centre_x < x + args.macro_size[0]) &
                     (centre_y > y) & (centre_y < y + args.macro_size[1]))
    values = cells[outside, 4]
    print(f"congestion_png: {len(values)} routing cells outside the macros, worst {values.max():.0f}%, "
          f"{(values > 80).mean() * 100:.2f}% over 80%, {(values > 90).mean() * 100:.2f}% over 90%, "
          f"{(values > 100).mean() * 100:.2f}% over 100%")
    print(f"congestion_png: wrote {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
