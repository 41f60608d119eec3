#!/usr/bin/env python3
"""Small GDS samples for the mask change test"""

import argparse
import os
import sys

import klayout.db as db

M2 = (20, 0)
M5 = (50, 0)
UNNAMED = (999, 0)


def fail(message):
    print(f"mask_samples: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"mask_samples: {message}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def top_region(top, layer, max_depth=None, min_depth=None):
    shapes = top.begin_shapes_rec(layer)
    if max_depth is not None:
        shapes.max_depth = max_depth
    if min_depth is not None:
        shapes.min_depth = min_depth
    shapes.remove_properties()
    return db.Region(shapes)


def free_spot(layout, top, key, window, side, gap):
    taken = top_region(top, layout.layer(*key))
    for y in range(window.bottom + side, window.top - 2 * side, gap):
        for x in range(window.left + side, window.right - 2 * side, gap):
            spot = db.Box(x, y, x + side, y + side)
            if taken.interacting(db.Region(spot.enlarged(gap, gap))).is_empty():
                return spot
    return None


def main():
    parser = argparse.ArgumentParser(description="Cut a window out of a GDS and write the broken and changed copies")
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("--window", type=float, default=10.0, help="side of the square window in um (default 10)")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    sample = os.path.join(args.folder, "sample.gds")

    # cut the window at the die's centre, keeping the cell references
    layout, top = read(args.source)
    name = top.name
    centre = top.bbox().center()
    half = int(round(args.window / layout.dbu / 2))
    window = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    top.prune_cell()
    top = clipped
    top.name = name

    # Flatten the via cells into the top cell and merge its M2 there. Every M2 wire of the
    # router meets the M2 of a via cell, so without this no M2 shape could be taken away
    # without leaving a changed via pad behind.
    vias = [instance for instance in top.each_inst() if instance.cell.name.startswith("VIA_")]
    for instance in vias:
        instance.flatten()
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    m2 = layout.find_layer(*M2)
    if m2 is None:
        fail(f"the window {window.to_dtype(layout.dbu)} holds no M2 ({M2[0]}/{M2[1]})")
    wires = top_region(top, m2, max_depth=0).merged()
    top.shapes(m2).clear()
    top.shapes(m2).insert(wires)
    layout.write(sample)
    say(f"cut the window {window.to_dtype(layout.dbu)} out of {args.source}, flattened {len(vias)} via instances "
        f"and merged M2 into {wires.count()} polygons: {layout.cells()} cells, {os.path.getsize(sample)} bytes "
        f"in {sample}")

    # truncate a copy
    with open(sample, "rb") as stream:
        data = stream.read()
    with open(os.path.join(args.folder, "truncated.gds"), "wb") as stream:
        stream.write(data[:len(data) // 2])
    say(f"wrote truncated.gds, the first {len(data) // 2} of {len(data)} bytes")

    # add a shape on a layer/datatype that no layer map names
    layout, top = read(sample)
    top.shapes(layout.layer(*UNNAMED)).insert(window)
    layout.write(os.path.join(args.folder, "unnamed.gds"))
    say(f"wrote unnamed.gds with one box on {UNNAMED[0]}/{UNNAMED[1]}")

    # remove the largest M2 polygon away from the window's edges that no cell's M2 touches
    layout, top = read(sample)
    m2 = layout.find_layer(*M2)
    in_cells = top_region(top, m2, min_depth=1)
    inside = window.enlarged(-int(round(1.0 / layout.dbu)), -int(round(1.0 / layout.dbu)))
    candidates = [shape for shape in top.shapes(m2).each(db.Shapes.SRegions)
                  if shape.bbox().inside(inside) and in_cells.interacting(db.Region(shape.polygon)).is_empty()]
    if not candidates:
        fail("every M2 polygon inside the window touches the M2 of a cell")
    removed = max(candidates, key=lambda shape: (shape.polygon.area(), -shape.bbox().bottom, -shape.bbox().left))
    removed_area = removed.polygon.area()
    removed_box = removed.dbbox()
    top.shapes(m2).erase(removed)

    # add an M5 box where no M5 lies near
    spot = free_spot(layout, top, M5, window, int(round(0.1 / layout.dbu)), int(round(0.05 / layout.dbu)))
    if spot is None:
        fail("no free place for an M5 box in the window")
    top.shapes(layout.layer(*M5)).insert(spot)
    layout.write(os.path.join(args.folder, "changed.gds"))
    say(f"wrote changed.gds without the M2 polygon at {removed_box} and with an M5 box at {spot.to_dtype(layout.dbu)}")

    # expected rows: layer, polygons added and removed, areas added and removed, texts added and removed
    dbu = layout.dbu
    rows = [
        f"{M2[0]}/{M2[1]},0,1,{0:.6f},{removed_area * dbu ** 2:.6f},0,0",
        f"{M5[0]}/{M5[1]},1,0,{spot.area() * dbu ** 2:.6f},{0:.6f},0,0",
    ]
    with open(os.path.join(args.folder, "expected.csv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    say("wrote expected.csv: " + "; ".join(rows))


if __name__ == "__main__":
    main()
