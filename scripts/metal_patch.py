#!/usr/bin/env python3
"""Metal-only ECO patch on spare cells"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import numpy as np  # noqa: E402
from eco_patch import Netlist, PatchError, Simulator, macro_directions, read_liberty  # noqa: E402

SPARE_KINDS = {
    "flop": "SDFHx1_ASAP7_75t_R", "xor2": "XOR2x2_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R", "reset": "AND2x2_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R",
}
OUTPUT_PIN = {"flop": "QN", "tielo": "L", "tiehi": "H"}
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
CLUSTER = re.compile(r"^(spare_c\d\dr\d\d)_(\w+)$")


def plain(name):
    return name.replace("\\", "")


# Start layout

class Layout:
    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.layers = defaultdict(set)
        section = None
        current = None
        text = Path(path).read_text()
        for line in text.splitlines():
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[plain(name)] = (master, int(x), int(y), orient)
                elif stripped.startswith("- "):
                    raise PatchError(f"{path}: cannot read the component line '{stripped[:80]}'")
            elif section == "nets":
                if stripped.startswith("- "):
                    current = plain(stripped.split()[1])
                    self.nets[current] = []
                    in_pins = True
                if current is None:
                    continue
                if in_pins:
                    head = stripped.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        key = (plain(instance), plain(pin))
                        self.nets[current].append(key)
                        self.net_of[key] = current
                    if "+" in stripped or stripped.endswith(";"):
                        in_pins = False
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", stripped):
                    self.layers[current].add(layer)
        if not self.components or not self.nets:
            raise PatchError(f"{path}: no components or nets read")

    def place(self, instance):
        if instance not in self.components:
            raise PatchError(f"the start layout has no instance {instance}")
        return self.components[instance][1:3]

    def net(self, instance, pin):
        if (instance, pin) not in self.net_of:
            raise PatchError(f"the start layout has no net at {instance}/{pin}")
        return self.net_of[(instance, pin)]


# Patch description

def read_description(path):
    registers, gates, points = {}, [], {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "register" and len(words) == 3:
            registers[words[1]] = words[2]
        elif words[0] == "gate" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            if words[2] not in SPARE_KINDS:
                raise PatchError(f"{path}:{number}: unknown spare kind {words[2]}")
            gates.append((words[1], words[2], pins))
        elif words[0] == "point" and len(words) == 4:
            instance, pin = words[2].rsplit("/", 1)
            points[words[1]] = (instance, pin, words[3])
        else:
            raise PatchError(f"{path}:{number}: cannot read '{line}'")
    labels = [label for label, _, _ in gates]
    for label, (_, _, gate) in points.items():
        if gate not in labels:
            raise PatchError(f"point {label} names no gate {gate}")
    return registers, gates, points


def source_instances(pins):
    for source in pins.values():
        kind, _, value = source.partition(":")
        if kind in ("load", "drive"):
            yield value.rsplit("/", 1)[0]


def write_patched(netlist, point_nets, patched_cells, path):
    """The synthesized netlist with the spares, for the proof"""
    text = netlist.text
    for (instance, pin), net in sorted(point_nets.items(), key=lambda item: -netlist.spans[item[0][0]][0]):
        start, end = netlist.spans[instance]
        body = text[start:end]
        old = netlist.instances[instance][1][pin]
        pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(netlist.raw.get(old, old)) + r"\s*\)")
        if len(pattern.findall(body)) != 1:
            raise PatchError(f"cannot rewire {instance}/{pin} in the synthesized netlist")
        text = text[:start] + pattern.sub(f".{pin}({net})", body) + text[end:]
    new_nets = sorted({net for _, _, pins in patched_cells for net in pins.values() if net.startswith("metal_")})

    def reference(net):
        if net.startswith("metal_"):
            return net
        raw = netlist.raw.get(net, net)
        return raw + " " if raw.startswith("\\") else raw
    # Declare the new nets ahead of the first cell that uses them
    header = text.index(");") + 2
    text = text[:header] + "\n" + "\n".join(f"  wire {net};" for net in new_nets) + text[header:]
    added = []
    for name, cell, pins in patched_cells:
        connections_text = ", ".join(f".{pin}({reference(net)})" for pin, net in sorted(pins.items()))
        added.append(f"  {cell} \\{name} ({connections_text});")
    index = text.rindex("endmodule")
    text = text[:index] + "\n".join(added) + "\n" + text[index:]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def synth_only(arguments, registers, gates, points):
    """The patched netlist alone, with the spares named by their labels"""
    netlist = Netlist(arguments.synth)

    def synth_net(instance, pin):
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            raise PatchError(f"the synthesized netlist has no pin {instance}/{pin}")
        return netlist.instances[instance][1][pin]

    patched_cells = []
    for label, kind, pins in gates:
        synth_pins = {"Y": f"metal_{label}"}
        for pin, source in pins.items():
            kind_of, _, value = source.partition(":")
            if kind_of in ("load", "drive"):
                synth_pins[pin] = synth_net(*value.rsplit("/", 1))
            elif kind_of == "gate":
                synth_pins[pin] = f"metal_{value}"
            elif kind_of == "qn":
                synth_pins[pin] = f"metal_{value}_qn"
            elif kind_of == "cut":
                synth_pins[pin] = synth_net(*points[value][:2])
            elif kind_of == "copies":
                synth_pins[pin] = value.split(",")[0]
            elif source == "tie:hi":
                synth_pins[pin] = f"metal_tiehi_{label}"
                if (f"metal_spare_tiehi_{label}", "TIEHIx1_ASAP7_75t_R", {"H": f"metal_tiehi_{label}"}) not in patched_cells:
                    patched_cells.append((f"metal_spare_tiehi_{label}", "TIEHIx1_ASAP7_75t_R", {"H": f"metal_tiehi_{label}"}))
            else:
                raise PatchError(f"unknown source {source}")
        patched_cells.append((f"metal_spare_{label}", SPARE_KINDS[kind], synth_pins))
    reset_label = next(g for g, k, _ in gates if k == "reset")
    for label, name in registers.items():
        patched_cells.append((name, "DFFHQNx1_ASAP7_75t_R",
                              {"CLK": synth_net("u_cfg_status.u_registers.soft_hold$_SDFFE_PP0P_", "CLK"),
                               "D": f"metal_{reset_label}", "QN": f"metal_{label}_qn"}))
    point_nets = {(instance, pin): f"metal_{gate}" for instance, pin, gate in points.values()}
    write_patched(netlist, point_nets, patched_cells, arguments.patched)
    print(f"metal_patch: wrote {arguments.patched}, the synthesized netlist with {len(gates)} spares and "
          f"{len(registers)} registers, without a layout", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--def", dest="def_path", help="final DEF of the start layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--chains", help="scan chain listing of the start layout")
    parser.add_argument("--changes", required=True, help="changed points listed by the patch step")
    parser.add_argument("--tcl")
    parser.add_argument("--patched", required=True, help="synthesized netlist with the patch, for the proof")
    parser.add_argument("--chains-out")
    parser.add_argument("--nets-out", help="nets that the patch changes")
    parser.add_argument("--report")
    parser.add_argument("--layout-netlist", help="netlist of the start layout, whose taps must equal the synthesized nets")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs")
    parser.add_argument("--clock-suffix", default="__0102_", help="leaf nets of core_clk end so")
    arguments = parser.parse_args()

    registers, gates, points = read_description(arguments.description)
    print(f"metal_patch: {len(registers)} registers, {len(gates)} gates, {len(points)} points "
          f"in {arguments.description}", flush=True)

    # Match the described points and registers with the patch step's list
    listed = Path(arguments.changes).read_text()
    changed = set(re.findall(r"^- ``(\S+)/(\w+)``", listed, re.M))
    new_registers = set(re.findall(r"^- ``(\S+)`` \(SDFH", listed, re.M))
    described = {(instance, pin) for instance, pin, _ in points.values()}
    for instance, pin in sorted(changed - described):
        print(f"metal_patch: changed point {instance}/{pin} is mended upstream of its pin", flush=True)
    if new_registers != set(registers.values()):
        raise PatchError(f"new registers {sorted(new_registers)} differ from the described "
                         f"{sorted(registers.values())}")
    print(f"metal_patch: {len(changed)} changed points and {len(new_registers)} new registers in the patch "
          f"step's list", flush=True)

    if not arguments.def_path:
        synth_only(arguments, registers, gates, points)
        return
    layout = Layout(arguments.def_path)
    print(f"metal_patch: read {len(layout.components)} components and {len(layout.nets)} nets", flush=True)

    # Free spares by cluster: every input on the cluster's tie nets
    clusters = defaultdict(dict)
    for name, (master, x, y, _) in layout.components.items():
        match = CLUSTER.match(name)
        if match and match.group(2) in SPARE_KINDS:
            cluster, kind = match.groups()
            if master != SPARE_KINDS[kind]:
                raise PatchError(f"{name} is a {master}, not a {SPARE_KINDS[kind]}")
            clusters[cluster][kind] = (x, y)
    connections = defaultdict(dict)
    for net, members in layout.nets.items():
        for instance, pin in members:
            if CLUSTER.match(instance):
                connections[instance][pin] = net
    for cluster, kinds in clusters.items():
        for kind in list(kinds):
            ties = {f"{cluster}_lo", f"{cluster}_hi", f"{cluster}_d"}
            used = [f"{pin}={net}" for pin, net in connections[f"{cluster}_{kind}"].items() if net not in ties]
            if used:
                print(f"metal_patch: {cluster}_{kind} is in use ({', '.join(used)}), not free", flush=True)
                del kinds[kind]
    print(f"metal_patch: {len(clusters)} spare clusters", flush=True)

    def distance(cluster, point):
        x, y = clusters[cluster]["inv"] if "inv" in clusters[cluster] else next(iter(clusters[cluster].values()))
        return abs(x - point[0]) + abs(y - point[1])

    def centroid(instances):
        places = [layout.place(instance) for instance in instances]
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    taken = set()

    def nearest(kind, point, cluster=None):
        candidates = [c for c in clusters if kind in clusters[c] and (c, kind) not in taken
                      and (cluster is None or c == cluster)]
        if not candidates:
            raise PatchError(f"no free spare {kind}" + (f" in {cluster}" if cluster else ""))
        best = min(candidates, key=lambda c: (distance(c, point), c))
        taken.add((best, kind))
        return best

    # Place the register first, at the centroid of every pin that the change joins
    every = sorted({i for _, _, pins in gates for i in source_instances(pins)} |
                   {instance for instance, _, _ in points.values()})
    placed = {}
    register_cluster = {}
    for label in registers:
        cluster = nearest("flop", centroid(every))
        register_cluster[label] = cluster
        placed[label] = clusters[cluster]["flop"]
        print(f"metal_patch: register {label} is {cluster}_flop", flush=True)

    # Then each gate, near its own pins
    consumers = defaultdict(list)
    for label, kind, pins in gates:
        for source in pins.values():
            if source.startswith("gate:"):
                consumers[source[5:]].append(label)
    point_of_gate = {gate: instance for instance, _, gate in points.values()}
    gate_cluster = {}
    for label, kind, pins in gates:
        instances = list(source_instances(pins))
        if label in point_of_gate:
            instances.append(point_of_gate[label])
        places = [layout.place(instance) for instance in instances]
        for source in pins.values():
            if source.startswith(("gate:", "qn:")) and source.split(":", 1)[1] in placed:
                places.append(placed[source.split(":", 1)[1]])
        if not places:
            raise PatchError(f"gate {label} joins nothing placed")
        point = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        if kind == "reset":
            cluster = nearest("reset", point, cluster=next(iter(register_cluster.values())))
        else:
            cluster = nearest(kind, point)
        gate_cluster[label] = cluster
        placed[label] = clusters[cluster][kind]
        print(f"metal_patch: gate {label} ({kind}) is {cluster}_{kind}, "
              f"{distance(cluster, point) / 1000:.1f} um from its pins", flush=True)

    # The register's clock leaf, scan chain place and scan enable
    chains = []
    for line in Path(arguments.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, cell, edge, clock = line.split()
        chains.append([int(chain), int(position), instance, cell, edge, clock])
    register_links = {}
    for label, cluster in register_cluster.items():
        here = clusters[cluster]["flop"]
        leaf_registers = [(instance, net) for (instance, pin), net in layout.net_of.items()
                          if pin == "CLK" and re.match(r"clknet_leaf_\d+" + re.escape(arguments.clock_suffix) + "$", net)
                          and not CLUSTER.match(instance)]
        instance, leaf = min(leaf_registers, key=lambda item: (abs(layout.place(item[0])[0] - here[0]) +
                                                               abs(layout.place(item[0])[1] - here[1]), item[0]))
        neighbours = [entry for entry in chains if entry[5] == "core_clk" and entry[4] == "rise"
                      and not (layout.layers.get(layout.net(entry[2], "SI"), set()) - LOW_LAYERS)]
        follower = min(neighbours, key=lambda entry: (abs(layout.place(entry[2])[0] - here[0]) +
                                                      abs(layout.place(entry[2])[1] - here[1]), entry[2]))
        register_links[label] = {"leaf": leaf, "leaf_register": instance, "follower": list(follower)}
        print(f"metal_patch: {label} clock {leaf} (nearest register {instance}), scan chain {follower[0]} "
              f"ahead of position {follower[1]} ({follower[2]})", flush=True)

    # Resolve every source to a net of the layout and of the synthesized netlist
    netlist = Netlist(arguments.synth)
    synth_driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            synth_driver.setdefault((name, pin), net)

    # Both netlists in random simulation, to check that each tap of the layout carries the
    # function of its net in the synthesized netlist: the layout's repair remaps gates, so a
    # pin of an instance may sit on the complement of its old net
    if not arguments.layout_netlist or not arguments.liberty:
        raise PatchError("a layout needs --layout-netlist and --liberty, to check the taps")
    layout_text = [line for line in Path(arguments.layout_netlist).read_text().splitlines(keepends=True)
                   if not line.lstrip().startswith("assign ")]
    plain_copy = Path(arguments.tcl).parent / "start_netlist.v"
    plain_copy.parent.mkdir(parents=True, exist_ok=True)
    plain_copy.write_text("".join(layout_text))
    layout_netlist = Netlist(str(plain_copy))
    macros = macro_directions(arguments.lef)
    wanted = {cell for nl in (netlist, layout_netlist) for cell, _ in nl.instances.values()}
    cells = read_liberty(arguments.liberty, wanted - set(macros))
    netlist.link(cells, macros)
    layout_netlist.link(cells, macros)
    synth_sim = Simulator(netlist, cells, macros)
    layout_sim = Simulator(layout_netlist, cells, macros)

    def same_function(layout_net, synth_name):
        return np.array_equal(layout_sim.net(layout_net), synth_sim.net(synth_name))

    def checked(layout_net, synth_name):
        if not same_function(layout_net, synth_name):
            raise PatchError(f"the layout's net {layout_net} does not carry {synth_name} of the synthesized netlist")
        return layout_net

    def synth_net(instance, pin):
        if (instance, pin) not in synth_driver:
            raise PatchError(f"the synthesized netlist has no pin {instance}/{pin}")
        return synth_driver[(instance, pin)]

    # A copy of a signal: the layout net at its driver or at one of its loads in the synthesized
    # netlist, routed on M4 or below, nearest to the cluster
    synth_loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            synth_loads[net].append((name, pin))

    synth_driver_of = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L"):
                synth_driver_of[net] = (name, pin)

    # Follow buffers and inverter pairs in the layout, which keep a signal's function
    def layout_copies(seeds):
        polarity = {net: True for net in seeds}
        stack = list(seeds)
        while stack:
            net = stack.pop()
            for instance, pin in layout.nets.get(net, []):
                master = layout.components.get(instance, ("",))[0]
                if pin != "A" or not re.match(r"(INV|BUF|HB)", master):
                    continue
                output = layout.net_of.get((instance, "Y"))
                if output is None or output in polarity:
                    continue
                polarity[output] = polarity[net] != master.startswith("INV")
                stack.append(output)
        return set(polarity)

    def nearest_copy(net, cluster):
        here = clusters[cluster]["inv"]
        found = []
        pins = [pin for name in net.split(",") for pin in synth_loads.get(name, [])]
        for name in net.split(","):
            if name in synth_driver_of:
                pins.append(synth_driver_of[name])
        seeds = {layout.net_of[(instance, pin)] for instance, pin in pins
                 if (instance, pin) in layout.net_of and instance in layout.components}
        for layout_net in sorted(layout_copies(seeds)):
            if layout.layers.get(layout_net, set()) - LOW_LAYERS:
                continue
            if not same_function(layout_net, net.split(",")[0]):
                continue
            places = [layout.place(instance) for instance, _ in layout.nets[layout_net]
                      if instance in layout.components]
            if places:
                found.append((min(abs(x - here[0]) + abs(y - here[1]) for x, y in places), layout_net))
        if not found:
            raise PatchError(f"no copy of {net} in the layout is routed on M4 or below")
        return min(found)[1]

    def resolve(source, cluster):
        kind, _, value = source.partition(":")
        if kind in ("load", "drive"):
            instance, pin = value.rsplit("/", 1)
            return checked(layout.net(instance, pin), synth_net(instance, pin)), synth_net(instance, pin)
        if kind == "gate":
            return f"metal_{value}", f"metal_{value}"
        if kind == "qn":
            return f"metal_{value}_qn", f"metal_{value}_qn"
        if kind == "cut":
            instance, pin, _ = points[value]
            return checked(layout.net(instance, pin), synth_net(instance, pin)), synth_net(instance, pin)
        if kind == "copies":
            return nearest_copy(value, cluster), value.split(",")[0]
        if kind == "tie" and value == "hi":
            return f"{cluster}_hi", f"metal_tiehi_{cluster}"
        raise PatchError(f"unknown source {source}")

    operations = []
    patched_cells = []
    changed_nets = set()
    tie_cells = set()
    for label, kind, pins in gates:
        cluster = gate_cluster[label]
        instance = f"{cluster}_{kind}"
        synth_pins = {}
        for pin, source in sorted(pins.items()):
            layout_net, synth = resolve(source, cluster)
            old = connections[instance].get(pin)
            operations.append((instance, pin, layout_net))
            changed_nets.update({layout_net, old} - {None})
            synth_pins[pin] = synth
            if source == "tie:hi":
                tie_cells.add(cluster)
        output = "Y"
        if kind == "reset":
            register = next(iter(register_cluster))
            flop_d = f"{cluster}_d"
            synth_pins[output] = f"metal_{label}"
            if connections[instance].get("Y") != flop_d:
                raise PatchError(f"{instance}/Y does not drive {flop_d}")
        else:
            operations.append((instance, output, f"metal_{label}"))
            changed_nets.add(f"metal_{label}")
            synth_pins[output] = f"metal_{label}"
        patched_cells.append((instance, SPARE_KINDS[kind], synth_pins))

    # Points move to their gate's output
    point_nets = {}
    for label, (instance, pin, gate) in points.items():
        operations.append((instance, pin, f"metal_{gate}"))
        point_nets[(instance, pin)] = f"metal_{gate}"

    # The register: clock, scan and its output
    for label, cluster in register_cluster.items():
        links = register_links[label]
        here = clusters[cluster]["flop"]
        flop = f"{cluster}_flop"
        follower = links["follower"][2]
        scan_in = layout.net(follower, "SI")
        enables = [(abs(layout.place(instance)[0] - here[0]) + abs(layout.place(instance)[1] - here[1]), net)
                   for (instance, pin), net in layout.net_of.items()
                   if pin == "SE" and not CLUSTER.match(instance) and not (layout.layers.get(net, set()) - LOW_LAYERS)]
        scan_enable = min(enables)[1]
        for pin, net in (("CLK", links["leaf"]), ("SE", scan_enable), ("SI", scan_in), ("QN", f"metal_{label}_qn")):
            operations.append((flop, pin, net))
            changed_nets.update({net, connections[flop].get(pin)} - {None})
        operations.append((follower, "SI", f"metal_{label}_qn"))
        reset = f"{cluster}_reset"
        reset_label = next(g for g, k, _ in gates if k == "reset")
        register_name = registers[label]
        patched_cells.append((register_name, "DFFHQNx1_ASAP7_75t_R",
                              {"CLK": synth_net("u_cfg_status.u_registers.soft_hold$_SDFFE_PP0P_", "CLK"),
                               "D": f"metal_{reset_label}", "QN": f"metal_{label}_qn"}))
        # Renumber the chain with the new flop ahead of its follower
        chain_number, position = links["follower"][0], links["follower"][1]
        for entry in chains:
            if entry[0] == chain_number and entry[1] >= position:
                entry[1] += 1
        chains.append([chain_number, position, flop, "SDFHx1_ASAP7_75t_R", "rise", "core_clk"])
    for cluster in sorted(tie_cells):
        patched_cells.append((f"{cluster}_tiehi", "TIEHIx1_ASAP7_75t_R", {"H": f"metal_tiehi_{cluster}"}))
    for instance, pin, net in operations:
        old = layout.net_of.get((instance, pin))
        if old:
            changed_nets.add(old)
        changed_nets.add(net)

    # Patch for the layout session
    lines = ["# Generated by scripts/metal_patch.py (make metal-patch) from eco/metal_patch.txt; do not edit", ""]
    lines.append("set metal_connections {")
    for instance, pin, net in operations:
        lines.append(f"  {{{{{instance}}} {pin} {{{net}}}}}")
    lines.append("}")
    Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    write_patched(netlist, point_nets, patched_cells, arguments.patched)

    # Chain listing and changed nets
    chains.sort(key=lambda entry: (entry[0], entry[1]))
    chain_lines = ["# chain position instance cell edge clock"]
    chain_lines += [" ".join(str(item) for item in entry) for entry in chains]
    Path(arguments.chains_out).write_text("\n".join(chain_lines) + "\n")
    high = {net: sorted(layout.layers.get(net, set()) - {"M1", "M2", "M3", "M4"}) for net in changed_nets}
    Path(arguments.nets_out).write_text("\n".join(sorted(changed_nets)) + "\n")

    # Readable record
    report = ["Spares of the metal-only ECO", "============================", "",
              "Generated by scripts/metal_patch.py (make metal-patch) from eco/metal_patch.txt and the start",
              "layout. Do not edit.", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Label", "     - Spare", "     - Pins"]
    for label, kind, pins in gates:
        report += [f"   * - {label}", f"     - ``{gate_cluster[label]}_{kind}``",
                   "     - " + ", ".join(f"{pin} {resolve(source, gate_cluster[label])[0]}"
                                         for pin, source in sorted(pins.items()))]
    for label, cluster in register_cluster.items():
        links = register_links[label]
        report += [f"   * - {label}", f"     - ``{cluster}_flop``",
                   f"     - CLK {links['leaf']}, SE and SI of the chain ahead of ``{links['follower'][2]}`` "
                   f"(chain {links['follower'][0]}, position {links['follower'][1]})"]
    report += ["", f"Nets that the patch changes: {len(changed_nets)}. Of these, the start layout routes "
               f"{sum(1 for layers in high.values() if layers)} above M4:", ""]
    report += [f"- ``{net}`` ({', '.join(layers)})" for net, layers in sorted(high.items()) if layers] or ["- none"]
    report.append("")
    Path(arguments.report).write_text("\n".join(report))
    print(f"metal_patch: wrote {arguments.tcl} ({len(operations)} connections), {arguments.patched}, "
          f"{arguments.chains_out} and {arguments.report}; {len(changed_nets)} nets change, "
          f"{sum(1 for layers in high.values() if layers)} of them routed above M4", flush=True)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"metal_patch: FAIL {error}", file=sys.stderr)
        sys.exit(1)
