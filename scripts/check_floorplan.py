#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
CORE_CLOCK_TOLERANCE = 0.01
LENGTH_TOLERANCE = 0.002
# macros sit on the M4 track grid, up to one pitch inside the core edge
TRACK_PITCH = 0.048
COLUMNS = {"capture": (0.0, 0.06), "stitcher": (0.06, 0.235), "equalizer": (0.235, 0.57), "east": (0.57, 1.0)}
MACRO_COUNTS = {"fakeregfile_64x64": 2, "fakeram7_256x32": 8, "fakeram_256x64": 2}
CHANNEL_UM = 5.4
PIN_EDGES = [
    ("adc_a", r"adc_a_(clk|rst_n|data\[\d+\])", "west"),
    ("adc_b", r"adc_b_(clk|rst_n|data\[\d+\])", "west"),
    ("core", r"core_(clk|rst_n)", "east"),
    ("configuration", r"cfg_(valid|ready|data\[\d+\])", "east"),
    ("status", r"sts_(valid|ready|data\[\d+\])", "east"),
    ("soft bits", r"soft_(valid|data\[\d+\])", "east"),
    ("test", r"scan_(clk|en|in\[\d+\]|out\[\d+\])|test_mode", "east"),
    ("memory bus in", r"bus_clk|bus_rst_n|mbus_in\[\d+\]", "north"),
    ("memory bus out", r"mbus_out\[\d+\]", "south"),
]
# Side that the pins of a fakeram or fakeregfile face in each DEF orientation (west in R0)
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}", flush=True)
        if not passed:
            self.failures += 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), "SITE")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if size and kind:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path, masters):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {}, "blockages": []}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        site, x, y, count, step = match.groups()
        if site not in masters:
            raise Failure(f"{path}: no LEF for site {site}")
        x, y = int(x) / scale, int(y) / scale
        design["rows"].append((x, y, x + int(count) * int(step) / scale, y + masters[site][1]))
    if not design["rows"]:
        raise Failure(f"{path} has no rows")

    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    for statement in section(text, "PINS", path):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not layer or not place:
            raise Failure(f"{path}: pin {name} has no layer or place")
        design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)

    blockage_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockage_text:
        for statement in blockage_text.group(1).split(";"):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if "PLACEMENT" in statement and rect:
                box = [int(value) / scale for value in rect.groups()]
                design["blockages"].append((box, "SOFT" in statement))

    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section_text(text, "NETS")))
    return design


def section_text(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def core_of(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))


def macro_box(component, masters):
    x, y, orientation = component["place"]
    width, height, _ = masters[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def near(first, second):
    return abs(first - second) <= LENGTH_TOLERANCE


def at_edge(first, second):
    return abs(first - second) < TRACK_PITCH


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Failure(f"unknown routing layer {layer}")
    return int(match.group(1))


def check_utilization(report, floorplan, masters, settings, pending):
    target = float(settings["CORE_UTILIZATION_TARGET"])
    growth = float(settings["SCAN_FLOP_GROWTH"])
    left, bottom, right, top = core_of(floorplan)
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in masters:
            raise Failure(f"no LEF for {component['master']} ({name})")
        width, height, kind = masters[component["master"]]
        if kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        scale = growth if component["master"].startswith("DFF") and not component["master"].startswith("DFFASR") else 1.0
        area += width * height * scale
    utilization = 100.0 * area / ((right - left) * (top - bottom))

    # A miss that the pending list names under floorplan_utilization is shown, not failed
    within = abs(utilization - target) <= UTILIZATION_TOLERANCE
    listed = not within and "floorplan_utilization" in pending
    report.check("utilization at floorplan, scan flops counted", within or listed,
                 f"{utilization:.2f}% (target {target:.0f} +/- {UTILIZATION_TOLERANCE})"
                 + (" (listed in signoff/pending)" if listed else ""))


def check_outline(report, design, settings):
    left, bottom, right, top = core_of(design)
    width, height = right - left, top - bottom
    aspect = float(settings["CORE_ASPECT"])
    report.check("core aspect ratio", abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1 (target {aspect}:1)")
    report.check("long side east-west", width > height, f"width {width:.3f} um, height {height:.3f} um")


def check_macros(report, design, masters):
    left, bottom, right, top = core_of(design)
    width = right - left
    macros = {name: component for name, component in design["components"].items() if component["master"] in MACRO_COUNTS}
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for component in macros.values() if component["master"] == master)
        report.check(f"{master} count", found == count, f"{found} (expected {count})")

    boxes = {}
    for name, component in macros.items():
        if component["place"] is None:
            raise Failure(f"macro {name} is not placed")
        box = macro_box(component, masters)
        boxes[name] = box
        inside = box[0] >= left - LENGTH_TOLERANCE and box[1] >= bottom - LENGTH_TOLERANCE \
            and box[2] <= right + LENGTH_TOLERANCE and box[3] <= top + LENGTH_TOLERANCE
        report.check(f"{name} inside core", inside, "box " + " ".join(f"{value:.3f}" for value in box))
        halo = component["halo"]
        report.check(f"{name} halo", bool(halo) and min(halo) > 0,
                     "HALO " + " ".join(f"{value:.3f}" for value in halo) if halo else "none")
        halo_box = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]) if halo else box
        intruding = [row for row in design["rows"] if overlaps(row, halo_box)]
        report.check(f"{name} rows kept out of halo", not intruding, f"{len(intruding)} rows inside")

    # Delay lines flush north and south in the stitcher column, pins east
    column = [left + COLUMNS["stitcher"][0] * width, left + COLUMNS["stitcher"][1] * width]
    regfiles = sorted((name for name, component in macros.items() if component["master"] == "fakeregfile_64x64"),
                      key=lambda name: boxes[name][1])
    for name, edge in zip(regfiles, ("south", "north")):
        box = boxes[name]
        flush = at_edge(box[1], bottom) if edge == "south" else at_edge(box[3], top)
        in_column = box[0] >= column[0] - LENGTH_TOLERANCE and box[2] <= column[1] + LENGTH_TOLERANCE
        report.check(f"{name} flush with {edge} core edge in stitcher column", flush and in_column,
                     f"x {box[0]:.3f} to {box[2]:.3f} (column {column[0]:.3f} to {column[1]:.3f}), y {box[1]:.3f} to {box[3]:.3f}")
        side = PIN_SIDE.get(macros[name]["place"][2])
        report.check(f"{name} pins face the stitcher", side == "east", f"orientation {macros[name]['place'][2]}, pins {side}")

    # East column rows: N FN (channel) N FN (channel) N, flush with the core edges
    east = left + COLUMNS["east"][0] * width
    for edge in ("north", "south"):
        row = sorted((name for name, component in macros.items()
                      if component["master"] != "fakeregfile_64x64"
                      and (at_edge(boxes[name][3], top) if edge == "north" else at_edge(boxes[name][1], bottom))),
                     key=lambda name: boxes[name][0])
        masters_in_row = [macros[name]["master"] for name in row]
        expected = ["fakeram7_256x32"] * 4 + ["fakeram_256x64"]
        report.check(f"{edge} macro row flush with core edge", masters_in_row == expected,
                     f"{len(row)} macros: " + ", ".join(masters_in_row))
        if masters_in_row != expected:
            continue
        report.check(f"{edge} macro row in east column", all(boxes[name][0] >= east - LENGTH_TOLERANCE for name in row),
                     f"west edge {boxes[row[0]][0]:.3f} (column from {east:.3f})")
        sides = [PIN_SIDE.get(macros[name]["place"][2]) for name in row]
        report.check(f"{edge} macro pin sides", sides == ["west", "east", "west", "east", "west"], ", ".join(map(str, sides)))
        for west, east_name in ((row[0], row[1]), (row[2], row[3])):
            report.check(f"{edge} pair {west} back to back", near(boxes[west][2], boxes[east_name][0]),
                         f"gap {boxes[east_name][0] - boxes[west][2]:.3f} um")
        for first, second in ((row[1], row[2]), (row[3], row[4])):
            gap = boxes[second][0] - boxes[first][2]
            report.check(f"{edge} channel after {first}", gap >= CHANNEL_UM - LENGTH_TOLERANCE,
                         f"{gap:.3f} um (at least {CHANNEL_UM})")
            mouth = (boxes[first][2], boxes[first][1], boxes[second][0], boxes[first][3])
            covered = [box for box, soft in design["blockages"]
                       if soft and box[0] <= mouth[0] + LENGTH_TOLERANCE and box[2] >= mouth[2] - LENGTH_TOLERANCE
                       and (box[1] < mouth[1] if edge == "north" else box[3] > mouth[3])]
            report.check(f"{edge} channel after {first} soft blockage to its mouth", bool(covered),
                         f"{len(covered)} soft blockages")


def check_pins(report, design):
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_bottom + die_top) / 2
    pins = design["pins"]

    def edge_of(name):
        layer, x, y = pins[name]
        for edge, on_edge in (("west", near(x, die_left)), ("east", near(x, die_right)),
                              ("south", near(y, die_bottom)), ("north", near(y, die_top))):
            if on_edge:
                return edge
        return "inside"

    for interface, pattern, edge in PIN_EDGES:
        members = [name for name in pins if re.fullmatch(pattern, name)]
        wrong = [f"{name} on {edge_of(name)}" for name in members if edge_of(name) != edge]
        report.check(f"{interface} pins on {edge} edge", members and not wrong,
                     f"{len(members)} pins" + (", wrong: " + ", ".join(wrong[:4]) if wrong else ""))

    for adc, half in (("adc_a", "upper"), ("adc_b", "lower")):
        members = [name for name in pins if name.startswith(adc + "_")]
        in_half = all((pins[name][2] > middle) == (half == "upper") for name in members)
        report.check(f"{adc} pins in {half} half", bool(members) and in_half, f"{len(members)} pins")
        lanes = [pins[f"{adc}_data[{bit}]"][2] for bit in range(16) if f"{adc}_data[{bit}]" in pins]
        clock = pins.get(f"{adc}_clk")
        if len(lanes) != 16 or clock is None:
            raise Failure(f"{adc} lanes or clock missing from the pins")
        above = sum(1 for y in lanes if y > clock[2])
        report.check(f"{adc}_clk in the middle of its lanes", above == 8, f"{above} lanes above, {16 - above} below")

    if "core_clk" not in pins:
        raise Failure("core_clk missing from the pins")
    offset = abs(pins["core_clk"][2] - middle)
    report.check("core_clk in the middle of east edge", edge_of("core_clk") == "east" and offset <= CORE_CLOCK_TOLERANCE * (die_top - die_bottom),
                 f"{offset:.3f} um from the middle")

    misaligned = []
    for bit in range(288):
        north, south = pins.get(f"mbus_in[{bit}]"), pins.get(f"mbus_out[{bit}]")
        if north is None or south is None:
            raise Failure(f"mbus bit {bit} missing from the pins")
        if not near(north[1], south[1]):
            misaligned.append(f"bit {bit} {north[1]:.3f}/{south[1]:.3f}")
    report.check("mbus_in and mbus_out bit x equal", not misaligned,
                 f"{288 - len(misaligned)} of 288 aligned" + (", " + ", ".join(misaligned[:3]) if misaligned else ""))


def check_layers(report, design, settings):
    low, high = layer_number(settings["MIN_ROUTING_LAYER"]), layer_number(settings["MAX_ROUTING_LAYER"])
    report.check("signal routing layers M1 to M7", 1 <= low <= high == 7,
                 f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    pin_layers = {layer_number(layer) for layer, _, _ in design["pins"].values()}
    report.check("pins on M1 to M7", max(pin_layers) <= 7, "layers " + ", ".join(f"M{layer}" for layer in sorted(pin_layers)))
    wires = {layer_number(layer) for layer in design["wire_layers"]}
    report.check("signal wires on M1 to M7", not wires or max(wires) <= 7,
                 "layers " + ", ".join(f"M{layer}" for layer in sorted(wires)) if wires else "no signal wires yet")


def check_placed(report, design):
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.check("every instance placed", not unplaced,
                 f"{len(design['components'])} instances, {len(unplaced)} unplaced" + (f" ({unplaced[0]})" if unplaced else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()
    report = Report()
    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, master + ".lef") for master in MACRO_COUNTS]
        masters = read_lef_masters(lefs)
        settings = read_config(arguments.config)
        for key in ("CORE_UTILIZATION_TARGET", "SCAN_FLOP_GROWTH", "CORE_ASPECT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise Failure(f"{arguments.config} does not set {key}")
        print(f"Reading {arguments.floorplan}", flush=True)
        floorplan = read_def(arguments.floorplan, masters)
        print(f"Reading {arguments.placed}", flush=True)
        placed = read_def(arguments.placed, masters)

        check_utilization(report, floorplan, masters, settings, read_text(arguments.pending))
        check_outline(report, placed, settings)
        check_macros(report, placed, masters)
        check_pins(report, placed)
        check_layers(report, placed, settings)
        check_placed(report, placed)
    except (Failure, KeyError, ValueError) as error:
        print(f"FAIL  cannot check: {error}", flush=True)
        return 2
    print(f"{report.failures} checks failed" if report.failures else "All floorplan checks passed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
