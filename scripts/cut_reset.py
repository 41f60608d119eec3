#!/usr/bin/env python3
"""Copy a netlist with the core reset pin cut off from its synchronizer

The four-state reset check of the final netlist must fail on a netlist whose
core reset never acts. This script writes such a copy: the asynchronous set of
the synchronizer's first stage and the asynchronous reset of its second stage
are tied to the tie-high net that already drives their other asynchronous pins,
so that core_rst_n reaches no register. Every other line is copied unchanged.
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = {"u_stage1": "SETN", "u_stage2": "RESETN"}
QUIET_PIN = {"u_stage1": "RESETN", "u_stage2": "SETN"}


def instance_pins(text, instance):
    """Return the span of the instance's pin list and its pins by name"""
    pattern = re.compile(r"\\" + re.escape(instance) + r"\s+\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"FAIL {len(matches)} instances named {instance}, expected one")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    return match, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--synchronizer", default="u_core_reset")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    cut = 0
    for stage, pin in STAGES.items():
        instance = f"{arguments.synchronizer}.{stage}"
        match, pins = instance_pins(text, instance)
        if pin not in pins or QUIET_PIN[stage] not in pins:
            raise SystemExit(f"FAIL {instance} has no {pin} or {QUIET_PIN[stage]} pin")
        high = pins[QUIET_PIN[stage]].strip()
        reset_net = pins[pin].strip()
        if high != "1'b1" and not re.search(r"TIEHI\w*\s+\S+\s+\(\.H\(" + re.escape(high) + r"\)\);", text):
            raise SystemExit(f"FAIL {instance}: {QUIET_PIN[stage]} is on {high}, which no tie-high cell drives")
        if high == reset_net:
            raise SystemExit(f"FAIL {instance}: {pin} already on {high}")
        body = match.group(0)
        new_body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({high})", body)
        text = text[:match.start()] + new_body + text[match.end():]
        print(f"{instance}: {pin} moved from {reset_net} to {high}")
        cut += 1
    if cut != len(STAGES):
        raise SystemExit("FAIL not every stage was cut")
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
