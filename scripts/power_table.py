#!/usr/bin/env python3
# Power record tables

import argparse
import json
import re
import statistics
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Sums of instances.tsv must meet the sign-off figures within this many mW
TOLERANCE_MW = 0.01

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "cell_area_um2")
INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_PREFIXES = ("hold", "lane_delay_", "lane_trim_", "reset_delay_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE")
TOP_LEVEL_RTL = re.compile(r"^_\d+_$|\$")
MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
BANK_ROWS = 40
RARE_ROWS = 15
LOAD_SLACK = 3
RARE_LOAD = 0.10

CLASSES = [
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("mux", "clock muxes"),
    ("register_clock", "registers, clock pins (estimate)"),
    ("register_data", "registers, data and state"),
    ("logic", "combinational logic and repair buffers"),
    ("hold", "hold cells"),
    ("macro", "SRAM macros, Liberty power"),
    ("macro_charge", "SRAM macros, sign-off charge (macro_mw)"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
]
AREA_CLASSES = [
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("mux", "clock muxes"),
    ("register", "registers"),
    ("logic", "combinational logic and repair buffers"),
    ("hold", "hold cells"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("fill", "fill, decap and tap cells"),
]


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def count(value):
    return f"{value:,}"


def mw(watts):
    return f"{watts * 1e3:.2f}"


def uw(watts):
    return f"{watts * 1e6:,.1f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def paragraph(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def replace_block(text, name, lines, record):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        raise Failure(f"{record} lacks the lines '{begin}' and '{end}'")
    return text[:start] + "\n".join([begin, "", *lines, "", end]) + text[stop + len(end):]


# Sign-off record

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path} has no power check")
    return report, figures, power


def read_power_script(folder):
    power = folder / "power"
    command = read_text(power / "power.log.cmd").strip()
    script = read_text(power / "power.tcl")
    log = read_text(power / "power.log")
    if "SCRIPT FINISHED" not in log:
        raise Failure(f"{power / 'power.log'} does not end its script")
    pins = re.search(r"^PINS (\d+)$", log, re.M)
    groups = read_text(power / "clocks.log")
    clock_group = {name.replace("\\", "") for name in re.findall(r"^GROUP clock (\S+)$", groups, re.M)}
    if not clock_group:
        raise Failure(f"{power / 'clocks.log'} names no instance of the clock group")
    settings = dict(re.findall(r'^set ::so::(\w+) "([^"]*)"$', script, re.M))
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    for name in ("odb", "spef", "annotate"):
        if name not in settings:
            raise Failure(f"{power / 'power.tcl'} does not set ::so::{name}")
    if not libraries or not pins:
        raise Failure(f"{power} lacks the library list or the pin count")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    corners = sorted({match.group(1) for library in libraries
                      if (match := re.search(r"_(TT|SS|FF)_", Path(library).name))})
    macro_libraries = [library for library in libraries if Path(library).parent == power]
    return {"command": command, "settings": settings, "libraries": libraries, "corners": corners,
            "macro_libraries": macro_libraries, "pins": int(pins.group(1)), "clock_group": clock_group}


def read_workload_run(annotate):
    folder = Path(annotate).parent
    command = read_text(folder / "run.log.cmd")
    log = read_text(folder / "run.log")
    plusargs = [word for word in command.split() if word.startswith("+") and not word.startswith(("+so_", "+verilator"))]
    clocks = {name: (float(period), int(edges))
              for name, period, edges in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", log, re.M)}
    if "BENCH PASS" not in log or not clocks:
        raise Failure(f"{folder / 'run.log'} lacks BENCH PASS or its SIGNOFF clock lines")
    window = re.search(r"^SIGNOFF reset (\S+) (\S+)$", log, re.M)
    return {"folder": folder, "plusargs": plusargs, "clocks": clocks, "log": log, "window": window}


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCES_HEADER:
            raise Failure(f"{path} line 1 is not the header {' '.join(INSTANCES_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCES_HEADER):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not 6: {line.strip()[:100]!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} has a value that is not a number: {line.strip()[:100]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path} line {number} is not an activity line: {line.strip()[:100]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def clock_pin_energy(libraries):
    # Energy of each macro clock pin per transition, the mean of its rise and fall tables
    energy = {}
    for library in libraries:
        text = read_text(library)
        name = re.search(r"^library\((\w+)\)", text, re.M)
        if not name:
            raise Failure(f"{library} names no library")
        for pin in MACRO_ENABLES:
            block = re.search(rf"pin\({pin}\)\s*\{{(.*?)\n    \}}", text, re.S)
            if not block:
                continue
            values = [float(value) for table in re.findall(r"(?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values \(\"([^\"]+)\"\)",
                                                            block.group(1))
                      for value in table.split(",")]
            if not values:
                raise Failure(f"{library} gives pin {pin} no internal power table")
            energy[(name.group(1), pin)] = statistics.mean(values) * 1e-12
    return energy


# Layout

def read_lef(folder):
    sizes, directions = {}, defaultdict(dict)
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise Failure(f"no LEF files in {folder}")
    for path in files:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    components, nets = {}, {}
    declared = {}
    section = None
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[words[1].replace("\\", "")] = words[2]
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement is not None:
                statement.append(stripped)
            else:
                continue
            if "+" in stripped or stripped.endswith(";"):
                text = re.split(r" \+ |;", " ".join(statement) + " ", maxsplit=1)[0]
                name = text.split()[1].replace("\\", "")
                nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                              for inst, pin in connection.findall(text[text.find("("):] if "(" in text else "")]
                statement = None
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared.get(section) != found:
            raise Failure(f"{path} declares {declared.get(section)} {section.lower()} and holds {found}")
    return components, nets


class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.driver = {}
        self.readers = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.port_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                master = components.get(inst)
                if master is None:
                    raise Failure(f"net {net} connects {inst}, which is not a component")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise Failure(f"LEF gives {master} no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = inst
                    self.outputs[inst].append(net)
                else:
                    self.readers[net].append((inst, pin))
                    self.inputs[inst][pin] = net
        self.output_ports = {port for port, net in self.port_net.items() if net in self.driver}


def trace_clocks(netlist, clocks, macros):
    # Walk each clock forward from its port, the functional clocks first so that a clock
    # mux keeps its functional root.
    kind, root, sinks = {}, {}, {}
    for clock in clocks:
        net = netlist.port_net.get(clock)
        if net is None:
            raise Failure(f"the layout has no port {clock}")
        stack = [(net, "")]
        while stack:
            net, gate = stack.pop()
            if net in root:
                continue
            root[net] = clock
            for inst, pin in netlist.readers[net]:
                master = netlist.components[inst]
                if SEQUENTIAL.match(master) or master in macros:
                    sinks[(inst, pin)] = (clock, gate)
                    continue
                if CLOCK_GATE.match(master):
                    if pin != "CLK":
                        continue
                    kind[inst] = "gate"
                    stack += [(out, inst) for out in netlist.outputs[inst]]
                else:
                    kind.setdefault(inst, "tree" if BUFFER.match(master) else "mux")
                    stack += [(out, gate) for out in netlist.outputs[inst]]

    # keep the cells that reach a clock pin
    reaching = {}

    def reaches(inst):
        if inst not in reaching:
            reaching[inst] = False
            reaching[inst] = any(
                (reader, pin) in sinks or (reader in kind and reaches(reader))
                for net in netlist.outputs[inst] for reader, pin in netlist.readers[net])
        return reaching[inst]

    kind = {inst: role for inst, role in kind.items() if reaches(inst)}
    return kind, sinks


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else None


def unit_table(netlist, instances, clock_kind):
    # A flow cell counts for the unit that it feeds through other flow cells, a cell
    # that only reaches ports for the unit that drives it.
    fed = {}
    port_nets = {netlist.port_net[port] for port in netlist.output_ports}

    def feeds(inst):
        if inst in fed:
            return fed[inst]
        fed[inst] = set()
        units = set()
        for net in netlist.outputs[inst]:
            if net in port_nets:
                units.add("ports")
            for reader, _ in netlist.readers[net]:
                unit = unit_of(reader)
                if unit:
                    units.add(unit)
                elif TOP_LEVEL_RTL.search(reader):
                    units.add("top level")
                else:
                    units |= feeds(reader)
        fed[inst] = units
        return units

    def driven_by(inst, seen):
        for net in netlist.inputs[inst].values():
            source = netlist.driver.get(net)
            if source is None or source in seen:
                continue
            unit = unit_of(source)
            if unit:
                return unit
            if TOP_LEVEL_RTL.search(source):
                return "top level"
            seen.add(source)
            found = driven_by(source, seen)
            if found:
                return found
        return None

    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit is None and TOP_LEVEL_RTL.search(name):
            unit = "top level"
        if unit is None:
            reached = feeds(name) - {"ports"} or feeds(name)
            if len(reached) == 1:
                unit = next(iter(reached))
                if unit == "ports":
                    unit = driven_by(name, {name}) or "ports"
            elif name in clock_kind:
                unit = "clock tree feeding several units"
            elif not reached:
                unit = "driving nothing"
            else:
                unit = "buffers feeding several units"
        units[name] = unit
    return units


# Workload values

def read_vcd(path, wanted, clocks, window_ps):
    # wanted maps a path under the design to its watchers: ("bank", name, clock) or
    # ("enable", name, clock). Changes count by the rising edges of their clock up to
    # the end of the window.
    ids = defaultdict(list)
    clock_ids = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = set()
    tick_ps = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if "dut" not in stack:
                    continue
                place = ".".join(stack[stack.index("dut") + 1:] + [words[4]])
                if place in clocks and len(stack) == stack.index("dut") + 1:
                    clock_ids[words[3]] = place
                if place in wanted:
                    ids[words[3]].append(place)
                    found.add(place)
            elif words[0] == "$timescale":
                scale = words[1:]
                while "$end" not in scale:
                    scale += next(handle).split()
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(scale[:scale.index("$end")]))
                if not match:
                    raise Failure(f"{path} has a time scale that is not read here: {' '.join(scale)}")
                tick_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
            elif words[0] == "$enddefinitions":
                break
        if tick_ps is None:
            raise Failure(f"{path} states no time scale")
        missing_clocks = set(clocks) - set(clock_ids.values())
        if missing_clocks:
            raise Failure(f"{path} has no signal for the clocks {', '.join(sorted(missing_clocks))}")
        edges = Counter()
        value = {}
        last_cycle = {}
        loads = Counter()
        selected = Counter()
        time = 0
        block = {}

        def settle():
            for id_, clock in clock_ids.items():
                if time > 0 and value.get(id_) == "0" and block.get(id_) == "1":
                    edges[clock] += 1
                    for place in wanted_enables[clock]:
                        for enable_id in enable_ids[place]:
                            selected[place] += value.get(enable_id) == "1"
            for id_, new in block.items():
                if time > 0 and id_ in ids and new != value.get(id_):
                    for place in ids[id_]:
                        for role, name, clock in wanted[place]:
                            if role == "bank" and last_cycle.get(name) != edges[clock]:
                                last_cycle[name] = edges[clock]
                                loads[name] += 1
                value[id_] = new
            block.clear()

        wanted_enables = defaultdict(list)
        enable_ids = defaultdict(list)
        for id_, places in ids.items():
            for place in places:
                for role, name, clock in wanted[place]:
                    if role == "enable":
                        wanted_enables[clock].append(place)
                        enable_ids[place].append(id_)
        for line in handle:
            first = line[:1]
            if first == "#":
                settle()
                time = int(line[1:])
                if time * tick_ps > window_ps:
                    break
            elif first in "01xzXZ":
                id_ = line[1:].strip()
                if id_ in ids or id_ in clock_ids:
                    block[id_] = first.lower()
            elif first in "bB":
                bits, id_ = line[1:].split()
                if id_ in ids:
                    block[id_] = bits.lower()
        else:
            settle()
    return edges, loads, selected, found


# Record

def build(args):
    signoff = Path(args.signoff)
    _, figures, power_check = read_report(signoff)
    script = read_power_script(signoff)
    workload = read_workload_run(script["settings"]["annotate"])
    instances = read_instances(signoff / "power" / "instances.tsv")
    print(f"power table: {len(instances):,} instances in instances.tsv")
    activity = read_activity(script["settings"]["annotate"])
    print(f"power table: activity of {len(activity):,} pins and ports")
    design = json.loads(read_text(args.design))
    try:
        limits = tomllib.loads(read_text(args.limits))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{args.limits} is not TOML: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    macros = set(design["macros"])
    clock_order = [clock["port"] for clock in design["clocks"]]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

    sizes, directions = read_lef(args.lef_folder)
    components, nets = read_def(args.layout)
    print(f"power table: {len(components):,} components and {len(nets):,} nets in {args.layout}")
    unknown = sorted(set(components.values()) - set(sizes))
    if unknown:
        raise Failure(f"the LEF files give no size for {', '.join(unknown[:5])}")
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        example = (missing or extra)[0]
        raise Failure(f"{len(missing)} components of the layout have no row in instances.tsv and {len(extra)} rows "
                      f"name no component, for example {example}")
    for name, (cell, *_) in instances.items():
        if components[name] != cell:
            raise Failure(f"instances.tsv gives {name} the cell {cell}, the layout {components[name]}")
    netlist = Netlist(components, nets, directions)

    # Clock network and the clock of every register and macro pin
    functional = [clock for clock in clock_order if clock != "scan_clk"] + [c for c in clock_order if c == "scan_clk"]
    clock_kind, sinks = trace_clocks(netlist, functional, macros)
    print(f"power table: clock network of {len(clock_kind)} cells: "
          + ", ".join(f"{n} {k}" for k, n in sorted(Counter(clock_kind.values()).items())))
    hold_on_clock = [name for name in clock_kind if name.startswith(HOLD_PREFIXES)]
    group_only = sorted(script["clock_group"] - set(clock_kind))
    traced_only = sorted(set(clock_kind) - script["clock_group"])

    # Class of every instance
    classes = {}
    for name, master in components.items():
        if master in macros:
            classes[name] = "macro"
        elif PHYSICAL.match(master):
            classes[name] = "fill"
        elif name.startswith("spare"):
            classes[name] = "spare"
        elif name in clock_kind:
            classes[name] = clock_kind[name]
        elif SEQUENTIAL.match(master):
            classes[name] = "register"
        elif name.startswith(HOLD_PREFIXES):
            classes[name] = "hold"
        elif TIE.match(master):
            classes[name] = "tie"
        else:
            classes[name] = "logic"
    registers = [name for name, kind in classes.items() if kind == "register"]
    unclocked = [name for name in registers if (name, "CLK") not in sinks]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers have no traced clock, for example {unclocked[0]}")

    # Clock pin share of each register, from the registers that held still all workload
    def density(pin):
        return activity.get(pin, (0.0, 0.0))[0]

    per_toggle = defaultdict(list)
    for name in registers:
        clock_density = density(f"{name}.CLK")
        others = [pin for pin in netlist.inputs[name] if pin != "CLK"] + ["QN", "Q"]
        if clock_density > 0 and all(density(f"{name}.{pin}") == 0 for pin in others):
            per_toggle[components[name]].append(instances[name][1] / clock_density)
    energy = {master: statistics.median(values) for master, values in per_toggle.items()}
    clock_share = {}
    unsplit = Counter()
    for name in registers:
        master = components[name]
        if master in energy:
            clock_share[name] = min(energy[master] * density(f"{name}.CLK"), instances[name][1])
        else:
            clock_share[name] = 0.0
            unsplit[master] += 1
    idle_flops = sum(len(values) for values in per_toggle.values())
    print(f"power table: clock pin energy of {len(energy)} register cells from {idle_flops:,} registers that held "
          f"still; {sum(unsplit.values())} registers of cells without such a register left unsplit")

    # Power by class
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classes[name]
        if kind == "register":
            clock = clock_share[name]
            for key, values in (("register_clock", (clock, 0.0, 0.0)),
                                ("register_data", (internal - clock, switching, leakage))):
                for index, value in enumerate(values):
                    totals[key][index] += value
            totals["register_clock"][3] += 1
            totals["register_data"][3] += 1
            continue
        totals[kind][0] += internal
        totals[kind][1] += switching
        totals[kind][2] += leakage
        totals[kind][3] += 1
    macro_names = sorted(name for name, kind in classes.items() if kind == "macro")
    charge = {name: macro_mw.get(components[name], 0.0) * 1e-3 for name in macro_names}
    charge_total = sum(charge.values())
    grand = [sum(values[index] for key, values in totals.items() if key != "fill") for index in range(3)]
    instance_sum = sum(row[4] for row in instances.values())
    checks = [("internal_power_mw", grand[0]), ("switching_power_mw", grand[1]), ("leakage_power_mw", grand[2]),
              ("power_mw", instance_sum + charge_total)]
    for figure, value in checks:
        gap = abs(value * 1e3 - figures[figure])
        if gap > TOLERANCE_MW:
            raise Failure(f"the tables add up to {value * 1e3:.4f} mW, report.json's {figure} is "
                          f"{figures[figure]:.4f} mW ({gap:.4f} mW apart, tolerance {TOLERANCE_MW} mW)")
    fill_power = sum(totals["fill"][:3]) if "fill" in totals else 0.0
    if fill_power > 0:
        raise Failure(f"fill, decap and tap cells draw {fill_power} W")
    total_power = figures["power_mw"] * 1e-3
    print(f"power table: classes add up to {(sum(grand) + charge_total) * 1e3:.4f} mW, "
          f"report.json {figures['power_mw']:.4f} mW")

    class_rows = []
    for key, label in CLASSES:
        if key == "macro_charge":
            row_total = charge_total
            cells = count(len(macro_names))
            internal = switching = leakage = ""
        else:
            if key not in totals and key in ("spare", "tie", "mux"):
                continue
            internal, switching, leakage, cells = totals[key]
            row_total = internal + switching + leakage
            cells = count(cells)
            internal, switching, leakage = mw(internal), mw(switching), mw(leakage)
        class_rows.append([label, cells, internal, switching, leakage, mw(row_total), percent(row_total, total_power)])
    class_rows.append(["all", count(sum(1 for kind in classes.values() if kind != "fill")), mw(grand[0]), mw(grand[1]),
                       mw(grand[2]), mw(sum(grand) + charge_total), "100.0%"])
    clock_network = sum(sum(totals[key][:3]) for key in ("tree", "gate", "mux"))

    # Power by unit
    units = unit_table(netlist, [name for name, kind in classes.items() if kind != "fill"], clock_kind)
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        _, internal, switching, leakage, _ = instances[name]
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += charge.get(name, 0.0)
    unit_rows = []
    for unit, (cells, internal, switching, leakage, macro_charge) in sorted(
            by_unit.items(), key=lambda item: -sum(item[1][1:])):
        row_total = internal + switching + leakage + macro_charge
        unit_rows.append([unit, count(cells), mw(internal), mw(switching), mw(leakage),
                          mw(macro_charge) if macro_charge else "", mw(row_total), percent(row_total, total_power)])
    unit_sum = sum(sum(entry[1:]) for entry in by_unit.values())
    if abs(unit_sum * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the units add up to {unit_sum * 1e3:.4f} mW, not {figures['power_mw']:.4f} mW")

    # Workload values of the register banks and macro enables, from the RTL run
    banks = defaultdict(list)
    for name in registers:
        base = re.sub(r"\$_\w+$", "", name)
        banks[re.sub(r"\[\d+\]$", "", base)].append(name)
    bank_clock = {}
    for bank, members in banks.items():
        clocks_seen = {sinks[(name, "CLK")][0] for name in members}
        bank_clock[bank] = clocks_seen.pop() if len(clocks_seen) == 1 else None
    wanted = defaultdict(list)
    for bank in banks:
        if bank_clock[bank]:
            wanted[bank].append(("bank", bank, bank_clock[bank]))
            parent = re.sub(r"\[\d+\]$", "", bank)
            if parent != bank:
                wanted[parent].append(("bank", bank, bank_clock[bank]))
    macro_pins = defaultdict(list)
    for (inst, pin), (clock, gate) in sinks.items():
        if inst in charge:
            macro_pins[inst].append((pin, clock, gate))
            enable = MACRO_ENABLES.get(pin)
            if enable is None:
                raise Failure(f"{inst} takes a clock on pin {pin}, which has no known enable")
            wanted[f"{inst}.{enable}"].append(("enable", f"{inst}.{enable}", clock))
    window_ps = figures["workload_ns"] * 1000
    edges, loads, selected, found = read_vcd(args.vcd, wanted, clock_order, window_ps)
    print(f"power table: {args.vcd}: " + ", ".join(f"{clock} {edges[clock]:,} edges" for clock in clock_order))
    for clock in clock_order:
        expected = workload["clocks"].get(clock, (0, 0))[1]
        if edges[clock] and abs(edges[clock] - expected) > 2:
            raise Failure(f"the RTL run gives {clock} {edges[clock]} rising edges in the window, the sign-off "
                          f"run {expected}")
    args_file = Path(args.vcd).with_suffix(".args")
    rtl_plusargs = read_text(args_file).split()
    if sorted(rtl_plusargs) != sorted(workload["plusargs"]):
        raise Failure(f"the RTL run took {' '.join(rtl_plusargs)}, the sign-off workload "
                      f"{' '.join(workload['plusargs'])}")

    # Hold the RTL run against the sign-off run: in every bank no bit of the final netlist may toggle more
    # often than the bank loads, and every load must toggle some bit. Resets from unknown values are
    # allowed a few transitions.
    seconds = figures["workload_ns"] * 1e-9
    disagree = []
    for bank, members in banks.items():
        if bank not in found:
            continue
        toggles = [density(f"{name}.QN") * seconds for name in members]
        if max(toggles) > loads[bank] + LOAD_SLACK or loads[bank] > sum(toggles) + LOAD_SLACK:
            disagree.append(f"{bank} ({loads[bank]} loads, at most {max(toggles):.0f} and in all {sum(toggles):.0f} "
                            f"transitions of a bit)")
    if disagree:
        raise Failure(f"{len(disagree)} banks load in the RTL run otherwise than their bits toggle in the sign-off "
                      f"run, for example {disagree[0]}")
    print(f"power table: the loads of {len(found & set(banks))} banks in the RTL run fit the toggles of their bits "
          f"in the sign-off run")

    bank_rows = []
    for bank, members in banks.items():
        gates = {sinks[(name, "CLK")][1] for name in members}
        power = [sum(instances[name][index] for name in members) for index in (1, 2, 3)]
        clock = bank_clock[bank]
        exact = bank in found
        matched = exact or re.sub(r"\[\d+\]$", "", bank) in found
        share = loads[bank] / edges[clock] if clock and matched and edges[clock] else None
        bank_rows.append({
            "bank": bank, "flops": len(members), "clock": clock or "several", "power": sum(power),
            "clock_pin": sum(clock_share[name] for name in members),
            "gate": "none" if gates == {""} else ("partly" if "" in gates else
                                                  ", ".join(sorted(gate.removesuffix(".u_icg") for gate in gates))),
            "share": share, "whole_vector": matched and not exact})
    bank_rows.sort(key=lambda row: -row["power"])
    register_power = sum(row["power"] for row in bank_rows)
    ungated = [row for row in bank_rows if row["gate"] == "none"]
    rare = [row for row in ungated if row["share"] is not None and row["share"] < RARE_LOAD]
    unmatched = [row for row in bank_rows if row["share"] is None]
    whole = [row["bank"] for row in bank_rows if row["whole_vector"]]
    if whole:
        print(f"power table: {len(whole)} banks take the load share of their whole RTL vector, for example {whole[0]}")
    print(f"power table: {len(bank_rows)} register banks, {len(ungated)} ungated, {len(rare)} of them load in under "
          f"{RARE_LOAD:.0%} of cycles, {len(unmatched)} without an RTL signal")

    # Macros
    macro_rows = []
    macro_energy = clock_pin_energy(script["macro_libraries"])
    macro_clock_total = macro_idle_total = 0.0
    for name in macro_names:
        master = components[name]
        _, internal, switching, leakage, total = instances[name]
        pins = []
        idle_power = clock_power = 0.0
        for pin, clock, gate in sorted(macro_pins[name]):
            pin_density = density(f"{name}.{pin}")
            per_cycle = pin_density * periods[clock] * 1e-9
            enable = f"{name}.{MACRO_ENABLES[pin]}"
            share = selected[enable] / edges[clock] if edges[clock] else 0.0
            pin_power = macro_energy.get((master, pin), 0.0) * pin_density
            clock_power += pin_power
            idle_power += pin_power * (1 - share)
            pins.append(f"{pin}: {per_cycle:.2f} edges a {clock} cycle{', gated' if gate else ''}, "
                        f"{MACRO_ENABLES[pin]} high at {share:.1%} of edges")
        macro_clock_total += clock_power
        macro_idle_total += idle_power
        macro_rows.append([name, master, "; ".join(pins), mw(internal), uw(switching), mw(leakage),
                           mw(charge[name]), mw(total + charge[name]), mw(idle_power)])

    # Area
    area = defaultdict(lambda: [0, 0.0])
    for name, master in components.items():
        area[classes[name]][0] += 1
        area[classes[name]][1] += sizes[master]
    cell_area = sum(value[1] for key, value in area.items() if key not in ("macro", "fill"))
    all_area = cell_area + area["fill"][1]
    area_rows = [[label, count(area[key][0]), f"{area[key][1]:,.1f}", percent(area[key][1], cell_area)
                  if key != "fill" else ""] for key, label in AREA_CLASSES if area[key][0]]
    area_rows.append(["standard cells without fill, decap and taps", count(sum(area[key][0] for key in area
                                                                               if key not in ("macro", "fill"))),
                      f"{cell_area:,.1f}", "100.0%"])
    area_rows.append(["all standard cells", count(sum(area[key][0] for key in area if key != "macro")),
                      f"{all_area:,.1f}", ""])
    area_rows.append(["SRAM macros", count(area["macro"][0]), f"{area['macro'][1]:,.1f}", ""])
    if abs(cell_area - figures["cell_area_um2"]) > 1.0:
        print(f"power table: note: cell area {cell_area:.1f} um2 against report.json's cell_area_um2 "
              f"{figures['cell_area_um2']:.1f}")

    # Recoverable parts
    hold_power = sum(totals["hold"][:3])
    rare_clock = sum(row["clock_pin"] * (1 - row["share"]) for row in rare)
    rare_power = sum(row["power"] for row in rare)

    # Write the block
    record = Path(args.record)
    text = read_text(record)
    period_text = ", ".join(f"{clock} {period:g} ns ({edges:,} rising edges)"
                            for clock, (period, edges) in workload["clocks"].items() if edges)
    stopped = [clock for clock, (period, edges) in workload["clocks"].items() if not edges]
    items = {item["name"]: item["text"] for item in power_check["items"]}
    stamp = textwrap.fill(
        f".. Generated by scripts/power_table.py (make power-record), run {args.run}, from the sign-off record "
        f"{signoff}, the layout {args.layout} and the RTL run {args.vcd}. Do not edit by hand.", 78,
        subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
    check_rows = [
        ["Verdict of the power check", f"{power_check['status']}: {items.get('total', 'n/a')}"],
        ["Workload", f"bench run {' '.join(workload['plusargs'])} on the final netlist, zero delay"],
        ["Window", f"the whole run, 0 to {figures['workload_ns']:g} ns (workload_ns)"
                   + (f", {design['reset']['port']} asserted for "
                      f"{float(workload['window'].group(2)) - float(workload['window'].group(1)):.1f} ns of it"
                      if workload["window"] else "")],
        ["Clocks in the run", period_text + (f"; {', '.join(stopped)} stopped" if stopped else "")],
        ["Corner and parasitics", f"{', '.join(script['corners'])} Liberty of the kit, "
                                  f"{Path(script['settings']['spef']).name} of the sign-off extraction"],
        ["Activity", f"{items.get('annotated', 'n/a')}, from the toggle counts of the run "
                     f"({Path(script['settings']['annotate']).name}), glitches left out"],
        ["Macros", f"Liberty power of the macro models at the annotated activity, plus macro_mw of the "
                   f"locked limits ({', '.join(f'{name} {value:g} mW' for name, value in sorted(macro_mw.items()))}) "
                   f"on each instance, {mw(charge_total)} mW for the {len(macro_names)} macros"],
        ["Command", f"``{script['command'].split('&&')[-1].strip().split()[0]}`` with "
                    f"{Path(script['command'].split()[-1]).name}, one thread"],
    ]
    summary = paragraph(
        f"Run {args.run} draws {figures['power_mw']:.2f} mW on the workload: {mw(sum(grand))} mW of cells and "
        f"macros as instances.tsv gives them, plus the {mw(charge_total)} mW that the command charges the "
        f"{len(macro_names)} macros on top. The classes below add up to report.json's figures within "
        f"{TOLERANCE_MW} mW (internal {figures['internal_power_mw']:.2f}, switching "
        f"{figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.2f} mW). The command's own "
        f"groups give clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
        f"combinational {figures['combinational_power_mw']:.2f} and macro {figures['macro_power_mw']:.2f} mW; "
        f"the clock network traced here draws {mw(clock_network)} mW and the registers "
        f"{mw(sum(totals['register_clock'][:3]) + sum(totals['register_data'][:3]))} mW. The network holds the "
        f"{count(len(script['clock_group']) - len(group_only))} cells of the command's clock group"
        + (f" and {count(len(traced_only))} more ({', '.join(f'``{name}``' for name in traced_only[:3])}"
           f"{', ...' if len(traced_only) > 3 else ''})" if traced_only else "")
        + (f", and leaves out {count(len(group_only))} of that group" if group_only else "") + ".")
    split_note = paragraph(
        f"instances.tsv gives each instance's internal, switching and leakage power, not each pin's. The clock "
        f"pin row is an estimate: for every register cell, the internal energy per clock transition of the "
        f"{idle_flops:,} registers whose other pins never toggled in the workload, times each register's own "
        f"clock activity. {sum(unsplit.values())} registers of cells without such a register are left whole in "
        f"the data row. A register's switching power is the charge of its output net, so all of it is data; "
        f"the charge of its clock pin is in the switching power of the clock tree.")
    class_table = list_table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                              "Share"], class_rows)
    unit_table_lines = list_table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                   "Macro charge (mW)", "Total (mW)", "Share"], unit_rows)
    macro_table = list_table(["Instance", "Macro", "Clock pins in the workload", "Internal (mW)",
                              "Switching (uW)", "Leakage (mW)", "Charge (mW)", "Total (mW)",
                              "Clock pin power at unselected edges (mW)"], macro_rows)
    ungated_power = sum(row["power"] for row in ungated)
    bank_summary = paragraph(
        f"The {count(len(registers))} registers form {count(len(bank_rows))} banks and draw "
        f"{mw(register_power)} mW. {count(len(ungated))} banks ({mw(ungated_power)} mW, "
        f"{percent(ungated_power, register_power)} of register power) sit on ungated clocks, and "
        f"{count(len(rare))} of those load a new value in under {RARE_LOAD:.0%} of their clock's cycles: "
        f"{count(sum(row['flops'] for row in rare))} registers drawing {mw(rare_power)} mW, "
        f"{percent(rare_power, register_power)} of register power. {count(len(unmatched))} banks have no RTL "
        f"signal in the run (the synchronizer cells of the resets) and no load share. In each of the other "
        f"banks no bit of the final netlist toggled in the sign-off run more often than the bank loads in the "
        f"RTL run, and the bits toggled at least as often as it loads, within {LOAD_SLACK} transitions.")
    shown = bank_rows[:max(BANK_ROWS, 1)]
    bank_table = list_table(
        ["Bank", "Clock", "Clock gate", "Registers", "Power (uW)", "Clock pins, estimate (uW)", "Cycles that load"],
        [[f"``{row['bank']}``", row["clock"], row["gate"], count(row["flops"]), uw(row["power"]),
          uw(row["clock_pin"]),
          ("n/a" if row["share"] is None else f"{row['share']:.1%}" + (" (whole vector)" if row["whole_vector"] else ""))]
         for row in shown])
    rare_rows = sorted(rare, key=lambda row: -row["clock_pin"] * (1 - row["share"]))[:RARE_ROWS]
    rare_table = list_table(
        ["Ungated bank", "Clock", "Registers", "Power (uW)", "Clock pins, estimate (uW)", "Cycles that load"],
        [[f"``{row['bank']}``", row["clock"], count(row["flops"]), uw(row["power"]), uw(row["clock_pin"]),
          f"{row['share']:.2%}"] for row in rare_rows])
    area_table = list_table(["Class", "Cells", "Area (um2)", "Share of cell area"], area_rows)
    recover_rows = [
        ["SRAM clock edges in cycles that do not select the macro", mw(macro_idle_total),
         f"the Liberty clock pin energy times the edges at which the enable ({', '.join(sorted(set(MACRO_ENABLES.values())))}) "
         f"was low in the RTL run; {mw(macro_clock_total)} mW is charged to the macro clock pins in all"],
        ["Hold cells", mw(hold_power), f"all {count(totals['hold'][3])} hold cells; the share that timing lets go "
                                       f"is not measured on this layout"],
        [f"Clock pins of ungated banks that load in under {RARE_LOAD:.0%} of cycles",
         mw(rare_clock), f"the clock pin estimate of {count(len(rare))} banks times the cycles in which they "
                         f"keep their value, before the cost of a clock gate and its enable"],
        ["SRAM charge of the command", mw(charge_total), "fixed by the locked limits, whatever the activity"],
    ]
    recover_table = list_table(["Part", "Power (mW)", "How it is counted"], recover_rows)
    lines = [stamp, "", *list_table(["Item", f"Power check of run {args.run}"], check_rows), "",
             summary, "", *class_table, "", split_note, "",
             *unit_table_lines, "", *macro_table, "", bank_summary, "", *bank_table, "",
             paragraph(f"The ungated banks that load in under {RARE_LOAD:.0%} of cycles, largest {len(rare_rows)} by "
                       f"the clock pin power spent in the cycles in which they keep their value:"), "",
             *rare_table, "", *area_table, "",
             *recover_table]
    record.write_text(replace_block(text, "power", lines, record))
    if hold_on_clock:
        print(f"power table: note: {len(hold_on_clock)} cells named as hold cells sit on the clock network")
    print(f"power table: {len(classes):,} instances in {len(CLASSES)} classes, written into {record}")


def main():
    parser = argparse.ArgumentParser(description="Power record of a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off record folder with report.json and power/")
    parser.add_argument("--layout", required=True, help="final DEF of the signed-off layout")
    parser.add_argument("--lef-folder", required=True, help="folder of the kit's and the macros' LEF files")
    parser.add_argument("--vcd", required=True, help="value dump of the workload on the RTL, with its .args beside it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/demod.limits.toml", help="limits with the macro charge")
    parser.add_argument("--record", required=True, help="document with the generated block power")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    try:
        build(args)
    except Failure as error:
        print(f"power table: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
