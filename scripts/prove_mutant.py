#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The correlator's pipeline, from the issue of a sample to done. Every stage
# holds a valid bit, and a stage holds the final sample of the last lag when
# its final tag is set as well.
CALIBRATOR_HELPER = """
  logic        proof_correlate;
  logic [16:0] proof_valid;
  logic [16:0] proof_final;
  logic        proof_order;

  assign proof_correlate = u_cal_control.state == 2'd3;
  assign proof_valid = {u_correlator.done, u_correlator.decided, u_correlator.decide, u_correlator.estimate_valid,
                        u_correlator.sum_done, u_correlator.stage_valid, u_correlator.tag_valid, u_correlator.issuing};
  assign proof_final = {u_correlator.done, u_correlator.decided, u_correlator.decide,
                        u_correlator.estimate_valid & u_correlator.estimate_final,
                        u_correlator.sum_done & u_correlator.sum_final,
                        u_correlator.stage_valid & u_correlator.stage_final,
                        u_correlator.tag_valid & u_correlator.tag_final, 1'b0};

  // nothing is issued or in flight behind the final sample
  always_comb begin
    proof_order = 1'b1;
    for (int p = 1; p < 17; p++) begin
      if (proof_final[p] && (proof_valid & ((17'd1 << p) - 17'd1)) != 17'd0) proof_order = 1'b0;
    end
  end

  // the correlator runs only in CORRELATE and starts empty
  assign proof_ok = (proof_valid == 17'd0 | proof_correlate)
                  & (~correlate_start | (proof_correlate & proof_valid == 17'd0))
                  & proof_order;
"""

# A response's end word passes from the read-back sequencer through the
# transmitter and the output stage to the link. At most one is on its way,
# none while the sequencer runs, and the parser stays busy until the link
# has taken it.
CFG_STATUS_HELPER = """
  logic       proof_sequencer_busy;
  logic [2:0] proof_end_words;
  logic       proof_header_waiting;
  logic       proof_packet_read;

  assign proof_sequencer_busy = u_readback.state != 3'd0;
  assign proof_end_words = 3'(end_push) + 3'(u_status_tx.end_pending)
                         + 3'(tx_valid & (tx_data[31:28] == 4'd4))
                         + 3'(u_status_skid.skid_valid & (u_status_skid.skid_data[31:28] == 4'd4))
                         + 3'(sts_valid & (sts_data[31:28] == 4'd4));

  // the operation of the packet on the link, from its header
  assign proof_header_waiting = u_parser.word_valid & (u_parser.word_kind == 2'd0);
  assign proof_packet_read = proof_header_waiting ? (u_parser.word[23:22] != 2'd0) : (u_parser.packet_op != 2'd0);

  assign proof_ok = (~proof_sequencer_busy | (u_parser.busy & (proof_end_words == 3'd0)))
                  & (u_parser.busy | (~proof_sequencer_busy & (proof_end_words == 3'd0)))
                  & (proof_end_words <= 3'd1)
                  & (~read_start | ~u_parser.busy)
                  & (~cfg_ready | ~((u_parser.expected == 2'd3) & u_parser.check_of_read & u_parser.busy))
                  & (~(u_parser.word_valid & (u_parser.word_kind == 2'd3)) | (u_parser.expected == 2'd0))
                  & (~(proof_header_waiting & (u_parser.expected != 2'd0)) | u_parser.word_header_ok)
                  & ((u_parser.expected == 2'd0) | (proof_packet_read == u_parser.check_of_read));
"""

UNITS = {
    "calibrator": {
        "files": ["demod_pkg.sv", "cal_control.sv", "correlator.sv", "sincos_table.sv", "rotator.sv", "clock_gate.sv",
                  "calibrator.sv", "sample_capture.sv", "symbol_capture.sv", "sram_256x32.sv", "sram_256x64.sv"],
        "free": ["sample_capture", "symbol_capture"],
        "last_port": "  output logic [63:0]          rb_data\n);",
        "helper": CALIBRATOR_HELPER,
    },
    "cfg_status": {
        "files": ["demod_pkg.sv", "cfg_parser.sv", "cfg_registers.sv", "readback.sv", "status_tx.sv",
                  "status_skid.sv", "cfg_status.sv"],
        "free": [],
        "last_port": "  input  logic [63:0]                         rb_data\n);",
        "helper": CFG_STATUS_HELPER,
    },
}

MUTANTS = [
    {
        "name": "102",
        "what": "state == CORRELATE stuck at 1 in the margin-failed flag",
        "unit": "calibrator",
        "file": "cal_control.sv",
        "old": "assign failed = (state == CORRELATE) & ~abort",
        "new": "assign failed = 1'b1 & ~abort",
        "expect": "equivalent",
    },
    {
        "name": "102-capture",
        "what": "state == CAPTURE stuck at 1 in the abort",
        "unit": "calibrator",
        "file": "cal_control.sv",
        "old": "assign abort = ((state == CAPTURE) | (state == CORRELATE))",
        "new": "assign abort = (1'b1 | (state == CORRELATE))",
        "expect": "different",
    },
    {
        "name": "record-start",
        "what": "state == SETTLE stuck at 1 where the records start (survivor 110 of release 1.9's draw)",
        "unit": "calibrator",
        "file": "cal_control.sv",
        "old": "assign record_start = (state == SETTLE) & settled",
        "new": "assign record_start = 1'b1 & settled",
        "expect": "equivalent",
    },
    {
        "name": "record-start-idle",
        "what": "state == SETTLE read as state == IDLE where the records start",
        "unit": "calibrator",
        "file": "cal_control.sv",
        "old": "assign record_start = (state == SETTLE) & settled",
        "new": "assign record_start = (state == IDLE) & settled",
        "expect": "different",
    },
    {
        "name": "110",
        "what": "state == IDLE stuck at 1 where the read-back sequencer starts a read",
        "unit": "cfg_status",
        "file": "readback.sv",
        "old": "assign begin_read = read_start & (state == IDLE);",
        "new": "assign begin_read = read_start & 1'b1;",
        "expect": "equivalent",
    },
    {
        "name": "110-registers",
        "what": "state == IDLE read as state == REGISTERS where the read-back sequencer starts a read",
        "unit": "cfg_status",
        "file": "readback.sv",
        "old": "assign begin_read = read_start & (state == IDLE);",
        "new": "assign begin_read = read_start & (state == REGISTERS);",
        "expect": "different",
    },
]


def patch(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"prove_mutant: '{old}' is not found exactly once in {path}")
    path.write_text(text.replace(old, new))


def copy_side(top_name, side, folder):
    unit = UNITS[top_name]
    folder.mkdir(parents=True)
    for name in unit["files"]:
        shutil.copy(ROOT / "rtl" / name, folder / name)

    # the proof output, held by the helper invariants in the first copy
    top = folder / (top_name + ".sv")
    patch(top, unit["last_port"], unit["last_port"][:-3] + ",\n  output logic proof_ok\n);")
    body = unit["helper"] if (side == "gold" and unit["helper"]) else "  assign proof_ok = 1'b1;\n"
    text = top.read_text()
    cut = text.rindex("endmodule")
    top.write_text(text[:cut] + body + "\n" + text[cut:])


def yosys_script(unit, top, work):
    simlib = sorted(str(path) for path in (ROOT / "simlib").glob("*.sv"))
    lines = []
    for side in ("gold", "gate"):
        files = " ".join(str(work / side / name) for name in unit["files"])
        blackboxes = " ".join(f"--blackboxed-module {name}" for name in unit["free"])
        lines += [f"read_slang --top {top} {blackboxes} {files} {' '.join(simlib)}",
                  f"hierarchy -top {top}"]
        if unit["free"]:
            cells = " ".join(f"{top}/c:u_{name}" for name in unit["free"])
            lines.append(f"expose -evert {cells}")
        lines += ["proc", "opt_clean", f"rename {top} {side}", f"design -stash {side}"]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        # keep the clock gate's latch, with the clock as one more free input
        "clk2fflogic",
        "opt_clean",
        # every register of both copies starts at zero, and the reset is free in every cycle
        "setundef -undriven -zero",
        "setundef -init -zero",
        # the sine table's quarter-wave case becomes a ROM, which the AIGER writer cannot take
        "memory_map",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -zero",
        "stat",
        f"write_aiger -zinit {work / 'miter.aig'}",
    ]
    return "\n".join(lines) + "\n"


def prove(mutant, out, pdr_seconds, budget):
    unit = UNITS[mutant["unit"]]
    work = out / mutant["name"]
    shutil.rmtree(work, ignore_errors=True)

    # copies of the unit, the mutant in the second
    copy_side(mutant["unit"], "gold", work / "gold")
    copy_side(mutant["unit"], "gate", work / "gate")
    patch(work / "gate" / mutant["file"], mutant["old"], mutant["new"])

    # miter of the two as AIGER
    script = work / "miter.ys"
    script.write_text(yosys_script(unit, mutant["unit"], work))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not (work / "miter.aig").exists():
        return "no miter", f"yosys exit {result.returncode}, see {work / 'yosys.log'}"

    # sequential equivalence of the miter
    command = f"read_aiger {work / 'miter.aig'}; print_stats; dprove -v -T {pdr_seconds}"
    start = time.time()
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, cwd=work,
                                timeout=budget, env=dict(os.environ, TMPDIR="/tmp"))
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as stop:
        output = stop.stdout or ""
        text = (output.decode() if isinstance(output, bytes) else output) + f"\nstopped after {budget} s\n"
    seconds = time.time() - start
    (work / "abc.log").write_text(text)

    if "Networks are equivalent" in text:
        verdict = "equivalent"
    elif re.search("Networks are not equivalent", text, re.IGNORECASE):
        verdict = "different"
    else:
        verdict = "undecided"
    detail = [line.strip() for line in text.splitlines()
              if re.search(r"Networks are|was asserted in frame|^\s*\S+\s*:\s*i/o", line)]
    return verdict, f"{seconds:.1f} s; " + "; ".join(detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to prove, all by default")
    parser.add_argument("--out", default="build/prove")
    parser.add_argument("--pdr-seconds", type=int, default=300)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"prove_mutant: {tool} not found")
    unknown = set(args.names) - {m["name"] for m in MUTANTS}
    if unknown:
        sys.exit(f"prove_mutant: unknown mutant {', '.join(sorted(unknown))}")
    chosen = [m for m in MUTANTS if not args.names or m["name"] in args.names]

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for mutant in chosen:
        print(f"[prove] {mutant['name']}: {mutant['what']} ({mutant['unit']}), expecting {mutant['expect']}",
              flush=True)
        verdict, detail = prove(mutant, out, args.pdr_seconds, args.budget)
        status = "PASS" if verdict == mutant["expect"] else "FAIL"
        failed += status == "FAIL"
        print(f"{status} {mutant['name']}: {verdict} ({detail})", flush=True)
    print(f"PROVE {'FAIL' if failed else 'PASS'}: {len(chosen) - failed} of {len(chosen)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
