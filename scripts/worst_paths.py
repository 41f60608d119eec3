#!/usr/bin/env python3
# Worst endpoints of a sign-off run

import argparse
import json
import os
import re
import sys
import tempfile
import textwrap
from pathlib import Path

from speed_grade import PERIODS_PS, describe, grade_of, name as grade_name

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
COUNT = 10
SIDES = (("max", "setup"), ("min", "hold"))

# The endpoint list and the JSON figures both carry six decimals in ns, the
# path reports four.
FIGURE_TOLERANCE_NS = 0.6e-6
REPORT_TOLERANCE_NS = 0.6e-4

# Every kind of row that the timing check writes into sta.tsv. An unknown kind
# fails, so that a garbled slack row is never skipped as some other row.
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
             "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
             "slack", "unannotated", "warning", "width", "worst"}
NUMBER = re.compile(r"^-?\d+\.\d+$")
REPORT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCK_PERIOD = re.compile(r"^create_clock -name (\S+) -period (-?\d+\.\d+) ", re.M)


class Failure(Exception):
    pass


def say(text):
    print(f"worst paths: {text}", flush=True)


def read_text(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def ps(nanoseconds):
    return f"{nanoseconds * 1e3:.3f}"


def count(value):
    return f"{value:,}"


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def paragraph(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False).split("\n")


def literal(name):
    return f"``{name}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines


def unit(endpoint, port):
    if port:
        return "top"
    instance = endpoint.rpartition("/")[0]
    first, dot, _ = instance.partition(".")
    return first if dot else "top"


# Sign-off record

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    for key in ("name", "version", "verdict", "figures", "checks"):
        if key not in report:
            raise Failure(f"{path} has no '{key}'")
    if "slack" not in report["checks"]:
        raise Failure(f"{path} holds no slack check, so the timing check did not run")
    return report


def read_settings(path, mode, corner):
    text = read_text(path)
    found = {}
    for name in ("root", "sdc", "vars"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
        if not match:
            raise Failure(f"{path} does not set ::so::{name}")
        found[name] = re.findall(r'"([^"]*)"', match.group(1))
    if len(found["root"]) != 1 or not found["sdc"] or len(found["vars"]) % 2:
        raise Failure(f"{path}: cannot read the root, the SDC list or the variables")
    variables = dict(zip(found["vars"][::2], found["vars"][1::2]))
    if (variables.get("SIGNOFF_MODE"), variables.get("SIGNOFF_CORNER")) != (mode, corner):
        raise Failure(f"{path} times mode {variables.get('SIGNOFF_MODE')} at {variables.get('SIGNOFF_CORNER')}, "
                      f"not {mode} at {corner}")
    root = found["root"][0].rstrip("/") + "/"
    sdc = [file[len(root):] if file.startswith(root) else file for file in found["sdc"]]
    return {"sdc": sdc, "role": variables.get("SIGNOFF_ROLE", "")}


# Grade of the run, from the functional constraints as its SS session read them, in ns
def run_grade(folder, grade):
    path = folder / "timing" / "func" / "SS" / "effective.sdc"
    periods = {clock: float(value) * 1000.0 for clock, value in CLOCK_PERIOD.findall(read_text(path))}
    found = grade_of(periods)
    if found is None:
        raise Failure(f"{path}: core_clk at {periods.get('core_clk', 'no')} ps matches no speed grade")
    if grade is not None and found != grade:
        raise Failure(f"{folder} timed grade {found}, not {grade}")
    return found


# Rows "slack SIDE ROLE PORT SLACK_NS ENDPOINT STARTPOINT" and "worst SIDE SLACK_NS"
def read_endpoints(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    endpoints = {"max": {}, "min": {}}
    worst = {}
    ended = False
    try:
        with path.open() as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if ended:
                    raise Failure(f"{path}:{number}: a row after the end row")
                if kind not in ROW_KINDS:
                    raise Failure(f"{path}:{number}: cannot parse, unknown row kind '{kind}'")

                if kind == "end":
                    ended = True
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in endpoints or not NUMBER.match(fields[2]):
                        raise Failure(f"{path}:{number}: cannot parse the worst slack row '{line.strip()}'")
                    worst[fields[1]] = float(fields[2])
                elif kind == "slack":
                    if (len(fields) != 7 or fields[1] not in endpoints or not fields[2] or fields[3] not in ("0", "1")
                            or not NUMBER.match(fields[4]) or not fields[5] or not fields[6]
                            or fields[3] == "0" and "/" not in fields[5]):
                        raise Failure(f"{path}:{number}: cannot parse the slack row '{line.strip()}'")
                    _, side, role, port, slack, endpoint, start = fields

                    # keep one row an endpoint, the worst of its path groups
                    slack = float(slack)
                    known = endpoints[side].get(endpoint)
                    if known is None or slack < known["slack"]:
                        endpoints[side][endpoint] = {"slack": slack, "start": start, "role": role,
                                                     "port": port == "1", "end": endpoint}
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    except UnicodeDecodeError as error:
        raise Failure(f"{path} is not text: {error}")

    if not ended:
        raise Failure(f"{path} stops before its end row, so its timing session did not finish")
    return endpoints, worst


def report_worst(path):
    slacks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if "slack (" not in line:
            continue
        match = REPORT_SLACK.match(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse the slack line '{line.strip()}'")
        slacks.append(float(match.group(1)))
    if not slacks:
        raise Failure(f"{path} reports no path")
    return min(slacks)


def read_corner(folder, report, mode, corner):
    where = folder / "timing" / mode / corner
    if not where.is_dir():
        raise Failure(f"missing mode {mode} at corner {corner}: no folder {where}")
    settings = read_settings(where / "sta.tcl", mode, corner)
    say(f"reading {where / 'sta.tsv'}")
    endpoints, worst = read_endpoints(where / "sta.tsv")

    result = {"mode": mode, "corner": corner, **settings}
    for side, word in SIDES:
        found = sorted(endpoints[side].values(), key=lambda item: (item["slack"], item["end"]))
        if not found:
            raise Failure(f"{where / 'sta.tsv'} has no {word} endpoint")
        if side not in worst:
            raise Failure(f"{where / 'sta.tsv'} has no worst {side} row")

        # check the worst against the row, the JSON figure and the path report
        least = found[0]["slack"]
        if abs(least - worst[side]) > FIGURE_TOLERANCE_NS:
            raise Failure(f"{where / 'sta.tsv'}: worst {word} endpoint {least:.6f} ns, worst row {worst[side]:.6f} ns")
        figure = f"{word}_slack_{mode}_{corner}_ns"
        if not isinstance(report["figures"].get(figure), (int, float)):
            raise Failure(f"{folder / 'report.json'} has no figure {figure}")
        if abs(least - report["figures"][figure]) > FIGURE_TOLERANCE_NS:
            raise Failure(f"{mode} {corner}: worst {word} endpoint {least:.6f} ns, "
                          f"report.json's {figure} {report['figures'][figure]} ns")
        printed = report_worst(where / f"{word}.rpt")
        if abs(least - printed) > REPORT_TOLERANCE_NS:
            raise Failure(f"{mode} {corner}: worst {word} endpoint {least:.6f} ns, {word}.rpt {printed:.4f} ns")

        result[word] = found[:COUNT]
        result[f"{word}_count"] = len(found)
        result[f"{word}_roles"] = {item["role"] for item in found}

    say(f"{mode} {corner}: " + "; ".join(f"{count(result[word + '_count'])} {word} endpoints, "
                                         f"worst {ps(result[word][0]['slack'])} ps" for _, word in SIDES))
    return result


# Record

def endpoint_table(word, items, total):
    rows = [[rank, literal(item["start"]), literal(item["end"]), item["role"], ps(item["slack"]),
             unit(item["end"], item["port"])] for rank, item in enumerate(items, 1)]
    if total < COUNT:
        rows.append(["", f"The report times only {total} {word} endpoints.", "", "", "", ""])
    return list_table(word.capitalize(), ["Rank", "Start point", "End point", "Check", "Slack (ps)", "Unit"], rows)


# The checks that a side's tables take, the plain setup or hold check first
def checks(corners, word):
    found = set().union(*(result[f"{word}_roles"] for result in corners))
    return sorted(found, key=lambda role: (role != word, role))


def record(folder, run, report, corners, grade):
    title = f"Worst endpoints of run {run}, {grade_name(grade)} grade"
    setup_roles, hold_roles = (checks(corners, word) for _, word in SIDES)
    modes = {}
    for result in corners:
        modes.setdefault(result["mode"], result["sdc"])

    lines = textwrap.wrap(f"Generated by scripts/worst_paths.py (make worst-paths) from the sign-off folder {folder}. "
                          "Do not edit this file by hand, run make worst-paths again instead.", 78,
                          initial_indent=".. ", subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
    lines += ["", title, "=" * len(title), ""]
    lines += paragraph(
        f"This record lists the {COUNT} worst setup and the {COUNT} worst hold endpoints of the block in each "
        f"mode at the {words(CORNERS)} corners, as the timing check of run {run} found them. The run used the "
        f"sign-off configuration {report['name']} (top {report.get('top', report['name'])}) with the sign-off "
        f"command {report['version']}, and its verdict was {report['verdict']}. It timed {describe(grade)}. "
        f"The record was generated by "
        f"scripts/worst_paths.py and must not be edited.")
    lines.append("")
    lines += paragraph(
        "Each table comes from the endpoint list of its mode and corner (sta.tsv in the timing check's folder "
        "timing/MODE/CORNER), which holds the slack of every timed endpoint and the start point of its worst "
        f"path. The setup tables take the checks {words(setup_roles)}, and the hold tables {words(hold_roles)}. "
        "Every table is in order of slack, worst first. "
        "An endpoint that ends paths of two path groups is listed once, with its worst slack. The unit is the "
        "first part of the endpoint's instance name, and top stands for a top-level cell or a port.")
    lines.append("")
    lines += paragraph(
        "The worst slack of every table equals the run's figure in report.json (setup_slack_MODE_CORNER_ns and "
        "hold_slack_MODE_CORNER_ns) and the first path of setup.rpt or hold.rpt, or the script fails. "
        "The TT corner is not listed.")
    lines.append("")

    summary = [[result["mode"], f"{result['corner']} ({result['role']})", count(result["setup_count"]),
                ps(result["setup"][0]["slack"]), count(result["hold_count"]), ps(result["hold"][0]["slack"])]
               for result in corners]
    lines += list_table("", ["Mode", "Corner", "Setup endpoints", "Worst setup (ps)", "Hold endpoints",
                             "Worst hold (ps)"], summary)
    lines.append("")
    lines += paragraph("The modes read these constraints: " +
                       words([f"{mode} {', '.join(sdc)}" for mode, sdc in modes.items()]) + ".")
    lines.append("")

    for result in corners:
        heading = f"Mode {result['mode']} at {result['corner']}"
        lines += [heading, "-" * len(heading), ""]
        for _, word in SIDES:
            lines += endpoint_table(word, result[word], result[f"{word}_count"])
            lines.append("")
    return "\n".join(lines)


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=f".{path.name}.")
    try:
        os.fchmod(handle, 0o644)
        with os.fdopen(handle, "w") as out:
            out.write(text)
        os.replace(temporary, path)
    except OSError as error:
        Path(temporary).unlink(missing_ok=True)
        raise Failure(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Writes the worst setup and hold endpoints of a sign-off run.")
    parser.add_argument("--signoff", required=True, type=Path, help="the run's folder, build/signoff/NAME")
    parser.add_argument("--run", required=True, help="the run's name in the record")
    parser.add_argument("--out", required=True, type=Path, help="the record to write")
    parser.add_argument("--grade", type=int, choices=sorted(PERIODS_PS), help="the speed grade that the run must have timed")
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip():
            raise Failure("the run needs a name (--run)")
        if not arguments.signoff.is_dir():
            raise Failure(f"missing sign-off folder {arguments.signoff}")
        say(f"run {arguments.run}, sign-off folder {arguments.signoff}")
        report = read_report(arguments.signoff)
        say(f"configuration {report['name']}, sign-off {report['version']}, verdict {report['verdict']}")
        grade = run_grade(arguments.signoff, arguments.grade)
        say(f"grade {grade}: {describe(grade)}")
        corners = [read_corner(arguments.signoff, report, mode, corner) for mode in MODES for corner in CORNERS]
        write(arguments.out, record(arguments.signoff, arguments.run, report, corners, grade) + "\n")
    except Failure as failure:
        print(f"worst paths: FAIL {failure}", file=sys.stderr, flush=True)
        return 1
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
