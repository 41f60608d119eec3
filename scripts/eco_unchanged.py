#!/usr/bin/env python3
"""Clock trees and lanes compared across the functional ECO"""

import argparse
import re
import sys
from collections import defaultdict

SINKS = ("SDF", "DFF", "fake", "TAPCELL", "FILLER", "DECAP")
CLOCKS = ("bus_clk", "adc_a_clk", "adc_b_clk")
LANES = ("adc_a_data", "adc_b_data")


def fail(message):
    print(f"eco_unchanged: FAIL {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        fail(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        cells[match[1].replace("\\", "")] = (match[2], " ".join(match[3].split()))
    wiring = {}
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        name = match[1].replace("\\", "")
        head, _, routing = match[2].partition(" + ")
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wiring[name] = " ".join(routing.split())
    if not cells or not pins:
        fail(f"{path} holds no components or no nets")
    return cells, pins, wiring


def tree(cells, pins, root):
    """Cells and nets from a port through buffers, inverters and clock muxes, up to the sinks"""
    nets_of_inst = defaultdict(list)
    for net, members in pins.items():
        for inst, pin in members:
            nets_of_inst[inst].append((net, pin))
    seen_nets, seen_cells = set(), set()
    queue = [root]
    while queue:
        net = queue.pop()
        if net in seen_nets or net not in pins:
            continue
        seen_nets.add(net)
        for inst, pin in pins[net]:
            if inst == "PIN" or inst not in cells:
                continue
            master = cells[inst][0]
            if master.startswith(SINKS):
                continue
            if inst in seen_cells:
                continue
            seen_cells.add(inst)
            for other, other_pin in nets_of_inst[inst]:
                if other != net and other_pin in ("Y", "GCLK"):
                    queue.append(other)
    return seen_cells, seen_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    print(f"eco_unchanged: reading {arguments.start} and {arguments.eco}", flush=True)
    start = read_def(arguments.start)
    eco = read_def(arguments.eco)
    groups = {}
    for clock in CLOCKS:
        groups[f"{clock} tree"] = tree(start[0], start[1], clock)
    for lane in LANES:
        ports = sorted(net for net in start[1] if net.startswith(lane + "["))
        cells, nets = set(), set()
        for port in ports:
            found_cells, found_nets = tree(start[0], start[1], port)
            cells |= found_cells
            nets |= found_nets
        groups[f"{lane} lanes"] = (cells, nets)

    changed = 0
    print(f"{'group':<18} {'cells':>6} {'changed':>8} {'nets':>6} {'rewired':>8} {'rerouted':>9}")
    for name, (cells, nets) in groups.items():
        if not cells or not nets:
            fail(f"found no cells or nets for the {name}")
        moved = [cell for cell in cells if start[0][cell] != eco[0].get(cell)]
        rewired = [net for net in nets if sorted(start[1][net]) != sorted(eco[1].get(net, []))]
        rerouted = [net for net in nets if start[2][net] != eco[2].get(net)]
        changed += len(moved) + len(rewired)
        print(f"{name:<18} {len(cells):>6} {len(moved):>8} {len(nets):>6} {len(rewired):>8} {len(rerouted):>9}")
        for net in sorted(rerouted):
            print(f"  {name}: wires of {net} differ")
        for cell in sorted(moved):
            print(f"  {name}: cell {cell} differs")
    if changed:
        print(f"ECO UNCHANGED FAIL: {changed} cells or connections of the trees and lanes differ")
        sys.exit(1)
    print("ECO UNCHANGED PASS: no cell or connection of the trees and lanes differs")


if __name__ == "__main__":
    main()
