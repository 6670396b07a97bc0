#!/usr/bin/env python3
# ============================================================================
# bucket_gate_proof.py    Gated bucket levels proved equal to the ungated scheduler
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

from loop_proof import CLOCK_GATE_STUB, proof_copy

SCAN_PORT = "  input  logic         scan_en,\n"
RESET_PORT = "  input  logic         core_rst,\n"


# ----------------------------------------------------------------------------
# Proof copies
# ----------------------------------------------------------------------------

# The gate copy takes scan_en for its gates, which the proof copy models as
# enables, so the gold copy gets the same input and leaves it unread.
def gold_copy(text):
    text = proof_copy(text, "gold")
    if "mlb_clock_gate u_level_gate" in text:
        raise SystemExit("FAIL: the copy without the level gates already holds them")
    if SCAN_PORT not in text:
        if RESET_PORT not in text:
            raise SystemExit("FAIL: the copy without the level gates has no core_rst input")
        text = text.replace(RESET_PORT, RESET_PORT + SCAN_PORT, 1)
    return text


def gate_copy(text):
    text = proof_copy(text, "gate")
    if "mlb_clock_gate u_level_gate" not in text:
        raise SystemExit("FAIL: the gated copy has no level gate")
    if not re.search(r"always_ff @\(posedge core_clk\) if \(level_load\) begin\s+if \(core_rst\) begin\s+level <= ", text):
        raise SystemExit("FAIL: the level register is not clocked through its gate")
    return text


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Status of yosys, or None at the time limit. Its process group is stopped
# at the limit.
def run(command, folder, log, limit):
    with open(os.path.join(folder, log), "w") as out:
        process = subprocess.Popen(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# Every register of the gated copy pairs by name with one of the ungated
# copy, so one step closes the induction. The only difference between them
# is the hold, which is combinational once both levels are equal.
def prove(folder, limit):
    script = """read_slang clock_gate.sv gold_mlb_sched.sv gate_mlb_sched.sv --top gold_mlb_sched --top gate_mlb_sched
setattr -mod -unset top gold_mlb_sched gate_mlb_sched
proc
flatten
opt_clean
memory -nomap
async2sync
equiv_make gold_mlb_sched gate_mlb_sched equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
"""
    with open(os.path.join(folder, "equiv.ys"), "w") as out:
        out.write(script)
    status = run(["yosys", "-q", "-l", "equiv.yosys.log", "-s", "equiv.ys"], folder, "equiv.log", limit)
    path = os.path.join(folder, "equiv.yosys.log")
    text = open(path).read() if os.path.exists(path) else ""
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    unproven = sorted({re.sub(r"_gold$", "", name) for name in
                       re.findall(r"Unproven \$equiv \S+: \\(\S+?) ", text)})
    if status is None:
        return False, f"no answer within {limit} s", unproven
    if not counts:
        error = re.search(r"ERROR: (.*)", text)
        return False, f"no result, {error.group(1) if error else 'see the log'}", unproven
    if status != 0 or "Equivalence successfully proven" not in text:
        total = int(counts.group(1)) + int(counts.group(2))
        return False, f"not proven, {counts.group(2)} of {total} cells unproven", unproven
    return True, f"{counts.group(1)} of {counts.group(1)} cells proven equal, one step", unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="scheduler without the level gates")
    parser.add_argument("--gate", required=True, help="scheduler with the level gates")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for the proof")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_gate.sv"), "w") as out:
        out.write(CLOCK_GATE_STUB)
    with open(os.path.join(args.out, "gold_mlb_sched.sv"), "w") as out:
        out.write(gold_copy(open(args.gold).read()))
    with open(os.path.join(args.out, "gate_mlb_sched.sv"), "w") as out:
        out.write(gate_copy(open(args.gate).read()))

    passed, result, unproven = prove(args.out, args.time_limit)
    print(f"{'PASS' if passed else 'FAIL'} mlb_sched: {result} ({args.out}/equiv.yosys.log)")
    if unproven:
        print(f"unproven: {', '.join(unproven)}")
    print(f"BUCKET GATE PROOF {'PASS' if passed else 'FAIL'}, {time.time() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
