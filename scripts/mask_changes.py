#!/usr/bin/env python3
"""Mask changes between two GDS files"""

import argparse
import csv
import hashlib
import multiprocessing
import os
import re
import resource
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

SIDES = {}

FIELDS = ["layer", "name", "old_polygons", "new_polygons", "polygons_added", "polygons_removed",
          "area_added_um2", "area_removed_um2", "old_texts", "new_texts", "texts_added", "texts_removed", "changed"]


def fail(message, code=2):
    print(f"mask_changes: FAIL {message}", flush=True)
    sys.exit(code)


def say(message):
    print(f"mask_changes: {message}", flush=True)


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        return None
    return int(match[1]), int(match[2])


def read_layer_names(path, extra):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")

    # take entries whose source is one layer/datatype, in the file's order
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        fail(f"the layer map {path} names no layer/datatype")

    for item in extra:
        spec, _, name = item.partition("=")
        key = layer_key(spec)
        if key is None or not name.strip():
            fail(f"--name {item} is not LAYER/DATATYPE=NAME")
        if key in names:
            fail(f"--name {item}: the layer map already names {spec} {names[key]}")
        names[key] = name.strip()
    return names


def file_facts(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return os.path.getsize(path), digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"{path} holds no cell")
    return layout


def find_top(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no top cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), choose one with --top")
    return tops[0]


def present_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
    return layers


def flat_counts(layout, top):
    placed = {}
    for index in layout.each_cell_top_down():
        if index == top.cell_index():
            placed[index] = 1
            continue
        placed[index] = sum(placed.get(parent.parent_cell_index(), 0) * parent.inst().size()
                            for parent in layout.cell(index).each_parent_inst())
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * number
                                                  for index, number in placed.items() if number)
    return counts


def flat_polygons(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    # Drop the net names that the router writes as properties, because the merge
    # keeps shapes with different properties apart.
    shapes.remove_properties()
    return db.Region(shapes).merged()


def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return Counter()
    texts = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, str(text.trans))] += 1
    return texts


def compare_job(key):
    begun = time.time()
    row = compare_layer(SIDES["old"], SIDES["new"], key, SIDES["old"]["layout"].dbu)
    row["key"] = key
    row["seconds"] = time.time() - begun
    return row


def compare_layer(old, new, key, dbu):
    old_region = flat_polygons(old["layout"], old["top"], key)
    new_region = flat_polygons(new["layout"], new["top"], key)
    added = new_region.not_in(old_region)
    removed = old_region.not_in(new_region)

    # A polygon that both files hold lies apart from every other one of its merged
    # layer, so the added and removed polygons alone give the changed area.
    area_added = (added - removed).area() if not added.is_empty() else 0
    area_removed = (removed - added).area() if not removed.is_empty() else 0

    old_texts = flat_texts(old["layout"], old["top"], key)
    new_texts = flat_texts(new["layout"], new["top"], key)
    texts_added = sum((new_texts - old_texts).values())
    texts_removed = sum((old_texts - new_texts).values())

    row = {
        "layer": f"{key[0]}/{key[1]}",
        "old_polygons": old_region.count(),
        "new_polygons": new_region.count(),
        "polygons_added": added.count(),
        "polygons_removed": removed.count(),
        "area_added_um2": f"{area_added * dbu ** 2:.6f}",
        "area_removed_um2": f"{area_removed * dbu ** 2:.6f}",
        "old_texts": sum(old_texts.values()),
        "new_texts": sum(new_texts.values()),
        "texts_added": texts_added,
        "texts_removed": texts_removed,
    }
    row["changed"] = "yes" if added.count() or removed.count() or texts_added or texts_removed else "no"
    return row


def matches(token, row):
    token = token.lower()
    name = row["name"].lower()
    return token in (name, name.split()[0], row["layer"])


def rst_cell(value):
    return f"{value:,}" if isinstance(value, int) else str(value)


def write_table(path, args, files, top_name, names_given, rows, changed):
    lines = [
        f"Mask changes of {top_name}",
        "=" * len(f"Mask changes of {top_name}"),
        "",
        "Generated by scripts/mask_changes.py from these two files.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Path",
        "     - Bytes",
        "     - SHA-256",
    ]
    for role, source in (("old", args.old), ("new", args.new)):
        size, digest = files[role]
        lines += [f"   * - {role}", f"     - ``{source}``", f"     - {size:,}", f"     - ``{digest}``"]

    given = [f"{spec.strip()} ({name.strip()})" for spec, _, name in (item.partition("=") for item in names_given)]
    named = ""
    if given:
        listed = given[0] if len(given) == 1 else ", ".join(given[:-1]) + " and " + given[-1]
        named = f", and {listed} from the command line"
    method = (
        f"Every layer/datatype of either file is flattened from the top cell {top_name}, one layer at a time, "
        "and the shapes of each layer are merged. The merged polygons of the two files are then compared "
        "exactly, vertex for vertex. A polygon of the new file that the old file does not hold is counted as "
        "added, and a polygon of the old file that the new file lacks is counted as removed, so a wire that is "
        "only lengthened counts once in each column. The areas are those of the new layer outside the old "
        "one and of the old layer outside the new one. Texts (pin labels) are compared by string, position "
        f"and orientation. Layers are named from ``{args.layer_map}``{named}. The table lists every "
        "layer/datatype that either file holds."
    )
    lines += ["", textwrap.fill(method, width=100, break_long_words=False, break_on_hyphens=False), ""]
    if changed:
        lines.append(f"Layers changed: {', '.join(row['name'] for row in changed)}.")
    else:
        lines.append("No layer changed.")
    lines += [
        "",
        ".. list-table:: Merged polygons and texts of each layer, compared exactly",
        "   :header-rows: 1",
        "",
        "   * - Layer",
        "     - Name",
        "     - Old polygons",
        "     - Polygons added",
        "     - Polygons removed",
        "     - Area added (um2)",
        "     - Area removed (um2)",
        "     - Old texts",
        "     - Texts added",
        "     - Texts removed",
    ]
    for row in rows:
        values = [row[field] for field in ("layer", "name", "old_polygons", "polygons_added", "polygons_removed",
                                           "area_added_um2", "area_removed_um2", "old_texts", "texts_added",
                                           "texts_removed")]
        lines.append(f"   * - {rst_cell(values[0])}")
        lines += [f"     - {rst_cell(value)}" for value in values[1:]]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Table of the GDS layers that differ between two layouts")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--csv", help="the same rows as CSV")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--layer-map", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyp",
                        help="KLayout layer properties that name the layers")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name a layer/datatype that the layer map lacks")
    parser.add_argument("--require-unchanged", default="", metavar="LAYERNAMES",
                        help="comma-separated names (M5, or M5 drawing) or layer/datatypes; exit 1 if one changed")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), metavar="1-4",
                        help="layers compared at a time (default 4)")
    args = parser.parse_args()
    started = time.time()

    # refuse to write over an input
    inputs = {os.path.realpath(args.old), os.path.realpath(args.new)}
    for output in (args.out, args.csv):
        if output and os.path.realpath(output) in inputs:
            fail(f"the output {output} is one of the GDS files")

    # layer names and the layers that must stay
    names = read_layer_names(args.layer_map, args.name)
    frozen = [token.strip() for token in args.require_unchanged.split(",") if token.strip()]
    known = [{"layer": f"{key[0]}/{key[1]}", "name": name} for key, name in names.items()]
    unknown = [token for token in frozen if not any(matches(token, row) for row in known)]
    if unknown:
        fail(f"--require-unchanged names no layer of the layer map: {', '.join(unknown)}")

    # both layouts and their top cells
    files = {}
    sides = {}
    for role, path in (("old", args.old), ("new", args.new)):
        say(f"reading {role} {path}")
        layout = read_gds(path)
        top = find_top(layout, path, args.top)
        if top.bbox().empty():
            fail(f"{path} holds no shape under its top cell {top.name}")
        files[role] = file_facts(path)
        sides[role] = {"layout": layout, "top": top}
    old, new = sides["old"], sides["new"]
    if old["top"].name != new["top"].name:
        fail(f"the top cells differ: {old['top'].name} in {args.old} and {new['top'].name} in {args.new}")
    if abs(old["layout"].dbu - new["layout"].dbu) > 1e-12:
        fail(f"the database units differ: {old['layout'].dbu} um and {new['layout'].dbu} um")

    # every layer/datatype of either file must have a name
    present = {}
    for role in ("old", "new"):
        for key in present_layers(sides[role]["layout"]):
            present.setdefault(key, []).append(role)
    unnamed = [f"{key[0]}/{key[1]} ({' and '.join(roles)} GDS)" for key, roles in sorted(present.items())
               if key not in names]
    if unnamed:
        fail(f"{args.layer_map} and --name give no name to layer/datatype {', '.join(unnamed)}")

    # compare layer by layer, the largest first
    # The workers are forked after both files are read, so they share the two layouts
    # and each holds only the flat shapes of the layer that it compares.
    order = list(names)
    layers = sorted(present, key=order.index)
    sizes = flat_counts(old["layout"], old["top"]) + flat_counts(new["layout"], new["top"])
    say(f"comparing {len(layers)} layers of {old['top'].name} in {args.jobs} process{'es' if args.jobs > 1 else ''}")
    SIDES.update(sides)
    rows = []
    with ProcessPoolExecutor(max_workers=args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        jobs = [pool.submit(compare_job, key) for key in sorted(layers, key=lambda key: -sizes[key])]
        for job in as_completed(jobs):
            try:
                row = job.result()
            except BrokenProcessPool:
                fail("a worker died while comparing, perhaps short of memory (try fewer --jobs)")
            row["name"] = names[(row["key"][0], row["key"][1])]
            rows.append(row)
            say(f"{len(rows)}/{len(layers)} {row['layer']} {row['name']}: {row['old_polygons']} polygons, "
                f"{row['polygons_added']} added, {row['polygons_removed']} removed, {row['old_texts']} texts, "
                f"{row['texts_added']} added, {row['texts_removed']} removed ({row['seconds']:.1f} s)")
    rows.sort(key=lambda row: order.index(row["key"]))

    # table, CSV and summary
    changed = [row for row in rows if row["changed"] == "yes"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_table(args.out, args, files, old["top"].name, args.name, rows, changed)
    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=FIELDS, extrasaction="ignore", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    say(f"wrote {args.out}" + (f" and {args.csv}" if args.csv else ""))
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    worker = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    say(f"{len(layers)} layers in {time.time() - started:.0f} s, peak resident memory {memory:.0f} MB "
        f"in the main process and {worker:.0f} MB in the largest worker, which shares the layouts with it")

    for row in changed:
        print(f"changed {row['layer']} {row['name']}: {row['polygons_added']} polygons added "
              f"({row['area_added_um2']} um2), {row['polygons_removed']} removed ({row['area_removed_um2']} um2), "
              f"{row['texts_added']} texts added, {row['texts_removed']} removed")
    if changed:
        count = f"{len(changed)} layer{'s' if len(changed) > 1 else ''}"
        print(f"mask changes: {count} changed: {', '.join(row['name'] for row in changed)}")
    else:
        print("mask changes: no layer changed")

    broken = [row for row in changed if any(matches(token, row) for token in frozen)]
    if broken:
        fail("layers that must stay unchanged have changed: "
             + ", ".join(f"{row['name']} ({row['layer']})" for row in broken), code=1)


if __name__ == "__main__":
    main()
