#!/usr/bin/env python3
"""Measurement reports"""

import argparse
import csv
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

from speed_grade import PERIODS_PS, describe, grade_of, name as grade_name

CORNERS = ("ss", "ff")
LANE_MISMATCH_PS = 40.0
GRAY_SPREAD_PS = 500.0
POINTER_BITS = 4
INSERTION_PS = 380.0
SKEW_PS = 60.0
BUS_MEAN_PS = (350.0, 400.0)
SLVT_SHARE_PCT = 25.0
LANES = [f"adc_{carrier}_data[{bit}]" for carrier in "ab" for bit in range(16)]
CAPTURE_ROWS = [(lane, edge) for lane in LANES for edge in ("rise", "fall")]
MODES = ("func", "shift")
INTERFACES = [
    ("func", "ADC A lanes", "adc_a_clk"),
    ("func", "ADC B lanes", "adc_b_clk"),
    ("func", "configuration", "core_clk"),
    ("func", "status", "core_clk"),
    ("func", "soft bits", "core_clk"),
    ("func", "memory bus in", "bus_clk"),
    ("func", "memory bus out", "bus_clk"),
    ("func", "scan chain 0", "adc_a_clk"),
    ("func", "scan chain 1", "adc_b_clk"),
    ("func", "scan chain 2", "bus_clk"),
    ("func", "scan chains 3 to 15", "core_clk"),
    ("shift", "scan shift", "scan_clk"),
]
BUS_NEIGHBOUR_PS = 380.0
MACRO_CORNERS = ("ss", "tt", "ff")
MACRO_CLOCK_PINS = (
    [(f"u_calibrator.u_sample_capture.g_macro[{index}].u_sram.u_macro", "clk") for index in range(8)]
    + [(f"u_calibrator.u_symbol_capture.g_macro[{index}].u_sram.u_macro", "clk") for index in range(2)]
    + [(f"u_stitcher.u_chain_{chain}.u_delay.u_regfile.u_macro", pin) for chain in "ab" for pin in ("wclk", "rclk")])
MACRO_CLOCK_LEAD_PS = 30.0
GENERATED_DOCUMENTS = ("doc/capture_report.rst", "doc/capture_report_1500.rst", "doc/interface_sheet.rst",
                       "doc/interface_sheet_1500.rst", "runs/macro_clocks_*.rst")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PERIODS_LINE = re.compile(r"^# Clock periods \(ps\): (.+)$")


class Failure(Exception):
    pass


class Judge:
    def __init__(self):
        self.misses = 0

    def check(self, name, figure, passed, limit):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure} ({limit})", flush=True)
        if not passed:
            self.misses += 1

    def note(self, name, figure):
        print(f"INFO  {name}: {figure}", flush=True)


def read_table(path, numeric):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    source = lines[0][2:] if lines and lines[0].startswith("# ") else "unknown inputs"
    body = [(number, line) for number, line in enumerate(lines, 1) if line and not line.startswith("#")]
    if not body:
        raise Failure(f"{path} holds no header")
    header = next(csv.reader([body[0][1]]))
    rows = []
    for number, line in body[1:]:
        cells = next(csv.reader([line]))
        if len(cells) != len(header):
            raise Failure(f"{path}:{number}: cannot parse '{line}' ({len(cells)} fields, not {len(header)})")
        row = dict(zip(header, cells))
        for column in numeric:
            try:
                row[column] = float(row[column])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}:{number}: column {column} is missing or not a number")
        rows.append(row)
    if not rows:
        raise Failure(f"{path} holds no rows")
    print(f"Read {len(rows)} rows of {path} ({source})", flush=True)
    return rows


# Grade of the constraints that the measurement read, from each table's clock periods
def measured_grade(paths, grade):
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.startswith("#")]
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        matches = [PERIODS_LINE.match(line) for line in lines]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            raise Failure(f"{path} gives {len(matches)} lines of clock periods, not 1, so its grade is unknown")
        periods = {}
        for item in matches[0].group(1).split(", "):
            clock, _, value = item.partition(" ")
            try:
                periods[clock] = float(value)
            except ValueError:
                raise Failure(f"{path}: cannot parse the clock period '{item}'")
        measured = grade_of(periods)
        if measured is None:
            raise Failure(f"{path}: core_clk at {periods.get('core_clk', 'no')} ps matches no speed grade")
        found[path] = measured
    if len(set(found.values())) != 1:
        raise Failure("the tables were measured at different grades: "
                      + ", ".join(f"{path.name} {measured}" for path, measured in found.items()))
    measured = next(iter(found.values()))
    if grade is not None and measured != grade:
        raise Failure(f"the constraints were read at grade {measured}, not {grade}: "
                      f"pass SPEED_GRADE={grade} on the make command line")
    print(f"Grade {measured}: {describe(measured)}", flush=True)
    return measured


def corner_tables(folder, name, numeric):
    return {corner: read_table(folder / f"{name}_{corner}.csv", numeric) for corner in CORNERS}


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines


def write_list_table(path, title, header, rows, note):
    lines = [title, "=" * len(title), "", note, ""] + list_table(header, rows)
    path.write_text("\n".join(lines) + "\n")


def worse(first, second):
    return first if abs(first) >= abs(second) else second


def project_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  *[f":!{name}" for name in GENERATED_DOCUMENTS]],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("cannot read the project's commit from git")
    return commit + (" with uncommitted changes" if changed else "")


def capture_figures(tables):
    figures = {}
    for corner, rows in tables.items():
        for row in rows:
            key = (row["lane"], row["edge"], row["corner"])
            if row["corner"] != corner:
                raise Failure(f"capture_{corner}.csv holds a row of corner {row['corner']}")
            if (row["lane"], row["edge"]) not in CAPTURE_ROWS:
                raise Failure(f"capture_{corner}.csv holds an unknown lane or edge: {row['lane']} {row['edge']}")
            if key in figures:
                raise Failure(f"capture_{corner}.csv holds {row['lane']} {row['edge']} twice")
            figures[key] = row
    missing = [f"{lane} {edge} {corner}" for lane, edge in CAPTURE_ROWS for corner in CORNERS
               if (lane, edge, corner) not in figures]
    if missing:
        raise Failure(f"no figures for {', '.join(missing[:4])} and {max(len(missing) - 4, 0)} more")
    return figures


def report_capture(folder, judge, report=None, layout_run=None, run=None, grade=None):
    grade = measured_grade([folder / f"capture_{corner}.csv" for corner in CORNERS], grade)
    tables = corner_tables(
        folder, "capture",
        ["setup_slack_ps", "hold_slack_ps", "mismatch_late_ps", "mismatch_early_ps"])
    figures = capture_figures(tables)

    # Judge every lane and edge
    table = []
    failing = 0
    worst_mismatch = (0.0, "")
    for lane, edge in CAPTURE_ROWS:
        cells = [f"``{lane}``", edge]
        lane_passed = True
        for corner in CORNERS:
            row = figures[(lane, edge, corner)]
            mismatch = worse(row["mismatch_late_ps"], row["mismatch_early_ps"])
            passed = (row["setup_slack_ps"] >= 0 and row["hold_slack_ps"] >= 0
                      and abs(mismatch) <= LANE_MISMATCH_PS)
            lane_passed &= passed
            judge.check(
                f"capture {lane} {edge} {corner}",
                f"setup {row['setup_slack_ps']:+.1f}, hold {row['hold_slack_ps']:+.1f}, "
                f"mismatch {mismatch:+.1f} ps", passed,
                f"slack at least 0, mismatch within +-{LANE_MISMATCH_PS:.0f} ps")
            if abs(mismatch) > abs(worst_mismatch[0]):
                worst_mismatch = (mismatch, f"{lane} {edge} at {corner.upper()}")
            cells += [f"{row['setup_slack_ps']:.1f}", f"{row['hold_slack_ps']:.1f}", f"{mismatch:.1f}"]
        failing += not lane_passed
        table.append(cells + ["within" if lane_passed else "**miss**"])

    worst_setup = min((row["setup_slack_ps"], f"{row['lane']} {row['edge']} at {row['corner'].upper()}")
                      for rows in tables.values() for row in rows)
    worst_hold = min((row["hold_slack_ps"], f"{row['lane']} {row['edge']} at {row['corner'].upper()}")
                     for rows in tables.values() for row in rows)
    summary = (f"{len(CAPTURE_ROWS) - failing} of {len(CAPTURE_ROWS)} lane edges within budget at SS and FF; "
               f"worst mismatch {worst_mismatch[0]:+.1f} ps ({worst_mismatch[1]}), "
               f"worst setup {worst_setup[0]:+.1f} ps ({worst_setup[1]}), "
               f"worst hold {worst_hold[0]:+.1f} ps ({worst_hold[1]})")

    # Write the tables as CSV and RST
    header = ["Lane", "Edge"]
    for corner in CORNERS:
        header += [f"Setup {corner.upper()} (ps)", f"Hold {corner.upper()} (ps)", f"Mismatch {corner.upper()} (ps)"]
    header.append("Budget")
    with open(folder / "capture_report.csv", "w", newline="") as handle:
        handle.write("# Generated by scripts/measure_report.py from capture_ss.csv and capture_ff.csv\n")
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows([[cell.strip("`*") for cell in row] for row in table])
    write_list_table(
        folder / "capture_report.rst", "ADC lane capture report", header, table,
        ".. Generated by scripts/measure_report.py from capture_ss.csv and capture_ff.csv.\n\n"
        f"Mismatch is the data delay minus the clock latency at the capture flop, the larger of the late "
        f"and early figures, against +-{LANE_MISMATCH_PS:.0f} ps.")
    print(f"Wrote {folder / 'capture_report.csv'} and {folder / 'capture_report.rst'}")
    if report:
        write_capture_document(report, folder, header, table, summary, layout_run, run, grade)
    print(f"SUMMARY capture: {summary}")


def write_capture_document(path, folder, header, table, summary, layout_run, run, grade):
    origin = first_comment(folder / "capture_ss.csv")
    commit = project_commit()
    title = f"ADC lane capture report, {grade_name(grade)} grade"
    lines = [
        f".. Generated by scripts/measure_report.py (make capture-report) from {origin}. Do not edit by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"This report was measured as run {run} on the routed layout of run {layout_run}, with its "
        f"extracted parasitics, by the scripts of commit {commit}. It times {describe(grade)}, and "
        f"each speed grade has a report of its own.",
        "",
        f"Summary: {summary}.",
        "",
        "Each of the 32 ADC lanes is captured on both clock edges, so the report has one row for each lane "
        "and edge. The slacks are the worst setup and hold slack from the lane's pin to its capture flop "
        "under the functional constraints, with propagated clocks and 5% derates. Mismatch is the data "
        "delay from the first cell input on the lane's net to the flop's D pin, minus the ADC clock's "
        "latency from the first cell input on the clock's net to the flop's clock pin, taken on the late "
        "and on the early path. The larger of the two in size is shown. A row is within budget when both "
        f"slacks are at least 0 and the mismatch lies within +-{LANE_MISMATCH_PS:.0f} ps at SS and at FF "
        "(the specification, \"Clocks and modes\", lane matching).",
        "",
        "SS and FF were each timed in a session of their own, with only that corner's libraries loaded.",
        "",
    ] + list_table(header, table) + [
        "",
        "Regenerating the report",
        "-----------------------",
        "",
        f"Run ``make capture-report CAPTURE_RUN=NAME SPEED_GRADE={grade}``. It reads "
        "build/flow/results/asap7/demod/final/6_final.odb "
        "and 6_final.spef beside it, or the database and parasitics that ``MEASURE_DESIGN`` and ``MEASURE_SPEF`` "
        "name, and ``LAYOUT_RUN`` names the run that made the layout. ``SPEED_GRADE`` (1400 or 1500) selects "
        "the grade of the constraints and of the report. The target stops with an error when a lane, an edge "
        "or a corner is missing, when a line of the measured tables cannot be parsed, when the constraints "
        "were read at another grade, or when any row is out of budget.",
    ]
    lines = [textwrap.fill(line, 78, break_long_words=False, break_on_hyphens=False,
                           subsequent_indent="   " if line.startswith("..") else "")
             if len(line) > 78 and not line.startswith(("   *", "     -")) else line for line in lines]
    path.write_text("\n".join(lines) + "\n")
    print(f"Wrote {path}")


def macro_clock_figures(folder, grade):
    numeric = ["macro_arrival_ps", "launch_mean_ps", "registers", "lead_ps", "macro_slew_ps", "gate_slew_ps",
               "hold_slack_ps", "hold_pins"]
    figures = {}
    for corner in MACRO_CORNERS:
        name = f"macro_clocks_{corner}.csv"
        for row in read_table(folder / name, numeric):
            key = (row["macro"], row["pin"])
            if row["corner"] != corner:
                raise Failure(f"{name} holds a row of corner {row['corner']}")
            if row["grade"] != str(grade):
                raise Failure(f"{name} was measured at grade {row['grade'] or 'unset'}, not {grade}")
            if key not in MACRO_CLOCK_PINS:
                raise Failure(f"{name} holds an unknown macro clock pin {row['macro']}/{row['pin']}")
            if (key, corner) in figures:
                raise Failure(f"{name} holds {row['macro']}/{row['pin']} twice")
            figures[(key, corner)] = row
    missing = [f"{macro}/{pin} {corner}" for macro, pin in MACRO_CLOCK_PINS for corner in MACRO_CORNERS
               if ((macro, pin), corner) not in figures]
    if missing:
        raise Failure(f"no figures for {', '.join(missing[:4])} and {max(len(missing) - 4, 0)} more")
    return figures


def report_macros(folder, judge, record=None, layout_run=None, run=None, grade=None, layout=None):
    figures = macro_clock_figures(folder, grade)

    # Judge hold into every macro and note the leads under the tree stage's aim
    tables = {}
    for corner in MACRO_CORNERS:
        table = []
        for macro, pin in MACRO_CLOCK_PINS:
            row = figures[((macro, pin), corner)]
            name = f"{macro}/{pin} {corner}"
            judge.check(f"macro hold {name}", f"{row['hold_slack_ps']:+.1f} ps over {int(row['hold_pins'])} pins",
                        row["hold_slack_ps"] >= 0, "at least 0")
            judge.note(f"macro clock {name}",
                       f"lead {row['lead_ps']:+.1f} ps (macro {row['macro_arrival_ps']:.1f}, "
                       f"{int(row['registers'])} registers {row['launch_mean_ps']:.1f}), "
                       f"slew {row['macro_slew_ps']:.1f} ps at the pin, {row['gate_slew_ps']:.1f} ps at the gate")
            lead = f"{row['lead_ps']:.1f}"
            if corner != "tt" and row["lead_ps"] < MACRO_CLOCK_LEAD_PS:
                lead = f"**{lead}**"
            table.append([f"``{macro}``", pin, f"{row['macro_arrival_ps']:.1f}", f"{row['launch_mean_ps']:.1f}",
                          str(int(row["registers"])), lead, f"{row['macro_slew_ps']:.1f}",
                          f"{row['gate_slew_ps']:.1f}", f"{row['hold_slack_ps']:.1f}"])
        tables[corner] = table

    short = [(macro, pin, corner) for macro, pin in MACRO_CLOCK_PINS for corner in ("ss", "ff")
             if figures[((macro, pin), corner)]["lead_ps"] < MACRO_CLOCK_LEAD_PS]
    leads = {corner: [figures[(key, corner)]["lead_ps"] for key in MACRO_CLOCK_PINS] for corner in MACRO_CORNERS}
    summary = (f"{len(MACRO_CLOCK_PINS)} clock pins of 12 macros at SS, TT and FF, grade {grade}; lead "
               + ", ".join(f"{min(leads[corner]):.1f} to {max(leads[corner]):.1f} ps at {corner.upper()}"
                           for corner in MACRO_CORNERS)
               + f"; {len(short)} leads under {MACRO_CLOCK_LEAD_PS:.0f} ps at SS or FF; worst hold "
               + ", ".join(f"{min(figures[(key, corner)]['hold_slack_ps'] for key in MACRO_CLOCK_PINS):+.1f} ps "
                           f"at {corner.upper()}" for corner in MACRO_CORNERS))
    if record:
        write_macro_record(record, folder, tables, summary, layout_run, run, grade, layout)
    print(f"SUMMARY macros: {summary}")


def write_macro_record(path, folder, tables, summary, layout_run, run, grade, layout):
    title = f"SRAM clock pins at the {grade / 1000:.2f} GHz grade"
    lines = [
        f".. Generated by scripts/measure_report.py (make macro-clocks) from the output of "
        f"scripts/measure_macro_clocks.tcl on {layout}, run {run} on the layout of run {layout_run}, "
        f"commit {project_commit()}. Do not edit by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"Run {run} measured every SRAM clock pin of the routed layout of run {layout_run} with its extracted "
        f"parasitics and the functional constraints of the {grade} MHz grade, one corner a session.",
        "",
        f"Summary: {summary}.",
        "",
        "The arrival is core_clk's rising edge at the macro pin, and the mean is that of the registers that "
        "launch into any input pin of the macro, each midway between its early and late arrival. The lead is "
        "the mean minus the arrival, in bold where it is under the clock tree stage's "
        f"{MACRO_CLOCK_LEAD_PS:.0f} ps at SS or FF. The slews are the worst at the macro pin and at the clock "
        "pin of its gate. Hold is the worst slack into the macro's input pins that are checked against "
        "that clock pin.",
        "",
    ]
    header = ["Macro", "Pin", "Arrival (ps)", "Mean (ps)", "Registers", "Lead (ps)", "Pin slew (ps)",
              "Gate slew (ps)", "Hold (ps)"]
    for corner in MACRO_CORNERS:
        heading = corner.upper()
        lines += [heading, "-" * len(heading), ""] + list_table(header, tables[corner]) + [""]
    lines = [textwrap.fill(line, 78, break_long_words=False, break_on_hyphens=False,
                           subsequent_indent="   " if line.startswith("..") else "")
             if len(line) > 78 and not line.startswith(("   *", "     -")) else line for line in lines]
    path.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"Wrote {path}")


def report_gray(folder, judge):
    tables = corner_tables(folder, "gray", ["early_ps", "late_ps"])
    for corner in CORNERS:
        pointers = {}
        for row in tables[corner]:
            pointers.setdefault(row["pointer"], []).append(row)
        if len(pointers) != 4:
            raise Failure(f"gray_{corner}.csv has {len(pointers)} pointers, not 4")
        for pointer, rows in sorted(pointers.items()):
            if len(rows) != POINTER_BITS:
                raise Failure(f"{pointer} has {len(rows)} bits at {corner}, not {POINTER_BITS}")
            earliest = min(row["early_ps"] for row in rows)
            latest = max(row["late_ps"] for row in rows)
            spread = latest - earliest
            judge.check(f"gray spread {pointer} {corner}",
                        f"{spread:.1f} ps (arrivals {earliest:.1f} to {latest:.1f} ps)",
                        spread <= GRAY_SPREAD_PS, f"at most {GRAY_SPREAD_PS:.0f} ps")


def report_clocks(folder, judge):
    tables = corner_tables(folder, "clocks", ["early_ps", "late_ps"])
    clock_names = sorted({row["clock"] for row in tables["ss"]})
    for clock in ("core_clk", "adc_a_clk", "adc_b_clk", "bus_clk"):
        if clock not in clock_names:
            raise Failure(f"clocks_ss.csv has no figures for {clock}")

    for clock in clock_names:
        for corner in CORNERS:
            rows = [row for row in tables[corner] if row["clock"] == clock]
            if not rows:
                raise Failure(f"clocks_{corner}.csv has no figures for {clock}")
            registers = [row for row in rows if row["group"] in ("register", "capture")]
            captures = [row for row in rows if row["group"] == "capture"]
            macros = [row for row in rows if row["group"] == "macro"]
            if not registers:
                raise Failure(f"{clock} reaches no register at {corner}")
            late = [row["late_ps"] for row in rows]
            register_late = [row["late_ps"] for row in registers]
            mean = sum((row["early_ps"] + row["late_ps"]) / 2 for row in registers) / len(registers)
            insertion = max(late)
            skew = max(register_late) - min(register_late)
            name = f"{clock} {corner}"

            if corner == "ss":
                judge.check(f"{name} insertion", f"{insertion:.1f} ps over {len(rows)} sinks",
                            insertion <= INSERTION_PS, f"at most {INSERTION_PS:.0f} ps, no derates")
            else:
                judge.note(f"{name} insertion", f"{insertion:.1f} ps over {len(rows)} sinks")
            judge.check(f"{name} skew", f"{skew:.1f} ps over {len(registers)} registers "
                        f"({min(register_late):.1f} to {max(register_late):.1f} ps)",
                        skew <= SKEW_PS, f"at most {SKEW_PS:.0f} ps")
            if captures:
                capture_late = [row["late_ps"] for row in captures]
                capture_skew = max(capture_late) - min(capture_late)
                judge.check(f"{name} capture flop skew", f"{capture_skew:.1f} ps over {len(captures)} flops",
                            capture_skew <= SKEW_PS, f"at most {SKEW_PS:.0f} ps")
            if macros:
                macro_late = [row["late_ps"] for row in macros]
                judge.note(f"{name} macro clock pins", f"{min(macro_late):.1f} to {max(macro_late):.1f} ps "
                           f"over {len(macros)} macro clock pins")
            if clock == "bus_clk" and corner == "ss":
                low, high = BUS_MEAN_PS
                judge.check(f"{name} mean arrival", f"{mean:.1f} ps", low <= mean <= high,
                            f"target 380 ps, {low:.0f} to {high:.0f} ps")
            else:
                judge.note(f"{name} mean arrival", f"{mean:.1f} ps")


def interface_arrivals(folder):
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(folder / f"interface_{mode}_{corner}.csv", ["early_ps", "late_ps"])
            for row in rows:
                if row["mode"] != mode or row["corner"] != corner:
                    raise Failure(f"interface_{mode}_{corner}.csv holds a row of {row['mode']} at {row['corner']}")
            tables[(mode, corner)] = rows

    rows = []
    for mode, interface, clock in INTERFACES:
        cells = [interface, f"``{clock}``", mode]
        figures = {}
        for corner in CORNERS:
            found = [row for row in tables[(mode, corner)] if row["interface"] == interface]
            if not found:
                raise Failure(f"interface_{mode}_{corner}.csv has no registers for {interface}")
            clocks = {row["clock"] for row in found}
            if clocks != {clock}:
                raise Failure(f"{interface} registers at {corner} are clocked by {', '.join(sorted(clocks))}")
            means = [(row["early_ps"] + row["late_ps"]) / 2 for row in found]
            figures[corner] = (len(found), sum(means) / len(means), max(row["late_ps"] for row in found))
        if figures["ss"][0] != figures["ff"][0]:
            raise Failure(f"{interface} has {figures['ss'][0]} port registers at SS and {figures['ff'][0]} at FF")
        cells.append(str(figures["ss"][0]))
        for corner in CORNERS:
            cells += [f"{figures[corner][1]:.1f}", f"{figures[corner][2]:.1f}"]
        rows.append((cells, figures))
    return rows


def sdc_statements(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    statements = []
    for line in re.sub(r"\\\n\s*", " ", text).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            statements.append(line)
    return statements


PORT_DELAY = re.compile(
    r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*?)"
    r"(?: -reference_pin \[get_pins \{.+?\}\])? \[get_ports \{(\S+)\}\]$")
PORT_BOUND = re.compile(r"^set_max_delay( -ignore_clock_latency)? -from (.+) (-?[\d.]+)$")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$")


def port_base(name):
    return name.split("[")[0]


def port_budgets(folder):
    budgets = {}
    for mode in MODES:
        statements = sdc_statements(folder / f"interface_{mode}_ss.sdc")
        found = 0
        for line in statements:
            match = PORT_DELAY.match(line)
            if match:
                direction, value, clock, flags, port = match.groups()
                if "-reference_pin" in line:
                    reference = "mean arrival"
                else:
                    reference = "clock pin"
                edge = "fall" if "-clock_fall" in flags else "rise"
                side = "max" if "-max" in flags else "min" if "-min" in flags else None
                if side is None:
                    raise Failure(f"cannot tell min from max in '{line[:120]}'")
                key = (mode, port_base(port), direction, clock, reference)
                entry = budgets.setdefault(key, {"ports": set(), "values": {}})
                entry["ports"].add(port)
                entry["values"].setdefault((edge, side), set()).add(float(value))
                found += 1
                continue
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise Failure(f"cannot parse '{line[:160]}' in interface_{mode}_ss.sdc")
            match = PORT_BOUND.match(line)
            if match and "get_ports" in match.group(2):
                for port in re.findall(r"get_ports \{(\S+)\}", match.group(2)):
                    kind = "asynchronous bound" if match.group(1) else "bound"
                    entry = budgets.setdefault((mode, port_base(port), "input", "", kind),
                                               {"ports": set(), "values": {}})
                    entry["ports"].add(port)
                    entry["values"].setdefault(("any", "max"), set()).add(float(match.group(3)))
                continue
            match = CASE.match(line)
            if match:
                value, port = match.groups()
                entry = budgets.setdefault((mode, port_base(port), "input", "", f"held at {value}"),
                                           {"ports": set(), "values": {}})
                entry["ports"].add(port)
        if not found:
            raise Failure(f"interface_{mode}_ss.sdc holds no port delay")
    return budgets


def budget_rows(budgets):
    rows = []
    for (mode, base, direction, clock, reference), entry in sorted(budgets.items(), key=lambda item: (
            MODES.index(item[0][0]), item[0][1], item[0][2], min(item[1]["ports"]))):
        values = entry["values"]
        for key, found in values.items():
            if len(found) != 1:
                raise Failure(f"{base} ({direction}, {mode}) has differing budgets {sorted(found)} on {key}")
        edges = sorted({edge for edge, _ in values}, reverse=True)
        count = len(entry["ports"])
        ports = f"``{base}``" + (f" ({count})" if count > 1 else "")
        if count == 1:
            ports = f"``{next(iter(entry['ports']))}``"
        if reference.startswith("held at"):
            timing = [reference, "", ""]
        elif reference.endswith("bound"):
            timing = [reference, f"{next(iter(values[('any', 'max')])):.0f}", ""]
        else:
            maximum = {next(iter(values[(edge, 'max')])) for edge in edges if (edge, "max") in values}
            minimum = {next(iter(values[(edge, 'min')])) for edge in edges if (edge, "min") in values}
            if len(maximum) != 1 or len(minimum) != 1:
                raise Failure(f"{base} ({direction}, {mode}) has differing budgets on its two edges")
            against = f"{reference}, {' and '.join(edges)} edge" + ("s" if len(edges) > 1 else "")
            timing = [f"``{clock}`` {against}", f"{maximum.pop():.0f}", f"{minimum.pop():.0f}"]
        rows.append([ports, direction, mode] + timing)
    return rows


def pin_rows(folder):
    rows = read_table(folder / "interface_pins.csv", ["x_um", "y_um", "die_width_um", "die_height_um"])
    width, height = rows[0]["die_width_um"], rows[0]["die_height_um"]
    groups = {}
    for row in rows:
        distances = {"west": row["x_um"], "east": width - row["x_um"],
                     "south": row["y_um"], "north": height - row["y_um"]}
        edge = min(distances, key=distances.get)
        if row["direction"] == "supply":
            edge = "over the block"
        elif distances[edge] > 1.0:
            raise Failure(f"pin {row['port']} at ({row['x_um']}, {row['y_um']}) lies on no edge")
        along = row["x_um"] if edge in ("north", "south", "over the block") else row["y_um"]
        key = (edge, port_base(row["port"]), row["direction"], row["layer"])
        groups.setdefault(key, []).append(along)
    order = ["west", "north", "east", "south", "over the block"]
    table = []
    for (edge, base, direction, layer), positions in sorted(
            groups.items(), key=lambda item: (order.index(item[0][0]), min(item[1]))):
        axis = "x" if edge in ("north", "south", "over the block") else "y"
        if len(positions) == 1:
            where = f"{axis} = {positions[0]:.3f}"
        else:
            where = f"{axis} = {min(positions):.3f} to {max(positions):.3f}"
        table.append([edge, f"``{base}``", direction, layer, str(len(positions)), where])
    return table, width, height


def replace_block(text, name, lines, sheet):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        raise Failure(f"{sheet} lacks the lines '{begin}' and '{end}'")
    return text[:start] + "\n".join([begin, "", *lines, "", end]) + text[stop + len(end):]


def report_interface(folder, judge, sheet, layout_run=None, run=None, grade=None, template=None):
    grade = measured_grade([folder / f"interface_func_{corner}.csv" for corner in CORNERS], grade)
    arrivals = interface_arrivals(folder)
    budgets_by_port = port_budgets(folder)
    budgets = budget_rows(budgets_by_port)
    pins, width, height = pin_rows(folder)
    for cells, figures in arrivals:
        judge.note(f"{cells[0]} ({cells[1].strip('`')})",
                   f"{cells[3]} port registers, mean arrival SS {cells[4]} ps, FF {cells[6]} ps")

    # Judge bus_clk against its neighbours
    bus = [figures for cells, figures in arrivals if cells[1] == "``bus_clk``" and cells[2] == "func"]
    bus_mean = sum(figures["ss"][1] for figures in bus) / len(bus)
    low, high = BUS_MEAN_PS
    judge.check("bus_clk port register mean arrival at SS", f"{bus_mean:.1f} ps", low <= bus_mean <= high,
                f"neighbours at {BUS_NEIGHBOUR_PS:.0f} ps, {low:.0f} to {high:.0f} ps")

    # Tree figures of every clock, from the clock measurement
    clocks = corner_tables(folder, "clocks", ["early_ps", "late_ps"])
    tree = []
    for clock in sorted({row["clock"] for row in clocks["ss"]}):
        cells = [f"``{clock}``"]
        for corner in CORNERS:
            rows = [row for row in clocks[corner] if row["clock"] == clock]
            registers = [row for row in rows if row["group"] in ("register", "capture")]
            if not registers:
                raise Failure(f"clocks_{corner}.csv has no registers of {clock}")
            mean = sum((row["early_ps"] + row["late_ps"]) / 2 for row in registers) / len(registers)
            cells += [f"{mean:.1f}", f"{max(row['late_ps'] for row in rows):.1f}"]
        tree.append(cells)

    # Obligations of the top level from the mean-arrival reference
    obligations = []
    for cells, figures in arrivals:
        if cells[2] != "func" or cells[0].startswith("ADC"):
            continue
        obligations.append([cells[0], cells[1], f"{figures['ss'][1]:.1f}", f"{figures['ff'][1]:.1f}"])
    shift = [figures for cells, figures in arrivals if cells[2] == "shift"][0]
    offset = BUS_NEIGHBOUR_PS - bus_mean
    bus_budget = {}
    for port, direction in (("mbus_in", "input"), ("mbus_out", "output")):
        key = ("func", port, direction, "bus_clk", "mean arrival")
        if key not in budgets_by_port or ("rise", "max") not in budgets_by_port[key]["values"]:
            raise Failure(f"the functional constraints give {port} no budget against bus_clk's mean arrival")
        bus_budget[port] = next(iter(budgets_by_port[key]["values"][("rise", "max")]))
    neighbour = textwrap.fill(
        f"With the DRAM controller and the switch clocked at {BUS_NEIGHBOUR_PS:.0f} ps at SS and the "
        f"block's memory bus registers at {bus_mean:.1f} ps, the neighbours are {abs(offset):.1f} ps "
        f"{'later' if offset >= 0 else 'earlier'} than the block. Your wiring into ``mbus_in`` then has "
        f"{bus_budget['mbus_in'] - offset:.1f} ps at SS instead of {bus_budget['mbus_in']:.0f} ps, the wiring "
        f"out of ``mbus_out`` has {bus_budget['mbus_out'] + offset:.1f} ps, and hold into the switch "
        f"{'needs' if offset >= 0 else 'gains'} {abs(offset):.1f} ps of "
        f"{'delay on your side' if offset >= 0 else 'margin'}. The neighbours' arrival at FF is not "
        f"given, so at FF you must match the means above.", 78, break_long_words=False, break_on_hyphens=False)

    source_sheet = template or sheet
    try:
        text = source_sheet.read_text()
    except OSError as error:
        raise Failure(f"cannot read {source_sheet}: {error.strerror}")
    origin = first_comment(folder / "interface_func_ss.csv")
    source = f"run {run} on the layout of run {layout_run}, commit {project_commit()}" if run else "an unnamed run"
    stamp = f".. Generated by scripts/measure_report.py (make interface-sheet), {source}. Do not edit by hand."
    first_stamp = textwrap.fill(f".. Generated by scripts/measure_report.py (make interface-sheet) from {origin}, "
                                f"{source}. Do not edit by hand.", 78, subsequent_indent="   ",
                                break_long_words=False, break_on_hyphens=False)
    stamp = textwrap.fill(stamp, 78, subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
    text = replace_block(text, "pins", [
        first_stamp, "",
        f"The die is {width:.3f} by {height:.3f} um. Positions are pin centres from the die's",
        "south-west corner, along the edge.", "",
        *list_table(["Edge", "Ports", "Direction", "Layer", "Pins", "Position (um)"], pins)], sheet)
    text = replace_block(text, "budgets", [
        stamp, "",
        *textwrap.wrap(f"These are the budgets of {describe(grade)}. Each speed grade has an interface "
                       f"sheet of its own, and the sheets differ only in these budgets.", 78,
                       break_long_words=False, break_on_hyphens=False), "",
        *list_table(["Ports", "Direction", "Mode", "Timed against", "Max (ps)", "Min (ps)"], budgets)], sheet)
    text = replace_block(text, "arrivals", [
        stamp, "",
        *list_table(["Interface", "Clock", "Mode", "Port registers", "Mean at SS (ps)", "Latest at SS (ps)",
                     "Mean at FF (ps)", "Latest at FF (ps)"], [cells for cells, _ in arrivals]),
        "", *textwrap.wrap("Over the whole clock tree and without derates, the mean takes every register of the "
                           "clock midway between its early and late latency, and the latest is the largest late "
                           "latency of any register or macro clock pin.", 78, break_long_words=False,
                           break_on_hyphens=False), "",
        *list_table(["Clock", "Mean at SS (ps)", "Latest at SS (ps)", "Mean at FF (ps)", "Latest at FF (ps)"],
                    tree)], sheet)
    text = replace_block(text, "obligations", [
        stamp, "",
        *list_table(["Interface", "Clock", "Your mean at SS (ps)", "Your mean at FF (ps)"], obligations),
        "", neighbour, "",
        textwrap.fill(f"In shift mode every port counts from ``scan_clk``'s mean arrival at the port registers, "
                      f"{shift['ss'][1]:.1f} ps at SS and {shift['ff'][1]:.1f} ps at FF, so the tester's "
                      f"clock at your level must arrive alike.", 78, break_long_words=False)], sheet)
    if template:
        text = grade_sheet(text, template, grade, source)
    sheet.write_text(text)
    print(f"Wrote the generated tables into {sheet}")


# Sheet of another grade, whole from the template: its title names the grade
def grade_sheet(text, template, grade, source):
    lines = text.split("\n")
    for index in range(len(lines) - 1):
        line, rule = lines[index], lines[index + 1]
        if line and not line.startswith(("..", " ")):
            if rule != "=" * len(line):
                break
            title = f"{line}, {grade_name(grade)} grade"
            header = textwrap.fill(f".. Generated by scripts/measure_report.py (make interface-sheet "
                                   f"SPEED_GRADE={grade}) from {template} and {source}. Do not edit by hand.", 78,
                                   subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
            return "\n".join([header, "", title, "=" * len(title)] + lines[index + 2:])
    raise Failure(f"{template} does not begin with a title")


def first_comment(path):
    with open(path) as handle:
        line = handle.readline().strip()
    match = re.match(r"# Generated by (\S+) from (.*)", line)
    if not match:
        return path.name
    inputs = [os.path.relpath(name) if name.startswith(os.getcwd()) else name for name in match.group(2).split(", ")]
    return f"the output of {match.group(1)} on {', '.join(inputs)}"


def report_cells(folder, judge):
    rows = read_table(folder / "cells.csv", ["count", "area_um2"])
    core = [row for row in rows if row["master"] == "CORE_AREA"]
    if len(core) != 1 or core[0]["area_um2"] <= 0:
        raise Failure("cells.csv gives no core area")
    core_area = core[0]["area_um2"]

    # Sort the masters into macros, taps, fill and decap, and standard cells by threshold voltage
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"macro": 0.0, "tap": 0.0, "standard": 0.0}
    for row in rows:
        if row["master"] == "CORE_AREA":
            continue
        area = row["count"] * row["area_um2"]
        if row["type"] == "BLOCK":
            areas["macro"] += area
        elif row["type"] == "CORE_WELLTAP":
            areas["tap"] += area
        elif row["type"] == "CORE_SPACER":
            continue
        else:
            match = VT_SUFFIX.search(row["master"])
            if not match:
                raise Failure(f"{row['master']} has no ASAP7 threshold voltage suffix")
            counts[match.group(1)] += int(row["count"])
            areas["standard"] += area
    cells = sum(counts.values())
    if not cells:
        raise Failure("cells.csv holds no standard cells")

    share = 100.0 * counts["SL"] / cells
    judge.check("SLVT share", f"{share:.2f}% ({counts['SL']} of {cells} standard cells; "
                f"LVT {counts['L']}, RVT {counts['R']})", share <= SLVT_SHARE_PCT,
                f"at most {SLVT_SHARE_PCT:.0f}%")
    utilization = 100.0 * sum(areas.values()) / core_area
    judge.note("core utilization", f"{utilization:.2f}% (standard cells {areas['standard']:.0f}, "
               f"taps {areas['tap']:.0f}, macros {areas['macro']:.0f} of {core_area:.0f} um2)")


def report_vt(folder, judge):
    rows = read_table(folder / "vt.csv", ["count"])
    for row in rows:
        if row["vt"] not in ("R", "L", "SL"):
            raise Failure(f"vt.csv gives an unknown threshold voltage {row['vt']}")

    # Tabulate the share by unit and by kind of cell
    for column, title in (("unit", "Unit"), ("kind", "Kind")):
        groups = {}
        for row in rows:
            group = groups.setdefault(row[column], {"R": 0, "L": 0, "SL": 0})
            group[row["vt"]] += int(row["count"])
        print(f"{title:<16} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
        for name in sorted(groups, key=lambda key: -groups[key]["SL"]):
            group = groups[name]
            cells = sum(group.values())
            print(f"{name:<16} {cells:7d} {group['R']:7d} {group['L']:7d} {group['SL']:7d} "
                  f"{100.0 * group['SL'] / cells:7.2f}")
        print()

    counts = {"R": 0, "L": 0, "SL": 0}
    for row in rows:
        counts[row["vt"]] += int(row["count"])
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    judge.check("SLVT share", f"{share:.2f}% ({counts['SL']} of {cells} standard cells; "
                f"LVT {counts['L']}, RVT {counts['R']})", share <= SLVT_SHARE_PCT,
                f"at most {SLVT_SHARE_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("measurement", choices=["capture", "gray", "clocks", "interface", "cells", "vt", "macros"])
    parser.add_argument("--folder", type=Path, default=Path("build/measure"))
    parser.add_argument("--sheet", type=Path, default=Path("doc/interface_sheet.rst"))
    parser.add_argument("--report", type=Path, help="capture: also write the lane report here")
    parser.add_argument("--layout-run", help="capture, interface: the run that made the layout")
    parser.add_argument("--run", help="capture, interface, macros: the run of this measurement")
    parser.add_argument("--record", type=Path, help="macros: write the generated record here")
    parser.add_argument("--grade", type=int, choices=sorted(PERIODS_PS),
                        help="capture, interface, macros: the speed grade that the constraints must have been read at")
    parser.add_argument("--layout", help="macros: the database that was measured")
    parser.add_argument("--template", type=Path,
                        help="interface: write the whole sheet from this one, for a grade with a sheet of its own")
    arguments = parser.parse_args()
    if arguments.report and not (arguments.layout_run and arguments.run):
        parser.error("--report needs --layout-run and --run")
    if arguments.measurement == "macros" and not arguments.grade:
        parser.error("macros needs --grade")
    if arguments.record and not (arguments.layout_run and arguments.run and arguments.layout):
        parser.error("--record needs --layout-run, --run and --layout")

    judge = Judge()
    try:
        if arguments.measurement == "interface":
            report_interface(arguments.folder, judge, arguments.sheet, arguments.layout_run, arguments.run,
                             arguments.grade, arguments.template)
        elif arguments.measurement == "capture":
            report_capture(arguments.folder, judge, arguments.report, arguments.layout_run, arguments.run,
                           arguments.grade)
        elif arguments.measurement == "macros":
            report_macros(arguments.folder, judge, arguments.record, arguments.layout_run, arguments.run,
                          arguments.grade, arguments.layout)
        else:
            globals()[f"report_{arguments.measurement}"](arguments.folder, judge)
    except Failure as error:
        print(f"FAIL  {arguments.measurement}: {error}", flush=True)
        return 1
    print(f"{arguments.measurement}: {judge.misses} misses", flush=True)
    return 1 if judge.misses else 0


if __name__ == "__main__":
    sys.exit(main())
