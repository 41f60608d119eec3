#!/usr/bin/env python3
# Hold cell table

import argparse
import csv
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# Stages in flow order: name, label, logs whose hold counts the database must match, mode,
# and the hold margin that the stage repairs to, as a setting of flow/config.mk or a text
STAGES = [
    ("place", "placement repair", ["3_6_place_repair_timing.log"], "func", "none given (0 ps)"),
    ("post_cts", "clock tree stage", ["4_1_cts.log"], "func", "HOLD_SLACK_MARGIN"),
    ("shift_hold", "shift hold repair", ["4_2_shift_hold.log"], "shift", "SHIFT_HOLD_MARGIN"),
    ("cts_setup", "func setup repair", ["4_3_cts_setup.log"], "func", "none asked (setup repair)"),
    ("grt", "global route repair", ["5_1_grt.log"], "func", "HOLD_SLACK_MARGIN"),
    ("eco", "routed ECOs", ["5_4_eco.log", "5_6_eco_shift.log"], "func, shift", "SHIFT_ECO_HOLD_MARGIN"),
]
SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
FLOW_CELLS = [("lane_delay_", "ADC lane delay (flow/lane_delay.tcl)"), ("lane_trim_", "ADC lane trim (flow/lane_delay.tcl)"),
              ("reset_delay_", "reset bypass delay (flow/reset_delay.tcl)")]
MACROS = ("fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64")


class Failure(Exception):
    pass


def read_rows(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def logged_hold_cells(logs, names):
    total = 0
    for name in names:
        try:
            text = (logs / name).read_text()
        except OSError as error:
            raise Failure(f"cannot read {logs / name}: {error.strerror}")
        found = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        found += [int(count) for count in re.findall(r"Shift ECO: (\d+) hold cells", text)]
        quiet = re.search(r"nothing to change|No hold violations found", text)
        if not found and not quiet:
            raise Failure(f"{logs / name} neither counts hold buffers nor says that nothing changed")
        total += sum(found)
    return total


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


CLASSES = ["scan-chain hop", "scan input port (scan_in)", "memory-bus input port (mbus_in)",
           "memory-bus stage to stage", "SRAM input pins", "SRAM read data", "ADC FIFO to core read registers",
           "short data paths", "east input ports (cfg_valid, cfg_data, sts_ready)", "other input ports",
           "output ports", "ADC lane delay (flow/lane_delay.tcl)", "ADC lane trim (flow/lane_delay.tcl)",
           "reset bypass delay (flow/reset_delay.tcl)", "on no endpoint's worst hold path"]


def path_class(cell, row):
    for prefix, label in FLOW_CELLS:
        if cell.startswith(prefix):
            return label
    if row is None:
        return "on no endpoint's worst hold path"
    start, end = row["start"].replace("\\", ""), row["end"].replace("\\", "")
    start_cell, end_cell = instance_of(start), instance_of(end)
    if row["end_master"] in MACROS:
        return "SRAM input pins"
    if row["start_master"] in MACROS:
        return "SRAM read data"
    if "/" not in start:
        port = re.sub(r"\[\d+\]$", "", start)
        if port == "scan_in":
            return "scan input port (scan_in)"
        if port == "mbus_in":
            return "memory-bus input port (mbus_in)"
        if port in ("cfg_valid", "cfg_data", "sts_ready"):
            return "east input ports (cfg_valid, cfg_data, sts_ready)"
        return "other input ports"
    if "/" not in end:
        return "output ports"
    if end.endswith("/SI"):
        return "scan-chain hop"
    if start_cell.startswith("u_mbus_pipe.stage1") and end_cell.startswith("u_mbus_pipe.stage2"):
        return "memory-bus stage to stage"
    if re.match(r"u_capture_[ab]\.u_(fifo|write)\.", start_cell) and re.match(r"u_capture_[ab]\.u_read\.", end_cell):
        return "ADC FIFO to core read registers"
    return "short data paths"


def median(values):
    return f"{statistics.median(values):.1f}" if values else "n/a"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def replace_block(text, name, lines, record):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        raise Failure(f"{record} lacks the lines '{begin}' and '{end}'")
    return text[:start] + "\n".join([begin, "", *lines, "", end]) + text[stop + len(end):]


def flow_settings(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return dict(re.findall(r"^export (\w+) = (\S+)$", text, re.M))


def count(value):
    return f"{value:,}"


def build(args):
    folder = Path(args.folder)
    logs = Path(args.logs)
    settings = flow_settings(args.config)

    # Stage of every hold cell, from the first database that holds it
    stage_of = {}
    stage_rows = []
    seen = set()
    for stage, label, log_names, mode, margin in STAGES:
        listing = read_rows(folder / f"hold_stage_{stage}.csv")
        names = {row["cell"] for row in listing}
        lost = seen - names
        if lost:
            raise Failure(f"{len(lost)} hold cells of an earlier stage are missing after the {label}, "
                          f"for example {sorted(lost)[0]}")
        new = names - seen
        repair_new = {name for name in new if name.startswith("hold")}
        logged = logged_hold_cells(logs, log_names)
        if logged != len(repair_new):
            raise Failure(f"{label}: the logs count {logged} hold buffers, the database adds {len(repair_new)}")
        print(f"hold table: {label}: {len(new)} new hold cells, {logged} as logged")
        for name in new:
            stage_of[name] = stage
        if margin in settings:
            margin = f"{margin} = {settings[margin]} ps"
        elif margin.isupper():
            raise Failure(f"{args.config} does not set {margin}")
        stage_rows.append((label, mode, margin, len(repair_new), len(new) - len(repair_new)))
        seen = names
    final = read_rows(folder / "hold_stage_final.csv")
    final_names = {row["cell"] for row in final}
    if final_names != seen:
        raise Failure(f"the final database has {len(final_names)} hold cells, the last stage {len(seen)}")
    masters = {row["cell"]: row["master"] for row in final}
    labels = {stage: label for stage, label, _, _, _ in STAGES}

    # Worst path through each cell in each mode and corner
    paths = defaultdict(dict)
    for mode, corner in SESSIONS:
        rows = read_rows(folder / f"hold_paths_{mode}_{corner}.csv")
        for row in rows:
            for field in ("slack_ps", "cells_ps", "launch_ps", "arrival_ps", "required_ps"):
                row[field] = float(row[field])
            row["need_ps"] = row["slack_ps"] - row["cells_ps"]
            old = paths[row["cell"]].get((mode, corner))
            if old is None or row["need_ps"] < old["need_ps"]:
                paths[row["cell"]][(mode, corner)] = row
        print(f"hold table: {len(rows)} path rows in mode {mode} at {corner.upper()}")
    unknown = set(paths) - final_names
    if unknown:
        raise Failure(f"{len(unknown)} cells on hold paths are not hold cells of the final database")

    # Class each cell by its worst path, the one that would keep least slack without the cells
    classes = defaultdict(list)
    for cell in sorted(final_names):
        sessions = paths.get(cell, {})
        worst = min(sessions, key=lambda key: sessions[key]["need_ps"]) if sessions else None
        name = path_class(cell, sessions[worst] if worst else None)
        if name not in CLASSES:
            raise Failure(f"{cell} falls in class {name}, which the table does not list")
        classes[name].append((cell, worst, sessions))

    class_rows = []
    misses_total = Counter()
    for name in CLASSES:
        members = classes.get(name, [])
        by_stage = Counter(stage_of[cell] for cell, _, _ in members)
        misses = Counter()
        met = 0
        for _, _, sessions in members:
            missed = [key for key, row in sessions.items() if row["need_ps"] < 0]
            misses.update(missed)
            met += bool(sessions) and not missed
        misses_total.update(misses)
        worst_rows = [sessions[worst] for _, worst, sessions in members if worst]
        requirement = [row["required_ps"] - row["launch_ps"] for row in worst_rows]
        without = [row["arrival_ps"] - row["launch_ps"] - row["cells_ps"] for row in worst_rows]
        worst_at = Counter(f"{worst[0]} {worst[1].upper()}" for _, worst, _ in members if worst)
        class_rows.append([
            name, count(len(members)),
            ", ".join(f"{labels[stage]} {count(n)}" for stage, n in by_stage.most_common()) or "none",
            " / ".join(count(misses[key]) for key in SESSIONS) if worst_rows else "n/a",
            count(met) if worst_rows else "n/a",
            ", ".join(f"{session} {count(n)}" for session, n in worst_at.most_common()) or "n/a",
            median(requirement), median(without)])
    total = len(final_names)
    vt = Counter(master.rsplit("_", 1)[-1] for master in masters.values())
    vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

    # Write the block
    record = Path(args.record)
    try:
        text = record.read_text()
    except OSError as error:
        raise Failure(f"cannot read {record}: {error.strerror}")
    stamp = textwrap.fill(
        f".. Generated by scripts/hold_table.py (make hold-cells), run {args.run} on the layout of run "
        f"{args.layout_run}, from the stage databases and logs of that layout and the hold paths of "
        f"scripts/hold_paths.tcl on its final DEF with the parasitics of {args.spef}. Do not edit by hand.",
        78, subsequent_indent="   ",
        break_long_words=False, break_on_hyphens=False)
    summary = textwrap.fill(
        f"The final layout of run {args.layout_run} holds {count(total)} hold cells "
        f"({', '.join(f'{count(vt[suffix])} {vt_names[suffix]}' for suffix in ('R', 'L', 'SL') if vt[suffix])}). "
        f"Without them, the worst hold path through them would miss in mode func at SS for "
        f"{count(misses_total[('func', 'ss')])}, at FF for {count(misses_total[('func', 'ff')])}, and in mode "
        f"shift at SS for {count(misses_total[('shift', 'ss')])} and at FF for "
        f"{count(misses_total[('shift', 'ff')])} of them.", 78, break_long_words=False, break_on_hyphens=False)
    stage_table = list_table(
        ["Stage", "Mode timed", "Hold margin", "Hold buffers", "Flow's own hold cells"],
        [[label, mode, margin, count(buffers), count(other)] for label, mode, margin, buffers, other in stage_rows] +
        [["all stages", "", "", count(sum(row[3] for row in stage_rows)), count(sum(row[4] for row in stage_rows))]])
    class_table = list_table(
        ["Path class", "Hold cells", "Inserted by", "Would miss without them, func SS / FF, shift SS / FF",
         "Would meet everywhere", "Worst without them", "Hold required after launch (ps)",
         "Data path without the cells (ps)"], class_rows)
    lines = [stamp, "", summary, "", *stage_table, "", *class_table]
    record.write_text(replace_block(text, "hold-cells", lines, record))
    print(f"hold table: {total} hold cells in {len(classes)} classes, written into {record}")


def main():
    parser = argparse.ArgumentParser(description="Table of the hold cells by stage, mode, corner and path class")
    parser.add_argument("--folder", required=True, help="folder of hold_stage_*.csv and hold_paths_*.csv")
    parser.add_argument("--logs", required=True, help="log folder of the measured layout")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with the hold margins")
    parser.add_argument("--record", required=True, help="document with the generated block hold-cells")
    parser.add_argument("--spef", required=True, help="parasitics that the hold paths were timed with")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout-run", required=True)
    args = parser.parse_args()
    try:
        build(args)
    except Failure as error:
        print(f"hold table: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
