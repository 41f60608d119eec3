#!/usr/bin/env python3
# Hold cell table

import argparse
import csv
import hashlib
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# Stages in flow order: name, stage database listed, label, logs whose hold counts the new cells
# must match, and mode
# The shift ECO writes its cells into the routed ECO's database, under the name shift_hold_<N>.
STAGES = [
    ("place", "place", "placement repair", ["3_6_place_repair_timing.log"], "func"),
    ("post_cts", "post_cts", "clock tree stage", ["4_1_cts.log"], "func"),
    ("shift_hold", "shift_hold", "shift hold repair", ["4_2_shift_hold.log"], "shift"),
    ("cts_setup", "cts_setup", "func setup repair", ["4_3_cts_setup.log", "4_4_spares.log"], "func"),
    ("grt", "grt", "global route repair", ["5_1_grt.log"], "func"),
    ("eco", "eco", "routed ECO", ["5_4_eco.log"], "func"),
    ("eco_shift", "eco", "routed shift ECO", ["5_6_eco_shift.log", "5_8_eco_shift.log"], "shift"),
]
SHIFT_ECO_PREFIX = "shift_hold_"

# Lines that show a step ended, for a log that counts no hold buffers
LOG_ENDS = {
    "3_6_place_repair_timing.log": r"write_db \S*3_6_place_repair_timing\.odb",
    "4_1_cts.log": r"write_db \S*4_1_cts\.odb",
    "4_2_shift_hold.log": r"Shift hold: wrote 4_cts\.odb",
    "4_3_cts_setup.log": r"Func setup: wrote 4_cts\.odb",
    "4_4_spares.log": r"Spares: (wrote 4_cts\.odb|none in this release's flow)",
    "5_1_grt.log": r"write_db \S*5_1_grt\.odb",
    "5_4_eco.log": r"ECO: wrote 5_4_eco\.odb",
    "5_6_eco_shift.log": r"Shift ECO: wrote 5_4_eco\.odb",
    "5_8_eco_shift.log": r"Shift ECO: wrote 5_4_eco\.odb",
}

# Flow settings that say what each stage repairs to, as the flow resolves them
SETTINGS = ["FLOW_RELEASE", "PLACE_REPAIR_HOLD", "HOLD_SLACK_MARGIN", "HOLD_REPAIR_MISSED_ONLY", "SHIFT_HOLD_MARGIN",
            "SHIFT_HOLD_PORTS", "FLOW_SPARES", "ECO_HOLD_MARGIN", "REGISTER_VT_RECOVERY", "SHIFT_ECO_HOLD_MARGIN"]
SWITCHES = ["PLACE_REPAIR_HOLD", "HOLD_REPAIR_MISSED_ONLY", "FLOW_SPARES", "REGISTER_VT_RECOVERY"]
# Ports that the shift hold repair times, a switch for all of them or a list of input ports
PORT_LIST = "SHIFT_HOLD_PORTS"

# Files that the shift hold repair runs again from this checkout
RERUN_FILES = ["flow/shift_hold.tcl", "flow/config.mk", "tools/flow.mk", "constraints/shift.sdc"]

# Cells that the flow adds under names of its own and that are no hold cells
NOT_HOLD_PREFIXES = ("spare_", "sram_clock")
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


def logged_counts(logs, names, optional):
    inserted = 0
    removed = 0
    for name in names:
        if name in optional and not (logs / name).exists():
            print(f"hold table: no {name}, which a flow without that step lacks")
            continue
        try:
            text = (logs / name).read_text()
        except OSError as error:
            raise Failure(f"cannot read {logs / name}: {error.strerror}")
        found = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        found += [int(count) for count in re.findall(r"Shift ECO: (\d+) hold cells", text)]
        quiet = re.search(r"nothing to change|No hold violations found", text)
        ended = re.search(LOG_ENDS[name], text)
        if not found and not quiet and not ended:
            raise Failure(f"{logs / name} neither counts hold buffers, nor says that nothing changed, "
                          f"nor shows that its step ended")
        inserted += sum(found)
        removed += sum(int(count) for count in re.findall(r"Removed (\d+) buffers", text))
    return inserted, removed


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


def read_settings(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = dict(re.findall(r"^(\w+): *(.*?)\s*$", text, re.M))
    settings = {}
    for name in SETTINGS:
        value = found.get(name, "")
        if name == PORT_LIST:
            if not re.fullmatch(r"[\w ]*", value):
                raise Failure(f"the flow sets {name} to {value}, neither 0, 1 nor a list of port names ({path})")
            settings[name] = value.split()
            continue
        if not value:
            raise Failure(f"the flow sets no {name} ({path})")
        try:
            number = float(value)
        except ValueError:
            raise Failure(f"the flow sets {name} to {value}, which is not a number ({path})")
        if name in SWITCHES and number not in (0, 1):
            raise Failure(f"the flow sets {name} to {value}, neither 0 nor 1 ({path})")
        settings[name] = value if name == "FLOW_RELEASE" else number
    return settings


# Compare with the settings that the layout's stage stamps took from its make command line
def check_stamps(folder, settings):
    stamps = sorted(Path(folder).glob("*.done"))
    if not stamps:
        raise Failure(f"{folder} holds no stage stamp, so the layout's settings cannot be compared")
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            if not line.startswith("text settings"):
                continue

            # Read NAME=VALUE pairs, where a list value goes on up to the next pair
            given = {}
            name = None
            for word in line.split()[2:]:
                if re.match(r"\w+=", word):
                    name, value = word.split("=", 1)
                    given[name] = [value] if value else []
                elif name:
                    given[name].append(word)

            for name, words in given.items():
                if name not in settings:
                    continue
                ours = settings[name]
                if name == PORT_LIST:
                    same = words == ours
                elif name == "FLOW_RELEASE":
                    same = words == [ours]
                else:
                    same = len(words) == 1 and re.fullmatch(r"[-+.\d]+", words[0]) and float(words[0]) == ours
                if not same:
                    shown = " ".join(ours) if name == PORT_LIST else ours
                    raise Failure(f"the layout was built with {name}={' '.join(words)} ({stamp}), "
                                  f"the table reads {shown}")

    # Note the files of the shift hold repair that changed since the layout was built
    # A changed file need not change the repair, and a repair that differs fails the log count.
    hashes = {}
    for stamp in stamps:
        hashes.update(re.findall(r"^file (\S+) (\w+)$", stamp.read_text(), re.M))
    changed = [name for name in RERUN_FILES if name in hashes and hashes[name] != digest(name)]
    if changed:
        print(f"hold table: note that {', '.join(changed)} changed since the layout was built")


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def ps(value):
    return f"{value:g} ps"


def repairs(stage, settings):
    hold = settings["HOLD_SLACK_MARGIN"]
    missed_only = settings["HOLD_REPAIR_MISSED_ONLY"]
    ends = "ends under it only" if missed_only else "pads ends above it"
    if stage == "place":
        if not settings["PLACE_REPAIR_HOLD"]:
            return "setup only"
        return "setup, hold to 0 ps (no margin given), pads ends above it"
    if stage in ("post_cts", "grt"):
        return f"setup, hold to {ps(hold)} (HOLD_SLACK_MARGIN), {ends}"
    if stage == "shift_hold":
        ports = settings[PORT_LIST]
        if ports in ([], ["0"]):
            paths = "register paths only"
        elif ports == ["1"]:
            paths = "ports included"
        else:
            paths = f"register paths and inputs {', '.join(ports)}"
        return f"hold to {ps(settings['SHIFT_HOLD_MARGIN'])} (SHIFT_HOLD_MARGIN), {paths}"
    if stage == "cts_setup":
        if not missed_only:
            return "setup, no hold margin given"
        return f"setup, hold to {ps(hold)} (HOLD_SLACK_MARGIN), {ends}"
    if stage == "eco":
        text = f"setup, hold to {ps(settings['ECO_HOLD_MARGIN'])} (ECO_HOLD_MARGIN), {ends}"
        if settings["REGISTER_VT_RECOVERY"]:
            text += ", then LVT registers back to RVT"
        return text
    if stage == "eco_shift":
        return f"one hold cell at each end under {ps(settings['SHIFT_ECO_HOLD_MARGIN'])} (SHIFT_ECO_HOLD_MARGIN)"
    raise Failure(f"no repair is known for stage {stage}")


def is_repair_cell(name):
    return name.startswith("hold") or name.startswith(SHIFT_ECO_PREFIX)


def is_flow_cell(name):
    return name.startswith(tuple(prefix for prefix, _ in FLOW_CELLS))


def count(value):
    return f"{value:,}"


def build(args):
    folder = Path(args.folder)
    logs = Path(args.logs)
    settings = read_settings(args.settings)
    check_stamps(args.stamps, settings)
    # Layouts of release 1.3's flow were built before the spares step existed
    optional = set() if settings["FLOW_SPARES"] else {"4_4_spares.log"}

    # Stage of every hold cell, from the first database that holds it
    stage_of = {}
    stage_rows = []
    seen = set()
    listings = {}
    for stage, listing, label, log_names, mode in STAGES:
        lost = set()
        if listing not in listings:
            rows = read_rows(folder / f"hold_stage_{listing}.csv")
            names = {row["cell"] for row in rows}
            others = sorted(name for name in names if name.startswith(NOT_HOLD_PREFIXES))
            if others:
                raise Failure(f"hold_stage_{listing}.csv lists {len(others)} spare or SRAM clock cells, "
                              f"for example {others[0]}")
            lost = seen - names
            listings[listing] = names - seen
            seen = names

        # Split the routed ECO's database between the func and shift ECOs by name
        new = listings[listing]
        if listing == "eco":
            shift_eco = stage == "eco_shift"
            new = {name for name in new if name.startswith(SHIFT_ECO_PREFIX) == shift_eco}

        # Check the inserted and removed hold buffers against the logs
        # A repair may take out buffers, hold buffers of earlier stages among them, and may size a
        # port buffer into a hold buffer cell or back; the logs count neither by kind.
        repair_new = {name for name in new if is_repair_cell(name)}
        flow_new = {name for name in new if is_flow_cell(name)}
        sized_new = new - repair_new - flow_new
        logged, removed = logged_counts(logs, log_names, optional)
        if logged != len(repair_new):
            raise Failure(f"{label}: the logs count {logged} hold buffers, the database adds {len(repair_new)}")
        lost_buffers = sorted(name for name in lost if is_repair_cell(name))
        if len(lost_buffers) > removed:
            raise Failure(f"{len(lost_buffers)} hold buffers of an earlier stage are missing after the {label}, "
                          f"whose logs remove {removed} buffers, for example {lost_buffers[0]}")
        print(f"hold table: {label}: {len(new)} new hold cells, {logged} hold buffers as logged, "
              f"{len(sized_new)} sized into hold cells, {len(lost)} taken out")
        for name in new:
            stage_of[name] = stage
        stage_rows.append((label, mode, repairs(stage, settings), len(repair_new), len(sized_new), len(flow_new),
                           len(lost)))
    final = read_rows(folder / "hold_stage_final.csv")
    final_names = {row["cell"] for row in final}
    if final_names != seen:
        raise Failure(f"the final database has {len(final_names)} hold cells, the last stage {len(seen)}")
    masters = {row["cell"]: row["master"] for row in final}
    labels = {stage: label for stage, _, label, _, _ in STAGES}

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
        f"{args.layout_run} with the settings of flow release {settings['FLOW_RELEASE']}, from the stage "
        f"databases and logs of that layout and the hold paths of scripts/hold_paths.tcl on its final DEF with "
        f"the parasitics of {args.spef}. Do not edit by hand.",
        78, subsequent_indent="   ",
        break_long_words=False, break_on_hyphens=False)
    summary = textwrap.fill(
        f"The final layout of run {args.layout_run} holds {count(total)} hold cells "
        f"({', '.join(f'{count(vt[suffix])} {vt_names[suffix]}' for suffix in ('R', 'L', 'SL') if vt[suffix])}). "
        f"Without them, the worst hold path through them would miss in mode func at SS for "
        f"{count(misses_total[('func', 'ss')])}, at FF for {count(misses_total[('func', 'ff')])}, and in mode "
        f"shift at SS for {count(misses_total[('shift', 'ss')])} and at FF for "
        f"{count(misses_total[('shift', 'ff')])} of them. The stages inserted "
        f"{count(sum(row[3] for row in stage_rows))} hold buffers, sized {count(sum(row[4] for row in stage_rows))} "
        f"other cells into hold buffer cells and took {count(sum(row[6] for row in stage_rows))} hold cells out "
        f"again.", 78, break_long_words=False, break_on_hyphens=False)
    stage_table = list_table(
        ["Stage", "Mode timed", "Repairs", "Hold buffers", "Sized into hold cells", "Flow's own hold cells",
         "Taken out"],
        [[*row[:3], *(count(value) for value in row[3:])] for row in stage_rows] +
        [["all stages", "", "", *(count(sum(row[index] for row in stage_rows)) for index in range(3, 7))]])
    class_table = list_table(
        ["Path class", "Hold cells", "Inserted by", "Would miss without them, func SS / FF, shift SS / FF",
         "Would meet everywhere", "Worst without them", "Hold required after launch (ps)",
         "Data path without the cells (ps)"], class_rows)
    lines = [stamp, "", summary, "", *stage_table, "", *class_table]
    record.write_text(replace_block(text, "hold-cells", lines, record))
    print(f"hold table: {total} hold cells in {len(classes)} classes, written into {record}")


def show_settings(args):
    settings = read_settings(args.settings)
    check_stamps(args.stamps, settings)
    print(f"hold table: settings of flow release {settings['FLOW_RELEASE']}")
    for stage, _, label, _, _ in STAGES:
        print(f"hold table: {label}: {repairs(stage, settings)}")


def main():
    parser = argparse.ArgumentParser(description="Table of the hold cells by stage, mode, corner and path class")
    parser.add_argument("--settings", required=True, help="flow settings as the flow's print targets give them")
    parser.add_argument("--stamps", required=True, help="stage stamp folder of the measured layout")
    parser.add_argument("--settings-only", action="store_true", help="check the settings and stop")
    parser.add_argument("--folder", help="folder of hold_stage_*.csv and hold_paths_*.csv")
    parser.add_argument("--logs", help="log folder of the measured layout")
    parser.add_argument("--record", help="document with the generated block hold-cells")
    parser.add_argument("--spef", help="parasitics that the hold paths were timed with")
    parser.add_argument("--run")
    parser.add_argument("--layout-run")
    args = parser.parse_args()
    if not args.settings_only:
        needed = ("folder", "logs", "record", "spef", "run", "layout_run")
        missing = [name for name in needed if not getattr(args, name)]
        if missing:
            parser.error("the table needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    try:
        if args.settings_only:
            show_settings(args)
        else:
            build(args)
    except Failure as error:
        print(f"hold table: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
