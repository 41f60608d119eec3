#!/usr/bin/env python3
"""Layout flow checks"""

import argparse
import re
import sys
from pathlib import Path

MACRO_MASTERS = ("fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64")
PIN_TRACK_PITCH = 48
SUMMARY_STAGES = ("4_cts", "5_1_grt", "6_final")
SKEW_LIMIT_PS = 60
INSERTION_LIMIT_PS = 380
BUS_ARRIVAL_PS = (350, 400)


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def slack_pending(keys, check, clock):
    wanted = (f"demod:slack", f"demod:slack:{check}/*", f"demod:slack:{check}/{clock}")
    return any(key in keys for key in wanted)


def check_summary(report, stage, text, pending):
    unconstrained = re.search(r"^unconstrained_endpoints (\d+)(.*)$", text, re.M)
    floating = re.search(r"^floating_inputs (\d+)(.*)$", text, re.M)
    if unconstrained is None or floating is None:
        raise ValueError(f"{stage}: no count of unconstrained endpoints")
    report.check(f"{stage} unconstrained endpoints", unconstrained.group(1) == "0",
                 f"{unconstrained.group(1)}{unconstrained.group(2)}")
    if floating.group(1) != "0":
        print(f"NOTE  {stage} input ports that drive nothing: {floating.group(1)}{floating.group(2)}")

    rows = re.findall(r"^(setup|hold)\s+(\S+)\s+(\S+)\s+wns (\S+) tns (\S+) failing (\d+)$", text, re.M)
    if not rows:
        raise ValueError(f"{stage}: no slack rows")
    for check, clock, corner, worst, total, failing in rows:
        if worst == "none":
            report.check(f"{stage} {check} {clock} {corner} has paths", False, "no timed path")
            continue
        negative = float(worst) < 0
        listed = negative and slack_pending(pending, check, clock)
        note = " (listed in signoff/pending)" if listed else ""
        report.check(f"{stage} {check} {clock} {corner}", not negative or listed,
                     f"WNS {float(worst):.1f} ps, TNS {float(total):.1f} ps, {failing} failing{note}")


def check_clocks(report, text, pending):
    # A clock tree miss that the pending list names under clock_tree_report is shown, not failed
    listed = "clock_tree_report" in pending
    note = " (listed in signoff/pending)" if listed else ""
    rows = re.findall(r"^arrival (\S+)\s+(\S+)\s+registers (\d+) min (\S+) max (\S+) mean (\S+) skew (\S+)$", text, re.M)
    if not rows:
        raise ValueError("the final summary has no clock arrivals")
    for clock, corner, count, earliest, latest, mean, skew in rows:
        report.check(f"{clock} skew at {corner}", float(skew) <= SKEW_LIMIT_PS or listed,
                     f"{float(skew):.1f} ps over {count} registers (limit {SKEW_LIMIT_PS})"
                     + (note if float(skew) > SKEW_LIMIT_PS else ""))
        if corner != "slow":
            continue
        report.check(f"{clock} insertion at slow", float(latest) <= INSERTION_LIMIT_PS or listed,
                     f"{float(latest):.1f} ps (limit {INSERTION_LIMIT_PS})"
                     + (note if float(latest) > INSERTION_LIMIT_PS else ""))
        if clock == "bus_clk":
            low, high = BUS_ARRIVAL_PS
            inside = low <= float(mean) <= high
            report.check("bus_clk mean arrival at slow", inside or listed,
                         f"{float(mean):.1f} ps (window {low} to {high})" + ("" if inside else note))
    # Capture flops under more than one branch are shown, not failed, while the pending list
    # names them under capture_branch; the lane budget itself is the capture report's
    branch_listed = "capture_branch" in pending
    for unit, flops, leaves, branches, depth in re.findall(
            r"^capture (\S+) flops (\d+) leaf_nets (\d+) branch_nets (\d+) buffers_from_mux (.*)$", text, re.M):
        one_branch = branches == "1"
        report.check(f"{unit} capture flops on one branch", int(flops) == 64 and (one_branch or branch_listed),
                     f"{flops} flops on {leaves} leaf nets under {branches} branch, {depth} buffers from the mux"
                     + ("" if one_branch or not branch_listed else " (listed in signoff/pending)"))


def check_constraints(report, logs):
    # Every stage that reads the constraints must match every object they name
    unmatched = []
    for log in sorted(logs.glob("*/*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"\[WARNING STA-\d+\].*(not found|does nothing)", line, re.I):
                unmatched.append(f"{log.parent.name}/{log.name}: {line.strip()}")
    for line in unmatched[:10]:
        print(f"      {line}")
    report.check("constraints match their objects in every stage", not unmatched, f"{len(unmatched)} warnings")


def parse_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        if master in MACRO_MASTERS:
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            macros.append((name, master, place))
    return units, die, macros


def check_macros(report, text, lef_folder):
    units, die, macros = parse_def(text)
    sizes = {}
    for master in MACRO_MASTERS:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", read(Path(lef_folder) / f"{master}.lef"))
        sizes[master] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    report.check("macro count", len(macros) == 12, len(macros))

    boxes = []
    for name, master, place in macros:
        if place is None:
            report.check(f"{name} placed", False, "not placed")
            continue
        x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        on_track = y % round(PIN_TRACK_PITCH * units / 1000) == 0
        report.check(f"{name} legal", inside and on_track,
                     f"{orientation} at {x / units:.3f} {y / units:.3f}, inside die {inside}, pins on M4 tracks {on_track}")
        boxes.append((name, box))
    overlaps = [(first[0], second[0]) for index, first in enumerate(boxes) for second in boxes[index + 1:]
                if first[1][0] < second[1][2] and second[1][0] < first[1][2]
                and first[1][1] < second[1][3] and second[1][1] < first[1][3]]
    report.check("macros overlap nothing", not overlaps, f"{len(overlaps)} overlapping pairs")


def check_supplies(report, text, summary):
    nets = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for supply in ("VDD", "VSS"):
        body = re.search(rf"- {supply}\b(.*?);", nets, re.S)
        report.check(f"{supply} in the DEF", body is not None, "special net present" if body else "missing")
    unconnected = re.search(r"^unconnected_supply_pins (\d+)(.*)$", summary, re.M)
    if unconnected is None:
        raise ValueError("the final summary has no count of unconnected supply pins")
    report.check("every supply pin on its net", unconnected.group(1) == "0",
                 f"{unconnected.group(1)} unconnected{unconnected.group(2)}")
    unrouted = re.search(r"^routed (\S+)$", summary, re.M)
    if unrouted is None:
        raise ValueError("the final summary does not say whether the design is routed")
    report.check("final design routed", unrouted.group(1) == "1", f"design_is_routed {unrouted.group(1)}")


def check_held(report, logs, stem, step_log):
    """A held-net ECO step: the nets that it changed are routed clean and imported"""
    counts = re.findall(r"Held ECO: (\d+) nets to route again", step_log)
    if len(counts) != 1:
        raise ValueError(f"the log of ECO step {stem} gives {len(counts)} counts of nets to route again")
    count = int(counts[0])
    detail = f"{count} nets routed again"
    routed = True
    if count:
        route_log = read(logs / "base" / f"{stem}_held_route.log")
        violations = re.findall(r"Number of violations = (\d+)", route_log)
        if not violations:
            raise ValueError(f"the held route of ECO step {stem} has no violation count")
        routed = int(violations[-1]) == 0
        rounds = re.findall(r"Held ECO round (\d+): (\d+) nets to route", route_log)
        if not rounds:
            raise ValueError(f"the held route of ECO step {stem} gives no round")
        count = int(rounds[-1][1])
        detail = f"{count} nets routed again in round {rounds[-1][0]}, {violations[-1]} violations"
    imported = "kept as before" in read(logs / "base" / f"{stem}_held_import.log")
    report.check(f"held-net route of ECO step {stem}", routed and imported,
                 detail + ("" if imported else ", not imported"))
    return count


def check_route(report, route_log, drc_report, eco_log, shift_log, logs=None, second_shift_log=""):
    violations = re.findall(r"Number of violations = (\d+)", route_log)
    if not violations:
        raise ValueError("the detailed route log has no violation count")
    report.check("router DRC after detailed route", int(violations[-1]) == 0, f"{violations[-1]} violations")
    markers = drc_report.count("violation type")
    report.check("router DRC report", markers == 0, f"{markers} markers")
    unrouted = "unrouted nets" in route_log.lower()
    report.check("every net routed", not unrouted, "design_is_routed passed" if not unrouted else "unrouted nets")
    changed = re.search(r"ECO: (\d+) instances added", eco_log)
    eco_violations = re.findall(r"Number of violations = (\d+)", eco_log)
    if "Held ECO:" in eco_log:
        total = check_held(report, logs, "5_4", eco_log)
        total += check_held(report, logs, "5_6", shift_log)
        total += check_held(report, logs, "5_8", second_shift_log)
        finished = "ECO: wrote 5_4_eco.odb" in read(logs / "base" / "5_4_eco_finish.log")
        report.check("ECO extracted and written", finished, f"{total} nets routed again in all steps")
        added = re.search(r"Shift ECO: (\d+) hold cells", shift_log)
        report.check("shift hold ECO ran", bool(added) or "nothing to change" in shift_log,
                     f"{added.group(1)} hold cells" if added else "no endpoint under the margin")
        return
    if changed:
        report.check("router DRC after the ECO", eco_violations and int(eco_violations[-1]) == 0,
                     f"{eco_violations[-1] if eco_violations else 'no count'} violations, {changed.group(1)} instances added")
    else:
        report.check("ECO ran", "ECO: wrote 5_4_eco.odb" in eco_log,
                     "nothing to fix" if "nothing to change" in eco_log else "no result line")

    # The shift-mode hold ECO either finds nothing or adds its cells and routes clean
    added = re.search(r"Shift ECO: (\d+) hold cells", shift_log)
    if "nothing to change" in shift_log:
        report.check("shift hold ECO ran", True, "no endpoint under the margin")
    else:
        wrote = "Shift ECO: wrote 5_4_eco.odb" in shift_log
        report.check("shift hold ECO ran", bool(added) and wrote,
                     (f"{added.group(1)} hold cells, " if added else "no hold cell line, ")
                     + ("routed clean and written" if wrote else "no database written (see 5_6_eco_shift.log)"))


def check_grid(report, final_log):
    unconnected = re.findall(r"\[(?:WARNING|ERROR) PSM-\d+\][^\n]*(?:unconnected|not connected)[^\n]*", final_log, re.I)
    analysed = re.findall(r"Worstcase voltage[^\n]*", final_log, re.I)
    for line in unconnected[:5]:
        print(f"      {line}")
    report.check("supplies connected in the grid analysis", bool(analysed) and not unconnected,
                 f"{len(analysed)} nets analysed, {len(unconnected)} connection warnings")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="results folder of the final stage")
    parser.add_argument("--reports", required=True, help="reports folder with one subfolder a variant")
    parser.add_argument("--logs", required=True, help="logs folder with one subfolder a variant")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--lef-folder", default="/opt/orfs/flow/platforms/asap7/lef")
    arguments = parser.parse_args()

    report = Report()
    reports, logs = Path(arguments.reports), Path(arguments.logs)
    try:
        pending = pending_keys(arguments.pending)
        for stage in SUMMARY_STAGES:
            folder = "final" if stage == "6_final" else "base"
            check_summary(report, stage, read(reports / folder / f"{stage}_summary.rpt"), pending)
        check_clocks(report, read(reports / "final" / "6_final_summary.rpt"), pending)
        check_constraints(report, logs)
        final_def = read(Path(arguments.final) / "6_final.def")
        check_macros(report, final_def, arguments.lef_folder)
        check_supplies(report, final_def, read(reports / "final" / "6_final_summary.rpt"))
        check_route(report, read(logs / "base" / "5_2_route.log"), (reports / "base" / "5_route_drc.rpt").read_text()
                    if (reports / "base" / "5_route_drc.rpt").exists() else "", read(logs / "base" / "5_4_eco.log"),
                    read(logs / "base" / "5_6_eco_shift.log"), logs, read(logs / "base" / "5_8_eco_shift.log"))
        check_grid(report, read(logs / "final" / "6_report.log"))
    except (OSError, ValueError, AttributeError) as error:
        report.check("flow results readable", False, error)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
