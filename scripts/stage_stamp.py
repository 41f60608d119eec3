#!/usr/bin/env python3
# Build stage stamps

import argparse
import hashlib
import os
import sys
from pathlib import Path


def fail(message):
    print(f"stage stamp: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Write a stage's input stamp when the hash of its inputs changes")
    parser.add_argument("stamp", help="stamp file of the stage's inputs")
    parser.add_argument("--after", action="append", default=[], help="stamp of a stage that this one reads")
    parser.add_argument("--file", action="append", default=[], help="input file")
    parser.add_argument("--text", action="append", default=[], help="input that is no file, such as a tool version")
    args = parser.parse_args()
    stage = Path(args.stamp).stem

    # List every input with its hash
    # A missing input stops the build, since a stamp without it could match a build that had it.
    lines = []
    for path in args.after:
        lines.append(f"after {path} {digest(path)}")
    for path in sorted(set(args.file)):
        lines.append(f"file {path} {digest(path)}")
    for text in args.text:
        if not text.strip():
            fail(f"an empty text input of stage {stage}, so a version or setting could not be read")
        lines.append("text " + " ".join(text.split()))
    body = "\n".join(lines) + "\n"
    content = body + f"sha256 {hashlib.sha256(body.encode()).hexdigest()}\n"

    # Keep the stamp and its date when nothing changed
    stamp = Path(args.stamp)
    try:
        old = stamp.read_text()
    except FileNotFoundError:
        old = None
    except OSError as error:
        fail(f"cannot read {stamp}: {error.strerror}")
    if old == content:
        print(f"stage {stage}: inputs unchanged")
        return
    if old is None:
        print(f"stage {stage}: no stamp yet, the stage runs")
    else:
        changed = sorted(set(content.splitlines()) - set(old.splitlines()))
        names = [line.split()[1] if not line.startswith("text ") else line[5:] for line in changed
                 if not line.startswith("sha256 ")]
        print(f"stage {stage}: inputs changed ({', '.join(names)}), the stage runs")

    # Write the new stamp in one step
    stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = stamp.with_name(stamp.name + ".partial")
    partial.write_text(content)
    os.replace(partial, stamp)


if __name__ == "__main__":
    main()
