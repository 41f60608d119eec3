#!/usr/bin/env python3
"""Predicted against measured lane mismatch"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
EDGES = ("rise", "fall")
LANES = [f"adc_{carrier}_data[{bit}]" for carrier in "ab" for bit in range(16)]
FIGURES = ("mismatch_late_ps", "mismatch_early_ps")


class Failure(Exception):
    pass


def read_rows(path):
    try:
        lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Failure(f"{path} holds no header")
    rows = list(csv.DictReader(lines))
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise Failure(f"{path}: line {number} does not match the header")
    return rows


def figures(rows, path):
    found = {}
    for row in rows:
        key = (row.get("lane"), row.get("edge"), row.get("corner"))
        if key in found:
            raise Failure(f"{path} holds {' '.join(key)} twice")
        try:
            found[key] = tuple(float(row[name]) for name in FIGURES)
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: {key} has no numeric {' and '.join(FIGURES)}")
    return found


def worst(table):
    key, values = max(table.items(), key=lambda item: max(abs(value) for value in item[1]))
    value = max(values, key=abs)
    return value, f"{key[0]} {key[1]} at {key[2].upper()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--predicted", type=Path, required=True, help="lane_trim_mismatch.csv of the selection")
    parser.add_argument("--measured", type=Path, required=True, help="folder of capture_ss.csv and capture_ff.csv")
    args = parser.parse_args()

    try:
        predicted = figures(read_rows(args.predicted), args.predicted)
        measured = {}
        for corner in CORNERS:
            path = args.measured / f"capture_{corner}.csv"
            table = figures(read_rows(path), path)
            if any(key[2] != corner for key in table):
                raise Failure(f"{path} holds rows of another corner")
            measured.update(table)
        keys = [(lane, edge, corner) for lane in LANES for edge in EDGES for corner in CORNERS]
        for name, table in (("prediction", predicted), ("measurement", measured)):
            missing = [key for key in keys if key not in table]
            if missing:
                raise Failure(f"the {name} has no figures for {' '.join(missing[0])} and {len(missing) - 1} more")
    except Failure as error:
        print(f"FAIL  lane trim comparison: {error}")
        return 1

    differences = [measured[key][index] - predicted[key][index] for key in keys for index in range(len(FIGURES))]
    print(f"Compared {len(differences)} figures of {len(keys)} lane edges and corners")
    print("Predicted worst mismatch %+.1f ps (%s)" % worst({key: predicted[key] for key in keys}))
    print("Measured worst mismatch %+.1f ps (%s)" % worst({key: measured[key] for key in keys}))
    print(f"Measured less predicted: {min(differences):+.2f} to {max(differences):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
