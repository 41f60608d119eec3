#!/usr/bin/env python3
"""Routed layout picture"""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

# signal metals by GDS layer, with their colours
METALS = [
    ("M2", 20, (70, 110, 230)),
    ("M3", 30, (40, 190, 90)),
    ("M4", 40, (230, 170, 40)),
    ("M5", 50, (220, 70, 70)),
    ("M6", 60, (180, 80, 220)),
    ("M7", 70, (60, 200, 220)),
]
MACRO = (90, 90, 90)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()

    print(f"layout picture: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout picture: {args.gds} has no single top cell")
    die = top.dbbox()
    scale = args.width / die.width()
    height = int(round(die.height() * scale))
    pixels = np.zeros((height, args.width, 3))

    # Spread each layer's metal area over the pixels it covers
    for name, number, colour in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"layout picture: no {name} layer in {args.gds}")
        density = np.zeros((height, args.width))
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())

            # Leave out the supply straps, which would hide the signal wiring
            if min(box.width(), box.height()) > 0.1:
                iterator.next()
                continue
            x0 = (box.left - die.left) * scale
            x1 = (box.right - die.left) * scale
            y0 = (die.top - box.top) * scale
            y1 = (die.top - box.bottom) * scale
            column = min(int(x0), args.width - 1)
            row = min(int(y0), height - 1)
            last_column = min(int(x1), args.width - 1)
            last_row = min(int(y1), height - 1)
            if column == last_column and row == last_row:
                density[row, column] += (x1 - x0) * (y1 - y0)
            else:
                # Spread a long wire or strap over its pixels
                cover = min(x1 - x0, 1.0) * min(y1 - y0, 1.0)
                density[row:last_row + 1, column:last_column + 1] += cover
            shapes += 1
            iterator.next()
        print(f"layout picture: {name} {shapes} shapes")
        pixels += np.minimum(density, 1.0)[:, :, None] * np.array(colour) * 0.8

    # Mark the macros, whose outlines come from their LEF, since they have no drawn contents
    sizes = {}
    for path in args.macro_lef:
        text = open(path).read()
        for name, width, depth in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S | re.M):
            sizes[name] = (float(width), float(depth))
    macros = 0
    for instance in top.each_inst():
        if instance.cell.name in sizes:
            width, depth = sizes[instance.cell.name]
            box = db.DBox(0, 0, width, depth).transformed(instance.dcplx_trans)
            x0, x1 = [int((x - die.left) * scale) for x in (box.left, box.right)]
            y0, y1 = [int((die.top - y) * scale) for y in (box.top, box.bottom)]
            pixels[y0:y1, x0:x1] = pixels[y0:y1, x0:x1] * 0.3 + np.array(MACRO)
            macros += 1
    print(f"layout picture: {macros} macros")

    # Posterize, which keeps the file small
    pixels = np.clip(pixels, 0, 255).astype(np.uint8) // 32 * 32
    write_png(args.png, pixels)
    print(f"layout picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
