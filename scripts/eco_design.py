#!/usr/bin/env python3
"""Design description of a rebuilt release"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"eco_design: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="rebuild folder, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    tree = Path(arguments.tree)

    # Read the rebuild's own description
    source = tree / "design.json"
    if not source.is_file():
        fail(f"no {source}")
    design = json.loads(source.read_text())

    # Point the RTL at the rebuild folder
    # The sign-off command reads every path of a design file from the project's root, so the
    # bench, test cases, specification and model stay the checkout's, which equal the rebuild's.
    for key in ("files", "inc"):
        moved = []
        for name in design.get(key) or []:
            if not name.startswith("rtl/"):
                fail(f"{source}: {key} entry {name} is not under rtl/")
            if not (tree / name).exists():
                fail(f"{source}: {key} entry {name} is missing from {tree}")
            moved.append(str(tree / name))
        design[key] = moved
    if not design["files"]:
        fail(f"{source}: no RTL files")

    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {arguments.out} names {len(design['files'])} RTL files in {tree}/rtl")


if __name__ == "__main__":
    main()
