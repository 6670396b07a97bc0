#!/usr/bin/env python3
# ============================================================================
# loop_proof.py    Loop patch proved equal to the RTL without it
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

MODULES = ("mlb_stats", "mlb_sched", "mlb_intake", "mlb_admit")
TIME_LIMIT_S = 1500

CLOCK_GATE_STUB = """module mlb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
"""

# The admission's one-hot class register equals the decode of its other
# outputs after the first edge, which is what the scheduler read before.
ONE_HOT_CHECK = """module one_hot_check (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             intake_valid,
  input  logic [511:0]     intake_data,
  input  logic             intake_first,
  input  logic             intake_last,
  input  logic [2:0]       intake_class,
  input  logic [5:0]       intake_session,
  input  logic [12:0]      intake_length,
  input  logic [6:0]       intake_cells,
  input  logic             intake_enabled,
  input  logic             intake_length_error,
  input  logic [7*8-1:0]   csr_class_thresh,
  input  logic             bufmgr_cell_freed
);
  logic             admit_valid;
  logic [511:0]     admit_data;
  logic             admit_first;
  logic             admit_last;
  logic [2:0]       admit_class;
  logic [5:0]       admit_session;
  logic [12:0]      admit_length;
  logic [7:0]       admit_first_onehot;
  logic [48*8-1:0]  admit_drops;
  logic [31:0]      admit_length_errors;
  logic [31:0]      admit_disabled_drops;
  logic [6:0]       admit_occupancy;

  ports_mlb_admit dut (.*);

  logic stepped = 1'b0;
  always_ff @(posedge core_clk) stepped <= 1'b1;

  always_comb begin
    if (stepped) begin
      for (int c = 0; c < 8; c++) begin
        assert (admit_first_onehot[c] == (admit_valid & admit_first & (admit_class == 3'(c))));
      end
    end
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Proof copies
# ----------------------------------------------------------------------------

def proof_copy(text, prefix):
    """Clock gates as enables, concurrent assertions out, the statistics
    macro cut at its ports, and the module renamed."""
    gates = {}
    for match in re.finditer(r"mlb_clock_gate\s+(\w+)\s*\((.*?)\);", text, re.S):
        ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", match.group(2)))
        gated = ports["gated_clk"].strip()
        gates[re.sub(r"\[.*\]", "", gated)] = (ports["clk"].strip(), ports["enable"].strip(), gated)

    def as_enable(match):
        clock = match.group(1).strip()
        key = re.sub(r"\[.*\]", "", clock)
        if key not in gates:
            return match.group(0)
        source, enable, gated = gates[key]
        index = re.search(r"\[.*\]", clock)
        gated_index = re.search(r"\[.*\]", gated)
        if index and gated_index and index.group(0) != gated_index.group(0):
            enable = enable.replace(gated_index.group(0), index.group(0))
        return f"always_ff @(posedge {source}) if ({enable})"

    text = re.sub(r"always_ff\s*@\(posedge\s+([^)]+(?:\[[^\]]*\])?)\)", as_enable, text)
    text = re.sub(r"\n\s*\w+\s*:\s*assert property \(.*?\);\n", "\n", text, flags=re.S)
    if "mlb_ram_64x64 u_stats_ram" in text:
        text = re.sub(r"mlb_ram_64x64 u_stats_ram \(.*?\);",
                      "assign stats_read_value = cut_read_data;\n"
                      "  assign cut_read_enable = s0_valid;\n"
                      "  assign cut_read_address = s0_session;\n"
                      "  assign cut_write_enable = write_enable;\n"
                      "  assign cut_write_address = write_entry;\n"
                      "  assign cut_write_data = write_enable ? write_value : 64'd0;", text, flags=re.S)
        text = text.replace("  output logic        stats_run\n",
                            "  output logic        stats_run,\n"
                            "  input  logic [63:0] cut_read_data,\n"
                            "  output logic        cut_read_enable,\n"
                            "  output logic [5:0]  cut_read_address,\n"
                            "  output logic        cut_write_enable,\n"
                            "  output logic [5:0]  cut_write_address,\n"
                            "  output logic [63:0] cut_write_data\n")
    return re.sub(r"\bmodule (mlb_\w+)", lambda match: f"module {prefix}_{match.group(1)}", text)


def adapt_gate(module, text):
    """Give the patched module the ports of the unpatched one: the
    scheduler decodes the admitted class itself, and the admission keeps
    its one-hot register inside."""
    if module == "mlb_sched":
        port = "  input  logic [7:0]   admit_first_onehot,\n"
        if port not in text:
            raise SystemExit("FAIL: the patched scheduler has no one-hot class input")
        text = text.replace(port, "  input  logic         admit_valid,\n"
                                  "  input  logic         admit_first,\n"
                                  "  input  logic [2:0]   admit_class,\n", 1)
        text = text.replace(");\n", ");\n\n  logic [7:0] admit_first_onehot;\n"
                            "  always_comb for (int c = 0; c < 8; c++) admit_first_onehot[c] = "
                            "admit_valid & admit_first & (admit_class == 3'(c));\n", 1)
    if module == "mlb_admit":
        port = "  output logic [7:0]       admit_first_onehot,\n"
        if port not in text:
            raise SystemExit("FAIL: the patched admission has no one-hot class output")
        text = text.replace(port, "", 1)
        text = text.replace(");\n", ");\n\n  logic [7:0] admit_first_onehot;\n", 1)
    return text


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def run(command, folder, log):
    with open(os.path.join(folder, log), "w") as out:
        try:
            return subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            return None


def prove_module(module, folder):
    script = f"""read_slang clock_gate.sv gold_{module}.sv gate_{module}.sv --top gold_{module} --top gate_{module}
setattr -mod -unset top gold_{module} gate_{module}
proc
flatten
opt_clean
memory -nomap
async2sync
equiv_make gold_{module} gate_{module} equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
"""
    with open(os.path.join(folder, f"equiv_{module}.ys"), "w") as out:
        out.write(script)
    status = run(["yosys", "-q", "-l", f"equiv_{module}.yosys.log", "-s", f"equiv_{module}.ys"], folder,
                 f"equiv_{module}.log")
    text = open(os.path.join(folder, f"equiv_{module}.yosys.log")).read() if \
        os.path.exists(os.path.join(folder, f"equiv_{module}.yosys.log")) else ""
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status is None:
        return f"FAIL {module}: no answer within {TIME_LIMIT_S} s"
    if status != 0 or not counts or "Equivalence successfully proven" not in text:
        detail = f"{counts.group(2)} cells unproven" if counts else "see the log"
        return f"FAIL {module}: not proven, {detail} (equiv_{module}.yosys.log)"
    return f"PASS {module}: {counts.group(1)} of {counts.group(1)} cells proven equal"


def prove_one_hot(folder):
    with open(os.path.join(folder, "one_hot.sv"), "w") as out:
        out.write(ONE_HOT_CHECK)
    with open(os.path.join(folder, "one_hot.sby"), "w") as out:
        out.write("[options]\nmode prove\ndepth 4\n\n[engines]\nsmtbmc yices\n\n[script]\n"
                  "read_slang clock_gate.sv ports_mlb_admit.sv one_hot.sv --top one_hot_check\n"
                  "prep -top one_hot_check\n\n[files]\nclock_gate.sv\nports_mlb_admit.sv\none_hot.sv\n")
    status = run(["sby", "-f", "one_hot.sby"], folder, "one_hot.log")
    text = open(os.path.join(folder, "one_hot.log")).read()
    if status == 0 and "DONE (PASS" in text:
        return "PASS admission one-hot class: equal to the decode after the first edge, by k-induction"
    return f"FAIL admission one-hot class: {'no answer' if status is None else 'not proven'} (one_hot.log)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="RTL folder without the loop patch")
    parser.add_argument("--gate", required=True, help="RTL folder with the loop patch")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_gate.sv"), "w") as out:
        out.write(CLOCK_GATE_STUB)
    for module in MODULES:
        gold = open(os.path.join(args.gold, f"{module}.sv")).read()
        gate = open(os.path.join(args.gate, f"{module}.sv")).read()
        with open(os.path.join(args.out, f"gold_{module}.sv"), "w") as out:
            out.write(proof_copy(gold, "gold"))
        with open(os.path.join(args.out, f"gate_{module}.sv"), "w") as out:
            out.write(adapt_gate(module, proof_copy(gate, "gate")))
        # The admission's own checks of the buffer manager's frees hold
        # only with the buffer manager beside it, so the one-hot proof,
        # whose inputs are free, leaves them out.
        if module == "mlb_admit":
            ports = re.sub(r"\n\s*assert \(.*?\);", "", proof_copy(gate, "ports"))
            with open(os.path.join(args.out, "ports_mlb_admit.sv"), "w") as out:
                out.write(ports)

    results = [prove_module(module, args.out) for module in MODULES]
    results.append(prove_one_hot(args.out))
    for line in results:
        print(line)
    failed = any(line.startswith("FAIL") for line in results)
    print(f"LOOP PROOF {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
