#!/usr/bin/env python3
"""Design description of a rebuilt release"""

import argparse
import json
import re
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
    # The sign-off command reads every path of a design file from the project's root, so each
    # path that the rebuild holds is given inside it; the specification stays the checkout's.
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

    # Take the bench, its test cases and the model from the rebuild too, since a later release
    # changed them
    bench = design.get("bench") or {}
    data = list(bench.get("data") or [])
    for key in ("files", "inc", "data"):
        moved = []
        for name in bench.get(key) or []:
            if not (tree / name).exists():
                fail(f"{source}: bench {key} entry {name} is missing from {tree}")
            moved.append(str(tree / name))
        bench[key] = moved

    # The sign-off command runs the bench from the project's root, so a bench file that names a
    # test case folder from there is written beside the rebuild with the folder inside it
    if data:
        pattern = re.compile('"(' + "|".join(re.escape(str(Path(name))) for name in data) + ')(?=[/"])')
        copies = tree / "design_bench"
        bench_files = []
        for name in bench["files"]:
            text = Path(name).read_text()
            moved_text = pattern.sub(lambda match: f'"{tree / match.group(1)}', text)
            if moved_text != text:
                copies.mkdir(exist_ok=True)
                copy = copies / Path(name).name
                copy.write_text(moved_text)
                print(f"eco_design: {copy} reads its test cases from {tree}")
                name = str(copy)
            bench_files.append(name)
        bench["files"] = bench_files
    if design.get("model"):
        if not (tree / design["model"]).exists():
            fail(f"{source}: model {design['model']} is missing from {tree}")
        design["model"] = str(tree / design["model"])

    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {arguments.out} names {len(design['files'])} RTL files, the bench, its test cases"
          f" and the model in {tree}")


if __name__ == "__main__":
    main()
