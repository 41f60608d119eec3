#!/usr/bin/env python3
# Module name prefix for a second RTL copy

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"prefix modules: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL folder with a prefix on every module and package name")
    parser.add_argument("source", help="folder of .sv files")
    parser.add_argument("target", help="folder for the renamed copy, emptied first")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    files = sorted(Path(args.source).glob("*.sv"))
    if not files:
        fail(f"no .sv files in {args.source}")
    texts = {path: path.read_text() for path in files}

    # collect the declared names
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    clashes = sorted(name for name in names if name.startswith(args.prefix))
    if clashes:
        fail(f"names that already carry the prefix: {', '.join(clashes)}")
    if not names:
        fail("no module or package declared")

    # Rename every whole-word use, which also renames any signal that shares a
    # module's name, consistently across the copy.
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    target = Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    for old in target.glob("*.sv"):
        old.unlink()
    uses = 0
    for path, text in texts.items():
        renamed, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
        uses += count
        left = [name for name in DECLARATION.findall(renamed) if not name.startswith(args.prefix)]
        if left:
            fail(f"{path.name}: declaration left without the prefix: {', '.join(left)}")
        (target / (args.prefix + path.name)).write_text(renamed)

    modules = sorted(names)
    print(f"prefixed {len(modules)} names ({uses} uses) in {len(files)} files from {args.source} into {target}")
    for name in modules:
        print(f"{name} {args.prefix}{name}")


if __name__ == "__main__":
    main()
