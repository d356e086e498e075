#!/usr/bin/env python3
# Event counter proof

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
MODULE = "irc_event_counter"
REGISTER = "count"

# The flop is turned inside out, so the proof sees its present value as the input state and its next value as an
# output, which covers every state and not only those reachable from reset.
HARNESS = """
module counter_proof (
  input  logic [31:0] state,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  output logic [31:0] next,
  output logic        next_ok,
  output logic        output_ok
);

  logic [31:0] count;
  logic        clock_out;

  irc_event_counter dut (
    .clk(1'b0),
    .rst_n(rst_n),
    .clear(clear),
    .step(step),
    .count(count),
    .\\count.c (clock_out),
    .\\count.d (next),
    .\\count.q (state)
  );

  assign next_ok = next == (rst_n ? (clear ? 32'd0 : state) + {31'd0, step} : 32'd0);
  assign output_ok = count == state;

endmodule
"""

PROOFS = [
    ("next count is (clear ? 0 : count) + step modulo 2^32, and 0 in reset", "-prove next_ok 1"),
    ("count output is the register", "-prove output_ok 1"),
    ("0xFFFFFFFF with a step and no clear goes to 0",
     "-set state 32'hFFFFFFFF -set rst_n 1 -set clear 0 -set step 1 -prove next 32'h00000000"),
]


def yosys_script(rtl, harness, timeout):
    lines = [
        f"read_slang {rtl} --top {MODULE}",
        "proc",
        "opt_clean",
        f"select -assert-count 1 {MODULE}/t:$dff {MODULE}/t:$sdff {MODULE}/t:$adff %u %u",
        "expose -evert-dff",
        f"read_verilog -sv {harness}",
        "hierarchy -top counter_proof",
        "flatten",
        "opt_clean",
    ]
    for _, prove in PROOFS:
        lines.append(f"sat -timeout {timeout} -verify -show-inputs {prove}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove the event counter's next-state function.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", f"{MODULE}.sv"))
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    arguments = parser.parse_args()
    rtl = os.path.abspath(arguments.rtl)
    print(f"counter proof: {rtl}")
    if not os.path.isfile(rtl):
        print(f"counter proof: FAIL, {rtl} is missing")
        return 1

    # Run every proof in one session
    with tempfile.TemporaryDirectory() as folder:
        harness = os.path.join(folder, "counter_proof.sv")
        script = os.path.join(folder, "counter_proof.ys")
        with open(harness, "w") as handle:
            handle.write(HARNESS)
        with open(script, "w") as handle:
            handle.write(yosys_script(rtl, harness, arguments.timeout))
        try:
            result = subprocess.run([arguments.yosys, "-q", "-l", os.path.join(folder, "yosys.log"), "-s", script],
                                    capture_output=True, text=True, timeout=len(PROOFS) * arguments.timeout + 60)
        except subprocess.TimeoutExpired:
            print("counter proof: FAIL, undecided within the time limit")
            return 1
        except FileNotFoundError:
            print(f"counter proof: FAIL, cannot run {arguments.yosys}")
            return 1
        with open(os.path.join(folder, "yosys.log")) as handle:
            log = handle.read()

    # Match each proof with its verdict
    verdicts = [line for line in log.splitlines()
                if "SUCCESS!" in line or "FAIL!" in line or "TIMEOUT" in line]
    proved = 0
    for index, (title, _) in enumerate(PROOFS):
        verdict = verdicts[index] if index < len(verdicts) else ""
        if "SUCCESS!" in verdict:
            proved += 1
            print(f"counter proof: proved: {title}")
        else:
            state = "undecided" if "TIMEOUT" in verdict else "failed" if verdict else "not reached"
            print(f"counter proof: {state}: {title}")
            break

    # Show the counterexample or the tool's complaint
    if proved < len(PROOFS) or result.returncode != 0:
        shown = [line for line in log.splitlines() if line.strip().startswith(("\\", "Time", "ERROR"))
                 and not line.strip().startswith("\\-")]
        for line in shown[:40]:
            print(f"  {line.rstrip()}")
        print(f"counter proof: FAIL, {proved} of {len(PROOFS)} proved")
        return 1
    print(f"counter proof: PASS, {proved} of {len(PROOFS)} proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
