#!/usr/bin/env python3
"""Placement map"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# unit colours, by instance prefix
UNITS = [
    ("u_capture_a", (230, 120, 40)),
    ("u_capture_b", (200, 90, 30)),
    ("u_stitcher", (60, 160, 70)),
    ("u_symbol_path", (60, 100, 200)),
    ("u_calibrator", (180, 60, 160)),
    ("u_cfg_status", (200, 190, 40)),
    ("u_mbus_pipe", (40, 180, 190)),
]
OTHER = (140, 140, 140)
MACRO = (30, 30, 30)
EMPTY = (250, 250, 250)
MARKED = (220, 0, 0)
FADED = (205, 205, 205)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        cells.append((match[1], match[2], int(match[3]), int(match[4])))
    return units, die, cells


def macro_sizes(lef_folder, masters):
    sizes = {}
    for master in masters:
        text = (lef_folder / f"{master}.lef").read_text()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        sizes[master] = (float(width), float(height))
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main(argv):
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a map of units and macros.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-folder", type=Path, required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--mark", metavar="PREFIX",
                        help="draw the cells whose names begin with PREFIX as red squares over the others in grey")
    args = parser.parse_args(argv)

    print(f"placement_map: reading {args.def_file}")
    units, die, cells = read_def(args.def_file)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale)
    pixels = [EMPTY] * (width * height)

    # paint macros first, then the cells on top of their bins
    macros = sorted({master for _, master, _, _ in cells if master.startswith("fake")})
    sizes = macro_sizes(args.lef_folder, macros)
    for name, master, x, y in cells:
        if master in sizes:
            w, h = sizes[master]
            for row in range(int((y - y0) * scale), min(height, int((y - y0 + h * units) * scale))):
                for column in range(int((x - x0) * scale), min(width, int((x - x0 + w * units) * scale))):
                    pixels[(height - 1 - row) * width + column] = MACRO
    counted = 0
    for name, master, x, y in cells:
        if master in sizes or "TAPCELL" in master or "FILLER" in master:
            continue
        if args.mark and name.startswith(args.mark):
            continue
        colour = FADED if args.mark else next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        column = min(width - 1, int((x - x0) * scale))
        row = min(height - 1, int((y - y0) * scale))
        pixels[(height - 1 - row) * width + column] = colour
        counted += 1

    # mark the chosen cells last, three pixels square, so that they stand out
    marked = 0
    for name, master, x, y in cells:
        if not args.mark or not name.startswith(args.mark):
            continue
        column = min(width - 1, int((x - x0) * scale))
        row = min(height - 1, int((y - y0) * scale))
        for r in range(max(0, row - 1), min(height, row + 2)):
            for c in range(max(0, column - 1), min(width, column + 2)):
                pixels[(height - 1 - r) * width + c] = MARKED
        marked += 1
    if args.mark and not marked:
        print(f"placement_map: no cell name begins with {args.mark}")
        return 1
    write_png(args.png_file, pixels, width, height)
    marks = f", {marked} of them marked," if args.mark else ""
    print(f"placement_map: {counted + marked} cells{marks} and {len(macros)} macro masters drawn into {args.png_file}")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
