#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_liberty import Failure, corner_libraries, gated_libraries, macro_names
from speed_grade import PERIODS_PS, describe, grade_of

DESIGN = "demod"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES = ("func", "shift")
SLACK_TOLERANCE_PS = 1.0
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOOL_TIMEOUT_S = 1800
CLOCK_PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) ", re.MULTILINE)

# Edge of each port group, from the interface specification's port table
PORT_EDGES = [
    (r"adc_[ab]_(clk|data|rst_n)", "west"),
    (r"mbus_in|bus_clk|bus_rst_n", "north"),
    (r"mbus_out", "south"),
    (r".*", "east"),
]


def say(status, name, text):
    print(f"{status:5} {name}: {text}", flush=True)


def physical_lefs():
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / f"lef/{macro}.lef" for macro in macro_names()]
    for lef in lefs:
        if not lef.is_file():
            raise Failure(f"cannot read {lef}")
    return lefs


def run_tool(command, script, out, name):
    script_path = out / f"{name}.tcl"
    log_path = out / f"{name}.log"
    script_path.write_text(script + '\nputs "READBACK DONE"\n')
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command + [str(script_path)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TOOL_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name} timed out after {TOOL_TIMEOUT_S} s (log {log_path})")
        except OSError as error:
            raise Failure(f"cannot start {command[0]}: {error.strerror}")
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or "READBACK DONE" not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Failure(f"{name} ended with exit {result.returncode} before its end (log {log_path}): {tail}")
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error:", line)]
    if errors:
        raise Failure(f"{name} reported an error (log {log_path}): {errors[0]}")
    return text


# The layout's views, and the constraints and models of the grade in its own folder
def require_views(views, grade):
    names = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.def", f"{DESIGN}.lef"]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{grade}/{DESIGN}_{grade}_{corner}.lib" for corner in CORNERS]
    names += [f"{grade}/{DESIGN}_{grade}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        raise Failure(f"missing or empty in {views}: {', '.join(missing)}")
    say("PASS", "views present", f"{len(names)} files in {views}, grade {grade}'s in {views / str(grade)}")


def clock_periods(path, scale):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    periods = {}
    for clock, value in CLOCK_PERIOD.findall(text):
        try:
            periods[clock] = float(value) * scale
        except ValueError:
            raise Failure(f"{path}: cannot parse the period '{value}' of {clock}")
    if not periods:
        raise Failure(f"{path} creates no clock")
    return periods


# The views' functional constraints and the sign-off run's must both be those of the grade
def check_grade(views, grade, signoff):
    ours = clock_periods(views / str(grade) / f"{DESIGN}_{grade}_func_ss.sdc", 1.0)
    if grade_of(ours) != grade:
        raise Failure(f"the views of grade {grade} have core_clk at {ours.get('core_clk')} ps, "
                      f"not {PERIODS_PS[grade]['core_clk']:.0f}")

    # The sign-off command writes its constraints as read in ns
    effective = signoff.parent / "timing" / "func" / "SS" / "effective.sdc"
    theirs = clock_periods(effective, 1000.0)
    if grade_of(theirs) != grade:
        raise Failure(f"{effective} has core_clk at {theirs.get('core_clk', 0):.1f} ps, so the sign-off run "
                      f"timed another grade than {grade}")
    say("PASS", "grade", f"views and sign-off run both time {describe(grade)}")



def check_layout(views, width, height):
    # Read the GDS in KLayout and compare its outline with the abstract's
    try:
        import klayout.db
    except ImportError:
        raise Failure("KLayout's Python module is not installed")
    layout = klayout.db.Layout()
    try:
        layout.read(str(views / f"{DESIGN}.gds"))
    except RuntimeError as error:
        raise Failure(f"KLayout cannot read {DESIGN}.gds: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise Failure(f"{DESIGN}.gds has the top cells {', '.join(tops) or 'none'}, not {DESIGN}")
    box = layout.top_cell().dbbox()
    if abs(box.width() - width) > 0.1 or abs(box.height() - height) > 0.1:
        raise Failure(f"{DESIGN}.gds measures {box.width():.3f} x {box.height():.3f} um, "
                      f"the abstract {width:.3f} x {height:.3f} um")
    say("PASS", "layout", f"{DESIGN}.gds read by KLayout, top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um, "
        f"{layout.cells()} cells")


def port_edge(name):
    for pattern, edge in PORT_EDGES:
        if re.fullmatch(pattern, name.split("[")[0]):
            return edge
    raise Failure(f"no edge for port {name}")


def check_abstract(views, out):
    # Read the abstract and link the netlist against the physical library in OpenROAD
    lefs = "\n".join(f"read_lef {lef}" for lef in physical_lefs())
    script = f"""
{lefs}
read_lef {views / f'{DESIGN}.lef'}
set master [[ord::get_db] findMaster {DESIGN}]
if {{$master eq "NULL"}} {{ puts "ERROR: no master {DESIGN} in the abstract"; exit 1 }}
puts "SIZE [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\\
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\\
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    if {{[$box getTechLayer] eq "NULL"}} continue
    puts "OBS [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\\
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}}
read_verilog {views / f'{DESIGN}.v'}
link_design {DESIGN}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{ puts "PORT [$bterm getName] [$bterm getIoType]" }}
puts "INSTANCES [llength [$block getInsts]]"
"""
    text = run_tool(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit"], script, out, "abstract")
    size = re.search(r"^SIZE (\S+) (\S+)$", text, re.MULTILINE)
    if not size:
        raise Failure("the abstract gives no size")
    width, height = float(size.group(1)), float(size.group(2))
    pins, obstructions, ports = {}, {}, {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PIN" and len(fields) == 9:
            name, sigtype, iotype, layer = fields[1:5]
            box = tuple(float(value) for value in fields[5:9])
            pin = pins.setdefault(name, {"sigtype": sigtype, "iotype": iotype, "shapes": []})
            pin["shapes"].append((layer, box))
        elif fields[0] == "OBS" and len(fields) == 6:
            obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
        elif fields[0] == "PORT" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] in ("PIN", "OBS", "PORT"):
            raise Failure(f"cannot parse '{line}' in the abstract read-back")
    instances = re.search(r"^INSTANCES (\d+)$", text, re.MULTILINE)
    if not ports or not instances or int(instances.group(1)) == 0:
        raise Failure("the netlist linked with no ports or no instances")
    say("PASS", "netlist", f"{len(ports)} ports and {instances.group(1)} instances linked against the LEFs")

    # Signal pins against the netlist's ports
    signals = {name: pin for name, pin in pins.items() if pin["sigtype"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        raise Failure(f"abstract and netlist differ: {len(missing)} ports without a pin ({' '.join(missing[:4])}), "
                      f"{len(extra)} pins without a port ({' '.join(extra[:4])})")
    wrong = [name for name in ports if ports[name] != signals[name]["iotype"]]
    if wrong:
        raise Failure(f"{len(wrong)} pins differ in direction from the netlist, first {wrong[0]}")

    # Each signal pin on its edge, on a signal layer
    edge_counts = {}
    for name, pin in sorted(signals.items()):
        edge = port_edge(name)
        for layer, (xlo, ylo, xhi, yhi) in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                raise Failure(f"pin {name} lies on {layer}, not on M1 to M7")
            touches = {"west": xlo <= 0.001, "east": xhi >= width - 0.001,
                       "south": ylo <= 0.001, "north": yhi >= height - 0.001}[edge]
            if not touches:
                raise Failure(f"pin {name} at ({xlo:.3f}, {ylo:.3f}) does not reach the {edge} edge")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        edge_counts.setdefault((edge, " ".join(layers)), []).append(name)
    for (edge, layers), names in sorted(edge_counts.items()):
        say("PASS", f"pins {edge}", f"{len(names)} on {layers}")

    # Supply pins on the top layer
    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        if not pin or pin["sigtype"] != use:
            raise Failure(f"the abstract has no {use} pin {supply}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            raise Failure(f"{supply} has shapes on {', '.join(sorted(layers))}, not only on {SUPPLY_LAYER}")
        say("PASS", f"supply {supply}", f"{len(pin['shapes'])} shapes on {SUPPLY_LAYER}")

    # Obstructions over the whole core on every signal layer
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            raise Failure(f"no obstruction on {layer}")
        xlo = min(box[0] for box in boxes)
        ylo = min(box[1] for box in boxes)
        xhi = max(box[2] for box in boxes)
        yhi = max(box[3] for box in boxes)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if xlo > 1.08 + 0.001 or ylo > 1.08 + 0.001 or xhi < width - 1.08 - 0.001 or yhi < height - 1.08 - 0.001:
            raise Failure(f"the {layer} obstruction ({xlo:.2f}, {ylo:.2f}) to ({xhi:.2f}, {yhi:.2f}) "
                          f"does not cover the core of {width:.3f} x {height:.3f} um")
        say("PASS", f"obstruction {layer}", f"{len(boxes)} boxes, {area:.0f} um2 of {width * height:.0f}")
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS))
    say("INFO", "obstructions on other layers", ", ".join(others) if others else "none")
    return ports, width, height


def check_liberty(views, grade, out, ports):
    for corner in CORNERS:
        library = views / str(grade) / f"{DESIGN}_{grade}_{corner}.lib"
        script = f"""
read_liberty {library}
set cell [get_lib_cells */{DESIGN}]
if {{[llength $cell] != 1}} {{ puts "ERROR: no cell {DESIGN}"; exit 1 }}
foreach pin [get_lib_pins */{DESIGN}/*] {{ puts "LIBPIN [get_full_name $pin] [get_property $pin direction]" }}
"""
        text = run_tool(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit"], script, out, f"liberty_{corner}")
        found = {}
        for line in text.splitlines():
            if line.startswith("LIBPIN "):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"cannot parse '{line}' in the {corner} Liberty read-back")
                found[fields[1].split("/")[-1]] = fields[2]
        missing = sorted(set(ports) - set(found))
        if missing:
            raise Failure(f"{library.name} lacks {len(missing)} ports, first {missing[0]}")
        library_text = library.read_text()
        arcs = library_text.count("timing()") + library_text.count("timing ()")
        if arcs == 0:
            raise Failure(f"{library.name} has no timing arcs")
        say("PASS", f"liberty {corner}", f"{len(found)} pins, {arcs} timing groups, read by OpenSTA")


def slack_script(views, grade, mode, corner, out):
    libraries = "\n".join(f"read_liberty {library}" for library in gated_libraries(CORNERS[corner], out / "liberty"))
    return f"""
{libraries}
read_verilog {views / f'{DESIGN}.v'}
link_design {DESIGN}
read_spef {views / f'{DESIGN}_{corner}.spef'}
read_sdc {views / str(grade) / f'{DESIGN}_{grade}_{mode}_{corner}.sdc'}
puts "SLACK setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "SLACK hold [sta::format_time [sta::worst_slack_cmd min] 4]"
"""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_slack(views, grade, out, signoff, threads, layout):
    try:
        report = json.loads(signoff.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the sign-off figures from {signoff}: {error}")

    # Compare only with a sign-off run of the same layout and constraints
    # An ECO's run also names the layout that it started from
    if layout not in inputs:
        raise Failure(f"{signoff} did not time {layout}")
    if inputs[layout] != digest(views / f"{DESIGN}.def"):
        raise Failure(f"{signoff} was run on another layout than {DESIGN}.def")
    for mode in MODES:
        name = f"constraints/{mode}.sdc"
        if inputs.get(name) != digest(Path(name)):
            raise Failure(f"{signoff} was run with another {name}")
    say("PASS", "sign-off run", f"{signoff} timed this layout and these constraints")

    def measure(job):
        mode, corner = job
        print(f"Timing {mode} at {corner.upper()}", flush=True)
        text = run_tool(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit"],
                        slack_script(views, grade, mode, corner, out), out, f"slack_{mode}_{corner}")
        found = dict(re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.MULTILINE))
        if set(found) != {"setup", "hold"}:
            raise Failure(f"slack_{mode}_{corner}.log gives no worst slack")
        return job, found

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(measure, jobs))

    misses = 0
    rows = []
    for (mode, corner), found in results:
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                raise Failure(f"{signoff} has no figure {key}")
            try:
                ours = float(found[side])
            except ValueError:
                raise Failure(f"cannot parse the {side} slack '{found[side]}' of {mode} at {corner}")
            theirs = figures[key] * 1000.0
            difference = ours - theirs
            passed = abs(difference) <= SLACK_TOLERANCE_PS
            misses += not passed
            rows.append((mode, corner, side, ours, theirs, difference))
            say("PASS" if passed else "FAIL", f"{side} {mode} {corner.upper()}",
                f"views {ours:+.2f} ps, sign-off {theirs:+.2f} ps, difference {difference:+.2f} ps "
                f"(within {SLACK_TOLERANCE_PS:.0f} ps)")
    with open(out / "slack.csv", "w") as handle:
        handle.write("mode,corner,side,views_ps,signoff_ps,difference_ps\n")
        for mode, corner, side, ours, theirs, difference in rows:
            handle.write(f"{mode},{corner},{side},{ours:.2f},{theirs:.2f},{difference:.2f}\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--grade", type=int, required=True, choices=sorted(PERIODS_PS),
                        help="the speed grade, whose constraints and models lie in the folder of that name")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of a sign-off slack run")
    parser.add_argument("--out", type=Path, default=Path("build/views_check"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--layout", default="build/flow/results/asap7/demod/final/6_final.def",
                        help="the DEF that the sign-off run timed, as its report names it")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    views = arguments.views.resolve()
    try:
        require_views(views, arguments.grade)
        check_grade(views, arguments.grade, arguments.signoff)
        ports, width, height = check_abstract(views, arguments.out)
        check_layout(views, width, height)
        check_liberty(views, arguments.grade, arguments.out, ports)
        misses = check_slack(views, arguments.grade, arguments.out, arguments.signoff, arguments.threads,
                             arguments.layout)
    except Failure as error:
        say("FAIL", "views", str(error))
        return 1
    print(f"views: {misses} slack figures differ by more than {SLACK_TOLERANCE_PS:.0f} ps", flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
