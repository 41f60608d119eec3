#!/usr/bin/env python3
"""Scan check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
CHAIN_CLOCKS = ["adc_a_clk", "adc_b_clk", "bus_clk"] + ["core_clk"] * 13
CLOCK_PORTS = {"core_clk", "adc_a_clk", "adc_b_clk", "bus_clk"}
NON_SCAN_FLOPS = {
    f"u_{domain}_reset.u_stage{stage}" for domain in ("core", "adc_a", "adc_b", "bus") for stage in (1, 2)
}
BROKEN_CHAIN = 5
SCAN_ENABLE_FANOUT = 64
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1\b")
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_directions(folder):
    directions = {}
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise CheckError(f"no LEF files in {folder}")
    for path in files:
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return directions


def read_def(path):
    text = Path(path).read_text()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        raise CheckError(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.MULTILINE):
        masters[plain(match[1])] = match[2]
    pins_of_net = {}
    for entry in nets.split(";")[:-1]:
        head = re.search(r"^\s*- (\S+)", entry, re.MULTILINE)
        if not head:
            continue
        # Read the connections only, ahead of any routing of a routed layout
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split(" + ")[0])]
        pins_of_net[plain(head[1])] = pins
    if not masters or not pins_of_net:
        raise CheckError(f"{path} holds no components or no nets")
    return masters, pins_of_net


class Netlist:
    def __init__(self, masters, pins_of_net, directions):
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for net, pins in pins_of_net.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    continue
                self.net_of[(inst, pin)] = net
                master = masters.get(inst)
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                elif direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if unknown:
            raise CheckError(f"no LEF direction for {len(unknown)} pins, such as {sorted(unknown)[0]}")
        self.port_of_net = {net: pin for (inst, pin), net in self.net_of.items() if inst == "PIN"}
        self.pins_of_inst = defaultdict(list)
        for (inst, pin), net in self.net_of.items():
            self.pins_of_inst[inst].append((pin, net))

    def trace_back(self, net, through):
        """Follow a net back through cells whose masters match `through`, counting inverters."""
        inversions = 0
        for _ in range(64):
            if net in self.port_of_net and net not in self.driver:
                return ("PIN", self.port_of_net[net]), inversions
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            inst, pin = source
            master = self.masters[inst]
            if not through(master):
                return source, inversions
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            net = self.net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None, inversions


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_buffer_or_inverter(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def clock_domain(netlist, flop, cache):
    net = netlist.net_of.get((flop, "CLK"))
    if net is None:
        return None
    if net in cache:
        return cache[net]
    source, _ = netlist.trace_back(net, lambda m: is_buffer_or_inverter(m) or m.startswith("ICG"))
    domain = None
    if source and source[0] == "PIN":
        domain = source[1] if source[1] in CLOCK_PORTS else None
    elif source:
        mux, output = source
        for pin, mux_net in netlist.pins_of_inst[mux]:
            if pin == output:
                continue
            origin, _ = netlist.trace_back(mux_net, is_buffer)
            if origin and origin[0] == "PIN" and origin[1] in CLOCK_PORTS:
                domain = origin[1]
                break
    cache[net] = domain
    return domain


def read_chains(path):
    chains = defaultdict(list)
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise CheckError(f"{path}:{number}: expected six fields, found {len(words)}")
        chain, position = int(words[0]), int(words[1])
        if position != len(chains[chain]):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(words[2])
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def break_netlist(chains, netlist, broken):
    """Copy a netlist with the SI of one flop moved to its predecessor's SI net, so that one flop
    drops out of the chain."""
    chain = chains[BROKEN_CHAIN]
    position = len(chain) // 2
    target, skipped = chain[position], chain[position - 1]
    text = Path(netlist).read_text()

    def instance_span(name):
        start = text.find(f" \\{name} ")
        if start < 0:
            start = text.find(f" {name} ")
        if start < 0:
            raise CheckError(f"{netlist} has no instance {name}")
        return start, text.index(";", start)

    start, end = instance_span(skipped)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    start, end = instance_span(target)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not source or not pin:
        raise CheckError(f"{netlist}: no SI pin on {skipped} or {target}")
    rewired = text[start:start + pin.start()] + f".SI({source[1].strip()} )" + text[start + pin.end():end]
    Path(broken).write_text(text[:start] + rewired + text[end:])
    print(f"check_scan: wrote {broken}, where {target} (chain {BROKEN_CHAIN} position {position}) "
          f"takes the SI net of {skipped}")


def main(argv):
    parser = argparse.ArgumentParser(description="Check the scan flops and chains of a placed design.")
    parser.add_argument("def_file")
    parser.add_argument("chain_file")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--table", help="write each chain's length and inversion for the shift testbench")
    parser.add_argument("--spread", type=int, default=1,
                        help="largest difference in length between core_clk chains")
    parser.add_argument("--break-netlist", nargs=2, metavar=("NETLIST", "BROKEN"),
                        help="also write a copy of a Verilog netlist with one SI rewired, for the failing shift run")
    args = parser.parse_args(argv)

    failures = []

    # Read the layout and the listing
    print(f"check_scan: reading {args.def_file}", flush=True)
    directions = read_lef_directions(args.lef_folder)
    netlist = Netlist(*read_def(args.def_file), directions)
    chains = read_chains(args.chain_file)
    print(f"check_scan: {len(netlist.masters)} cells, {len(chains)} chains listed", flush=True)

    # Set the unused spare flops apart, which sit in no chain with every input tied; a spare that
    # a metal-only ECO made a register is listed in a chain and checked as any scan flop
    listed_flops = {flop for chain in chains.values() for flop in chain}
    spares = {inst for inst, master in netlist.masters.items()
              if inst.startswith(SPARE_PREFIX) and master.startswith("SDF") and inst not in listed_flops}
    for inst in sorted(spares):
        for pin in ("SE", "SI", "CLK"):
            source, _ = netlist.trace_back(netlist.net_of.get((inst, pin)), lambda master: False)
            if source is None or not netlist.masters.get(source[0], "").startswith("TIE"):
                failures.append(f"spare flop {inst} has {pin} from {source}, not from a tie cell")
    print(f"check_scan: {len(spares)} spare flops, each with SE, SI and CLK tied", flush=True)

    # Count the flops without scan
    scan_flops = {inst for inst, master in netlist.masters.items() if master.startswith("SDF")} - spares
    sequential = ("DFF", "DHL", "DLL", "SDF")
    non_scan = {inst for inst, master in netlist.masters.items() if master.startswith(sequential)} - scan_flops - spares
    print(f"check_scan: {len(scan_flops)} scan flops, {len(non_scan)} non-scan flops", flush=True)
    for inst in sorted(non_scan - NON_SCAN_FLOPS):
        failures.append(f"non-scan flop {inst} ({netlist.masters[inst]}) is not a reset synchronizer flop")
    for inst in sorted(NON_SCAN_FLOPS - non_scan):
        failures.append(f"reset synchronizer flop {inst} is missing or has become a scan flop")

    # scan_en reaches every scan flop and clock gate through a buffer tree, without inversion
    tree_cells, widest = 0, 0
    level = ["scan_en"]
    while level:
        following = []
        for net in level:
            widest = max(widest, len(netlist.loads[net]))
            for inst, pin in netlist.loads[net]:
                if is_buffer_or_inverter(netlist.masters[inst]):
                    following.append(netlist.net_of[(inst, "Y")])
                    tree_cells += 1
        level = following
    print(f"check_scan: scan_en tree of {tree_cells} buffers and inverters, widest net {widest} loads", flush=True)
    if widest > SCAN_ENABLE_FANOUT:
        failures.append(f"a net of the scan_en tree drives {widest} loads, more than {SCAN_ENABLE_FANOUT}")
    enabled = [inst for inst, master in netlist.masters.items()
               if master.startswith(("SDF", "ICG")) and inst not in spares]
    for inst in sorted(enabled):
        net = netlist.net_of.get((inst, "SE"))
        source, inverters = netlist.trace_back(net, is_buffer_or_inverter) if net else (None, 0)
        if source != ("PIN", "scan_en") or inverters % 2:
            failures.append(f"SE of {inst} comes from {source} through {inverters} inverters, not from scan_en")

    # Every scan flop sits in exactly one chain
    listed = [flop for chain in chains.values() for flop in chain]
    seen = set()
    for flop in listed:
        if flop in seen:
            failures.append(f"{flop} is listed twice")
        seen.add(flop)
        if flop not in scan_flops:
            failures.append(f"{flop} is listed but is no scan flop of the layout")
    for flop in sorted(scan_flops - seen):
        failures.append(f"scan flop {flop} is in no chain")
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains listed are {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Check domains, edges, ends and links chain by chain
    cache = {}
    table = []
    print(f"{'chain':>5} {'clock':<10} {'flops':>6} {'falling':>7} {'inverting':>9}")
    for chain in range(CHAINS):
        flops = [flop for flop in chains.get(chain, []) if flop in scan_flops]
        if not flops:
            failures.append(f"chain {chain} is empty")
            table.append((0, 0))
            continue
        clock = CHAIN_CLOCKS[chain]
        domains = defaultdict(int)
        for flop in flops:
            domains[clock_domain(netlist, flop, cache)] += 1
        for domain, count in domains.items():
            if domain != clock:
                failures.append(f"chain {chain} holds {count} flops of {domain or 'no domain'}, expected {clock}")

        edges = ["fall" if netlist.masters[flop].startswith("SDFL") else "rise" for flop in flops]
        falling = edges.count("fall")
        first_rise = edges.index("rise") if "rise" in edges else len(edges)
        if "fall" in edges[first_rise:]:
            failures.append(f"chain {chain} has a falling-edge flop after a rising-edge one")
        if SYNC_FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {chain} ends on synchronizer first stage {flops[-1]}")

        inversions = 0
        expected = ("PIN", f"scan_in[{chain}]")
        for position, flop in enumerate(flops):
            net = netlist.net_of.get((flop, "SI"))
            source, inverters = netlist.trace_back(net, is_buffer_or_inverter) if net else (None, 0)
            if source != expected:
                failures.append(f"chain {chain} position {position}: SI of {flop} comes from {source}, "
                                f"expected {expected}")
                break
            inversions += inverters + 1
            expected = (flop, "QN")
        out_net = netlist.net_of.get(("PIN", f"scan_out[{chain}]"))
        source, inverters = netlist.trace_back(out_net, is_buffer_or_inverter) if out_net else (None, 0)
        if source != expected:
            failures.append(f"chain {chain}: scan_out[{chain}] comes from {source}, expected {expected}")
        inversions += inverters
        table.append((len(flops), inversions % 2))
        print(f"{chain:>5} {clock:<10} {len(flops):>6} {falling:>7} {'yes' if inversions % 2 else 'no':>9}",
              flush=True)

    core_lengths = [length for (length, _), clock in zip(table, CHAIN_CLOCKS) if clock == "core_clk"]
    if core_lengths and max(core_lengths) - min(core_lengths) > args.spread:
        failures.append(f"core_clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    # Write the table only for chains that pass, so that make does not take a failed check as done
    if args.table and not failures:
        lines = [f"{length:04x}{inverting:04x}" for length, inverting in table]
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(lines) + "\n")
        print(f"check_scan: wrote {args.table}")

    if args.break_netlist:
        break_netlist(chains, *args.break_netlist)

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... and {len(failures) - 50} more")
    print("SCAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (CheckError, OSError, ValueError) as error:
        print(f"check_scan: {error}")
        print("SCAN CHECK FAIL")
        sys.exit(2)
