#!/usr/bin/env python3
"""Static IR drop map of one rail, from the sign-off command's voltage table."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, rail, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path} has no column {field}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: cannot read {row}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        raise ValueError(f"{path} holds no voltages")
    return numpy.array(points)


def colour(fraction):
    # Blue through green and yellow to red
    stops = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="the rail's voltage table (CSV)")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="the colour scale ends at this drop")
    parser.add_argument("--bin-um", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        drops = read_drops(arguments.voltages, arguments.rail, arguments.supply)
    except (OSError, ValueError) as error:
        print(f"FAIL  IR map: {error}", flush=True)
        return 2

    # Take the worst drop in each bin
    print(f"IR map: {len(drops)} {arguments.rail} terminals from {arguments.voltages}", flush=True)
    columns = int(numpy.ceil(drops[:, 0].max() / arguments.bin_um)) + 1
    rows = int(numpy.ceil(drops[:, 1].max() / arguments.bin_um)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    xs = (drops[:, 0] / arguments.bin_um).astype(int)
    ys = (drops[:, 1] / arguments.bin_um).astype(int)
    order = numpy.argsort(drops[:, 2])
    grid[ys[order], xs[order]] = drops[order, 2]

    # Colour against the limit, north up, empty bins grey
    limit_mv = arguments.supply * arguments.limit_pct * 10.0
    pixels = colour(numpy.nan_to_num(grid, nan=0.0) / limit_mv)
    pixels[numpy.isnan(grid)] = (200, 200, 200)
    pixels = numpy.ascontiguousarray(pixels[::-1])
    write_png(arguments.picture, pixels)

    worst = drops[numpy.argmax(drops[:, 2])]
    print(f"IR map: worst {worst[2]:.1f} mV ({100.0 * worst[2] / (arguments.supply * 1000.0):.2f}%) "
          f"at ({worst[0]:.1f}, {worst[1]:.1f}) um, mean {drops[:, 2].mean():.1f} mV; "
          f"scale ends at {limit_mv:.1f} mV; wrote {arguments.picture}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
