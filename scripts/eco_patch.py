#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

WORDS = 64
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
TIE_VALUES = {"TIELO": 0, "TIEHI": 1}


class PatchError(Exception):
    pass


# Liberty functions

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(starts):
                block = body[pin.end(): starts[index + 1].start() if index + 1 < len(starts) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block.split("timing ()")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternation()
            if take() != ")":
                raise PatchError(f"unbalanced function {expression}")
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = "ZERO" if token == "0" else "ONE"
        elif re.match(r"[A-Za-z_]\w*$", token):
            value = f"v[{token!r}]"
        else:
            raise PatchError(f"unreadable function {expression}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def alternation():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = alternation()
    if position != len(tokens):
        raise PatchError(f"unread tail in function {expression}")
    return eval(f"lambda v, ZERO, ONE: {code}")


def smt_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternation()
            take()
        elif token == "!":
            value = f"(not {primary()})"
        elif token in ("0", "1"):
            value = "false" if token == "0" else "true"
        else:
            value = inputs[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"(xor {value} {conjunction()})"
        return value

    def alternation():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {exclusive()})"
        return value

    return alternation()


# Netlists

class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        self.text = text
        self.spans = {}
        self.raw = {}
        offset = text.index(");") + 2
        body = text[offset:]
        widths = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                widths[name] = bits
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise PatchError(f"{self.path}: assign statements are not read")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "module", "endmodule"):
                continue
            name = name.lstrip("\\")
            self.spans[name] = (offset + match.start(), offset + match.end())
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
                if expression.startswith("{"):
                    items = [item.strip() for item in expression[1:-1].split(",")]
                    nets = [item.lstrip("\\") for item in items]
                    for item, net in zip(items, nets):
                        self.raw.setdefault(net, item)
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif expression:
                    pins[pin] = expression.lstrip("\\").strip()
                    self.raw.setdefault(pins[pin], expression.strip())
            self.instances[name] = (cell, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        if not self.instances:
            raise PatchError(f"{self.path}: no instances read")

    def link(self, cells, macros):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell in macros:
                    direction = macros[cell].get(base)
                else:
                    if cell not in cells:
                        raise PatchError(f"{self.path}: no Liberty cell {cell}")
                    direction = cells[cell]["pins"].get(base, (None, None))[0]
                if direction is None:
                    raise PatchError(f"{self.path}: {cell} has no pin {base}")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def macro_directions(lef_paths):
    macros = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\w+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1).split("[")[0]] = direction.group(1).lower() if direction else None
            macros[macro.group(1)] = pins
    return macros


# Random simulation with registers, ports and macro outputs as cut points

def leaf_values(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
        + np.random.default_rng(seed + 1).integers(0, 2, size=WORDS, dtype=np.uint64)


class Simulator:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.values = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.one = ~self.zero
        self.functions = {}

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell in self.macros:
            return "macro"
        if any(cell.startswith(prefix) for prefix in TIE_VALUES):
            return "tie"
        if self.cells[cell]["sequential"]:
            return "sequential"
        return "logic"

    def leaf(self, instance, pin):
        if instance == "port":
            return leaf_values(("port", pin))
        cell = self.netlist.instances[instance][0]
        if cell in self.macros:
            return leaf_values(("macro", instance, pin))
        state = leaf_values(("register", instance, pin.rstrip("N") if pin in ("Q", "QN") else pin))
        return ~state if pin == "QN" else state

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise PatchError(f"{self.netlist.path}: net {current} has no driver")
            instance, pin = self.netlist.driver[current]
            kind = "port" if instance == "port" else self.kind(instance)
            if kind in ("port", "macro", "sequential"):
                self.values[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            cell, pins = self.netlist.instances[instance]
            if kind == "tie":
                value = TIE_VALUES[next(p for p in TIE_VALUES if cell.startswith(p))]
                self.values[current] = self.one if value else self.zero
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.cells[cell]["pins"][p][0] == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.netlist.instances):
                    raise PatchError(f"{self.netlist.path}: combinational loop at {instance}")
                continue
            function = self.cells[cell]["pins"][pin][1]
            if function is None:
                raise PatchError(f"{self.netlist.path}: {cell}/{pin} has no function")
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            self.values[current] = self.functions[key]({p: self.values[n] for p, n in inputs.items()},
                                                       self.zero, self.one)
            stack.pop()
        return self.values[net]


def points(netlist, simulator):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = simulator.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = (simulator.macros[cell].get(base) if kind == "macro"
                         else simulator.cells[cell]["pins"][base][0])
            if direction == "input" and base not in CLOCK_PINS:
                found[(kind, name, pin)] = net
    for port in netlist.outputs:
        found[("port", "port", port)] = port
    return found


# Structure and proof of points that random patterns could not tell apart

def signature(netlist, simulator, memo, net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        kind = "port" if instance == "port" else simulator.kind(instance)
        if kind in ("port", "macro", "sequential"):
            memo[current] = repr((instance, pin.rstrip("N") if pin in ("Q", "QN") else pin, pin == "QN"))
            stack.pop()
            continue
        cell, pins = netlist.instances[instance]
        if kind == "tie":
            memo[current] = cell[:5]
            stack.pop()
            continue
        inputs = {p: n for p, n in pins.items() if simulator.cells[cell]["pins"][p][0] == "input"}
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        function = simulator.cells[cell]["pins"][pin][1]
        if function == "A":
            memo[current] = memo[inputs["A"]]
        else:
            memo[current] = hashlib.sha1(repr((function, sorted((p, memo[n]) for p, n in inputs.items())))
                                         .encode()).hexdigest()
        stack.pop()
    return memo[net]


class Prover:
    def __init__(self):
        self.lines = ["(set-option :timeout 60000)"]
        self.leaves = {}
        self.symbols = {}
        self.checks = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def net(self, netlist, simulator, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            kind = "port" if instance == "port" else simulator.kind(instance)
            if kind == "port":
                value = self.leaf(("port", pin))
            elif kind == "macro":
                value = self.leaf(("macro", instance, pin))
            elif kind == "sequential":
                state = self.leaf(("register", instance, pin.rstrip("N") if pin in ("Q", "QN") else pin))
                value = f"(not {state})" if pin == "QN" else state
            else:
                cell, pins = netlist.instances[instance]
                if kind == "tie":
                    value = "true" if cell.startswith("TIEHI") else "false"
                else:
                    inputs = {p: n for p, n in pins.items() if simulator.cells[cell]["pins"][p][0] == "input"}
                    missing = [n for n in inputs.values() if (tag, n) not in self.symbols]
                    if missing:
                        stack.extend(missing)
                        continue
                    value = smt_function(simulator.cells[cell]["pins"][pin][1],
                                         {p: self.symbols[(tag, n)] for p, n in inputs.items()})
            symbol = f"{tag}{len(self.symbols)}"
            self.lines.append(f"(declare-const {symbol} Bool)")
            self.lines.append(f"(assert (= {symbol} {value}))")
            self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    def add(self, key, old_symbol, new_symbol):
        self.checks.append(key)
        self.lines += ["(push 1)", f"(assert (xor {old_symbol} {new_symbol}))", "(check-sat)", "(pop 1)"]

    def run(self, path, solver):
        Path(path).write_text("\n".join(self.lines) + "\n")
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.checks) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise PatchError(f"{solver} gave {len(answers)} answers for {len(self.checks)} checks: "
                             f"{result.stdout[:200]} {result.stderr[:200]}")
        return dict(zip(self.checks, answers))


# Cone of a point in the new netlist, up to its cut points

def cone(netlist, simulator, net, members):
    stack = [net]
    while stack:
        current = stack.pop()
        instance, pin = netlist.driver[current]
        if instance == "port" or simulator.kind(instance) in ("macro", "sequential"):
            continue
        if instance in members:
            continue
        members.add(instance)
        cell, pins = netlist.instances[instance]
        if simulator.kind(instance) == "tie":
            continue
        for p, n in pins.items():
            if simulator.cells[cell]["pins"][p][0] == "input":
                stack.append(n)


def verilog_net(netlist, net):
    raw = netlist.raw.get(net, net)
    return raw + " " if raw.startswith("\\") else raw


def write_patched(old, new, cells, macros, simulator, new_points, changed, new_registers, members, names,
                  internal, path):
    """Release 1.3's netlist with the patch applied, the logic that the ECO layout implements"""
    def direction(cell, pin):
        base = pin.split("[")[0]
        return macros[cell].get(base) if cell in macros else cells[cell]["pins"][base][0]

    loads = defaultdict(set)
    for name, (cell, pins) in old.instances.items():
        for pin, net in pins.items():
            if direction(cell, pin) != "output":
                loads[net].add((name, pin))
    outputs = set(old.outputs)
    edits = defaultdict(list)
    dead = []
    port_of = {}
    dead_wires = []

    def reference(net):
        if net in port_of:
            return port_of[net]
        if net in internal:
            return f"\\{internal[net]} "
        instance, pin = new.driver[net]
        if instance == "port":
            return pin
        return verilog_net(old, old.instances[instance][1][pin])

    # Drive each changed point from its new cone
    for kind, name, pin in changed:
        cone = new_points[(kind, name, pin)]
        if kind == "port":
            driver, driver_pin = old.driver[pin]
            dead.append(driver)
            dead_wires.append(f"eco_dead_{len(dead_wires)}")
            edits[driver].append((driver_pin, f"\\{dead_wires[-1]} "))
            if cone not in internal:
                raise PatchError(f"port {pin} is driven straight from a cut point, which the patch does not handle")
            port_of[cone] = pin
        else:
            old_net = old.instances[name][1][pin]
            loads[old_net].discard((name, pin))
            if old.driver.get(old_net, ("port",))[0] != "port":
                dead.append(old.driver[old_net][0])
            edits[name].append((pin, reference(cone)))

    # Sweep the old cells that then drive nothing
    removed = set()
    while dead:
        name = dead.pop()
        if name in removed or simulator.kind(name) in ("sequential", "macro"):
            continue
        cell, pins = old.instances[name]
        driven = [net for pin, net in pins.items() if direction(cell, pin) == "output"
                  and (pin, net) not in [(p, None) for p, _ in edits.get(name, [])]]
        rewired_pins = {p for p, _ in edits.get(name, [])}
        if any(loads[net] or net in outputs for pin, net in pins.items()
               if direction(cell, pin) == "output" and pin not in rewired_pins):
            continue
        removed.add(name)
        for pin, net in pins.items():
            if direction(cell, pin) != "output":
                loads[net].discard((name, pin))
                if not loads[net] and old.driver.get(net, ("port",))[0] != "port":
                    dead.append(old.driver[net][0])

    # Clock of a new register: that of an old register on the same clock net of the new netlist
    clock_nets = {}
    for name, (cell, pins) in new.instances.items():
        if "CLK" in pins and name in old.instances and "CLK" in old.instances[name][1]:
            clock_nets.setdefault(pins["CLK"], verilog_net(old, old.instances[name][1]["CLK"]))

    # Write the edited netlist with the new wires and cells before its end
    text = old.text
    pieces = []
    position = 0
    for name, (start, end) in sorted(old.spans.items(), key=lambda item: item[1][0]):
        if name not in removed and name not in edits:
            continue
        pieces.append(text[position:start])
        if name not in removed:
            statement = text[start:end]
            for pin, value in edits[name]:
                statement, count = re.subn(rf"\.{re.escape(pin)}\([^()]*\)", lambda _: f".{pin}({value})", statement)
                if count != 1:
                    raise PatchError(f"no pin {pin} on {name} to rewire")
            pieces.append(statement)
        position = end
    body = "".join(pieces) + text[position:]
    tail = body.rindex("endmodule")

    # Declare the new wires ahead of the first cell, which uses some of them
    wires = [f"  wire \\{wire} ;" for net, wire in sorted(internal.items(), key=lambda item: item[1])
             if net not in port_of]
    wires += [f"  wire \\{wire} ;" for wire in dead_wires]
    first = min(start for start, _ in old.spans.values())
    lines = ["", "  // functional ECO of release 1.4"]
    for instance in new_registers + members:
        cell, pins = new.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                if net not in clock_nets:
                    raise PatchError(f"no old register shares the clock of {instance}")
                connections.append(f".{pin}({clock_nets[net]})")
            else:
                connections.append(f".{pin}({reference(net)})")
        label = instance if instance in new_registers else names[instance]
        lines.append(f"  {cell} \\{label}  ( {', '.join(connections)} );")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(body[:first] + "\n" + "\n".join(wires) + body[first:tail] + "\n".join(lines) + "\n"
                          + body[tail:])
    return removed


def tcl(value):
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--scan-flop", action="append", default=[], metavar="PLAIN=SCAN",
                        help="scan twin of a plain flop for new registers")
    parser.add_argument("--units", nargs="+", required=True,
                        help="units whose RTL changed (first name of their cells), top for the top level, or all")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--smt", required=True, help="the solver's input, written for the record")
    parser.add_argument("--plant", metavar="INSTANCE=CELL",
                        help="give one cell of the old netlist another master, for the check's own test")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--patched", help="release 1.3's netlist with the patch applied")
    parser.add_argument("--list", required=True, help="readable list of the change")
    arguments = parser.parse_args()

    scan_twins = dict(item.split("=") for item in arguments.scan_flop)

    print(f"eco_patch: reading {arguments.old} and {arguments.new}", flush=True)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    if arguments.plant:
        instance, cell = arguments.plant.split("=")
        if instance not in old.instances:
            raise PatchError(f"no instance {instance} to plant a change in")
        old.instances[instance] = (cell, old.instances[instance][1])
        print(f"eco_patch: {instance} made a {cell} in the old netlist", flush=True)
    wanted = {cell for netlist in (old, new) for cell, _ in netlist.instances.values()}
    macros = macro_directions(arguments.lef)
    cells = read_liberty(arguments.liberty, wanted - set(macros))
    for netlist in (old, new):
        netlist.link(cells, macros)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise PatchError("the two netlists have different ports")

    # compare every point by random patterns on the cut points
    print(f"eco_patch: comparing with {WORDS * 64} random patterns", flush=True)
    old_simulator = Simulator(old, cells, macros)
    new_simulator = Simulator(new, cells, macros)
    old_points = points(old, old_simulator)
    new_points = points(new, new_simulator)
    def compared(key):
        unit = key[1].split(".")[0] if "." in key[1] else "top"
        return key[0] == "port" or unit in arguments.units or "all" in arguments.units

    changed = []
    added = []
    undecided = []
    prover = Prover()
    old_memo = {}
    new_memo = {}
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            added.append(key)
        elif not compared(key):
            continue
        elif not np.array_equal(new_simulator.net(net), old_simulator.net(old_points[key])):
            changed.append(key)
        elif signature(old, old_simulator, old_memo, old_points[key]) != signature(new, new_simulator, new_memo, net):
            prover.add(key, prover.net(old, old_simulator, "o", old_points[key]),
                       prover.net(new, new_simulator, "n", net))
    print(f"eco_patch: {len(changed)} points differ in random patterns, {len(prover.checks)} more differ in "
          f"structure and go to the solver", flush=True)
    for key, answer in sorted(prover.run(arguments.smt, arguments.solver).items()):
        if answer == "sat":
            changed.append(key)
        elif answer == "unknown":
            undecided.append(key)
            changed.append(key)
    changed.sort()
    removed = sorted(key for key in set(old_points) - set(new_points) if compared(key))
    new_registers = sorted({name for kind, name, _ in added if kind == "sequential"})
    if any(kind != "sequential" for kind, _, _ in added):
        raise PatchError(f"new points other than registers: {[k for k in added if k[0] != 'sequential']}")
    if removed:
        raise PatchError(f"points that the new netlist lacks: {removed[:10]}")
    for name in new_registers:
        if new.instances[name][0] not in scan_twins:
            raise PatchError(f"new register {name} is a {new.instances[name][0]}, which has no scan twin given")
    print(f"eco_patch: {len(changed)} points changed ({len(undecided)} undecided, taken as changed), "
          f"{len(new_registers)} new registers", flush=True)

    # collect the cones of the changed and new points
    members = set()
    for key in changed + added:
        cone(new, new_simulator, new_points[key], members)
    members = sorted(members)

    # name the patch's nets and give each leaf its reference in the layout
    internal = {}
    for instance in members:
        cell, pins = new.instances[instance]
        for pin, net in pins.items():
            if cells[cell]["pins"][pin][0] == "output":
                internal[net] = f"eco_net_{len(internal)}"
    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"][pin.split("[")[0]][0] == "output":
                internal[net] = f"eco_net_{len(internal)}"

    def reference(net):
        if net in internal:
            return f"net {internal[net]}"
        instance, pin = new.driver[net]
        if instance == "port":
            return f"port {tcl(pin)}"
        return f"leaf {tcl(instance)} {tcl(pin)}"

    def unit(instance):
        return instance.split(".")[0] if "." in instance else "top"

    names = {instance: f"{unit(instance)}.eco_{index}" for index, instance in enumerate(members)}
    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists; do not edit",
             f"# old {arguments.old}", f"# new {arguments.new}", ""]
    lines.append("set eco_registers {")
    for name in new_registers:
        cell, pins = new.instances[name]
        connections = " ".join(f"{pin} {tcl(reference(net))}" for pin, net in sorted(pins.items())
                               if pin not in CLOCK_PINS)
        lines.append(f"  {{{tcl(name)} {scan_twins[cell]} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for instance in members:
        cell, pins = new.instances[instance]
        connections = " ".join(f"{pin} {tcl(reference(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl(names[instance])} {cell} {{{connections}}} {tcl(instance)}}}")
    lines.append("}")
    lines.append("set eco_points {")
    for kind, name, pin in changed:
        lines.append(f"  {{{kind} {tcl(name)} {tcl(pin)} {tcl(reference(new_points[(kind, name, pin)]))}}}")
    lines.append("}")
    Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # Write release 1.3's netlist with the patch applied
    if arguments.patched:
        removed_cells = write_patched(old, new, cells, macros, old_simulator, new_points, changed, new_registers,
                                      members, names, internal, arguments.patched)
        print(f"eco_patch: wrote {arguments.patched}, release 1.3's netlist with the patch, "
              f"{len(removed_cells)} cells swept", flush=True)

    # readable list
    kinds = Counter(new.instances[instance][0] for instance in members)
    kinds.update(scan_twins[new.instances[name][0]] for name in new_registers)
    text = ["Functional ECO patch", "====================", "",
            "Generated by scripts/eco_patch.py (make eco-patch) from the netlist of release 1.3's RTL",
            "and the netlist of the changed RTL, both from the same synthesis script. Do not edit.", "",
            f"Points compared: {len(old_points)} (register and macro inputs, output ports). "
            f"Changed: {len(changed)}. New registers: {len(new_registers)}. "
            f"Cells copied from the new netlist: {len(members)}, and {len(new_registers)} scan flops.", "",
            "Changed points", "--------------", ""]
    text += [f"- ``{name}/{pin}``" if kind != "port" else f"- port ``{pin}``" for kind, name, pin in changed]
    text += ["", "New registers", "-------------", ""]
    text += [f"- ``{name}`` ({scan_twins[new.instances[name][0]]})" for name in new_registers]
    text += ["", "Cells added by kind", "-------------------", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Cell", "     - Count"]
    for cell, count in sorted(kinds.items()):
        text += [f"   * - {cell}", f"     - {count}"]
    text += ["", "The cells that the layout session removes, the nets that it rewires and the",
             "places of the new cells are in the ECO's run record.", ""]
    Path(arguments.list).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.list).write_text("\n".join(text))
    print(f"eco_patch: wrote {arguments.tcl} and {arguments.list}: {len(members)} cells, "
          f"{len(new_registers)} registers, {len(changed)} points rewired", flush=True)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        sys.exit(1)
