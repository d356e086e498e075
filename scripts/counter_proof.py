#!/usr/bin/env python3
# Event counter proof

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
MODULE = "irc_event_counter"
REGISTER = "count"
INCREMENT = "incremented"
RESET = "rst_n"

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
    ("next", "next count is (clear ? 0 : count) + step modulo 2^32, and 0 in reset", "-prove next_ok 1"),
    ("output", "count output is the register", "-prove output_ok 1"),
    ("wrap", "0xFFFFFFFF with a step and no clear goes to 0",
     "-set state 32'hFFFFFFFF -set rst_n 1 -set clear 0 -set step 1 -prove next 32'h00000000"),
]


def front_script(rtl):
    return [
        f"read_slang {rtl} --top {MODULE}",
        "proc",
        "opt_clean",
        f"select -assert-count 1 {MODULE}/t:$dff {MODULE}/t:$sdff {MODULE}/t:$adff %u %u",
        "expose -evert-dff",
    ]


def yosys_script(rtl, harness, timeout, proofs, mutation=()):
    lines = front_script(rtl) + list(mutation) + [
        f"read_verilog -sv {harness}",
        "hierarchy -top counter_proof",
        "flatten",
        "opt_clean",
    ]
    for _, _, prove in proofs:
        lines.append(f"sat -timeout {timeout} -verify -show-inputs {prove}")
    return "\n".join(lines) + "\n"


def run_yosys(yosys, folder, text, limit):
    script = os.path.join(folder, "counter_proof.ys")
    log_path = os.path.join(folder, "yosys.log")
    with open(script, "w") as handle:
        handle.write(text)
    result = subprocess.run([yosys, "-q", "-l", log_path, "-s", script], capture_output=True, text=True,
                            timeout=limit)
    log = ""
    if os.path.isfile(log_path):
        with open(log_path) as handle:
            log = handle.read()
    return result.returncode, log


def verdict_lines(log):
    return [line for line in log.splitlines() if "SUCCESS!" in line or "FAIL!" in line or "TIMEOUT" in line]


def first_error(log, returncode):
    errors = [line.strip() for line in log.splitlines() if line.strip().startswith("ERROR")]
    return errors[0] if errors else f"yosys exit code {returncode}"


def prove(arguments, rtl, proofs):
    # Run every proof in one session
    with tempfile.TemporaryDirectory() as folder:
        harness = os.path.join(folder, "counter_proof.sv")
        with open(harness, "w") as handle:
            handle.write(HARNESS)
        try:
            returncode, log = run_yosys(arguments.yosys, folder, yosys_script(rtl, harness, arguments.timeout, proofs),
                                        len(proofs) * arguments.timeout + 60)
        except subprocess.TimeoutExpired:
            print("counter proof: FAIL, undecided within the time limit")
            return 1
        except FileNotFoundError:
            print(f"counter proof: FAIL, cannot run {arguments.yosys}")
            return 1

    # Match each proof with its verdict
    verdicts = verdict_lines(log)
    proved = 0
    for index, (_, title, _) in enumerate(proofs):
        verdict = verdicts[index] if index < len(verdicts) else ""
        if "SUCCESS!" in verdict:
            proved += 1
            print(f"counter proof: proved: {title}")
        else:
            state = "undecided" if "TIMEOUT" in verdict else "failed" if verdict else "not reached"
            print(f"counter proof: {state}: {title}")
            break

    # Show the counterexample or the tool's complaint
    if proved < len(proofs) or returncode != 0:
        shown = [line for line in log.splitlines() if line.strip().startswith(("\\", "Time", "ERROR"))
                 and not line.strip().startswith("\\-")]
        for line in shown[:40]:
            print(f"  {line.rstrip()}")
        print(f"counter proof: FAIL, {proved} of {len(proofs)} proved")
        return 1
    print(f"counter proof: PASS, {proved} of {len(proofs)} proved")
    return 0


def read_netlist(arguments, rtl):
    # Buffer the register's output so that its bits have drivers of their own to mutate
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "counter.json")
        text = "\n".join(front_script(rtl) + [f"insbuf {MODULE}/w:{REGISTER}", f"write_json {netlist}"]) + "\n"
        returncode, log = run_yosys(arguments.yosys, folder, text, arguments.timeout + 60)
        if returncode != 0 or not os.path.isfile(netlist):
            raise RuntimeError(f"cannot write the netlist ({first_error(log, returncode)})")
        with open(netlist) as handle:
            return json.load(handle)["modules"][MODULE]


def wire_bits(netlist, wire, width):
    if wire not in netlist["netnames"]:
        raise RuntimeError(f"wire {wire} is missing")
    bits = netlist["netnames"][wire]["bits"]
    if len(bits) != width or not all(isinstance(bit, int) for bit in bits):
        raise RuntimeError(f"wire {wire} is not {width} bits of logic")
    return bits


def ports_on(netlist, bit, direction):
    return [(name, port, index)
            for name, cell in sorted(netlist["cells"].items())
            for port, signal in sorted(cell["connections"].items())
            if cell["port_directions"].get(port) == direction
            for index, connected in enumerate(signal) if connected == bit]


def mutate_command(mode, target):
    cell, port, index = target
    if re.search(r"\s", cell):
        raise RuntimeError(f"cell name {cell!r} cannot be passed to mutate")
    return f"mutate -mode {mode} -module {MODULE} -cell {cell} -port {port} -portbit {index}"


def mutant_list(netlist):
    # Mutate each bit at its one driver in the netlist instead of in the source text. Every reader then sees the
    # fault, and no line of the RTL has to be matched.
    def driver(wire, bit, index):
        drivers = ports_on(netlist, bit, "output")
        if len(drivers) != 1:
            raise RuntimeError(f"{wire}[{index}] has {len(drivers)} drivers, not 1")
        return drivers[0]

    mutants = []
    for index, bit in enumerate(wire_bits(netlist, INCREMENT, 32)):
        target = driver(INCREMENT, bit, index)
        for value in (0, 1):
            mutants.append((f"{INCREMENT}[{index}] stuck {value}", [mutate_command(f"const{value}", target)]))
    for index, bit in enumerate(wire_bits(netlist, REGISTER, 32)):
        target = driver(REGISTER, bit, index)
        for mode, label in (("const0", "stuck 0"), ("const1", "stuck 1"), ("inv", "inverted")):
            mutants.append((f"{REGISTER}[{index}] {label}", [mutate_command(mode, target)]))

    # Hold every reader of the reset at its idle level, which removes the reset branch
    readers = ports_on(netlist, wire_bits(netlist, RESET, 1)[0], "input")
    if not readers:
        raise RuntimeError(f"{RESET} has no readers")
    mutants.append(("lost reset", [mutate_command("const1", target) for target in readers]))
    return mutants


def run_mutant(arguments, rtl, proofs, mutation):
    # Apply the mutation after the flop is everted, then run the unchanged proofs
    with tempfile.TemporaryDirectory() as folder:
        harness = os.path.join(folder, "counter_proof.sv")
        with open(harness, "w") as handle:
            handle.write(HARNESS)
        text = yosys_script(rtl, harness, arguments.timeout, proofs, [f"insbuf {MODULE}/w:{REGISTER}"] + mutation)
        try:
            returncode, log = run_yosys(arguments.yosys, folder, text, len(proofs) * arguments.timeout + 60)
        except subprocess.TimeoutExpired:
            return "timed out", "no verdict within the time limit"
        except OSError as error:
            return "not run", str(error)

    # Count the applied mutations, then find the first proof that fails
    applied = len(re.findall(r"^Add (input|output) (constant|inverter) ", log, re.MULTILINE))
    if applied != len(mutation):
        return "not run", f"{applied} of {len(mutation)} mutations applied ({first_error(log, returncode)})"
    verdicts = verdict_lines(log)
    for index, (_, title, _) in enumerate(proofs):
        verdict = verdicts[index] if index < len(verdicts) else ""
        if "SUCCESS!" in verdict:
            continue
        if "FAIL!" in verdict and "Called with -verify and proof did fail!" in log:
            return "caught", title
        if "TIMEOUT" in verdict:
            return "undecided", title
        return "not run", f"no verdict for {title} ({first_error(log, returncode)})"
    if returncode != 0:
        return "not run", first_error(log, returncode)
    return "survived", "every proof passed"


def check_mutants(arguments, rtl, proofs):
    if prove(arguments, rtl, proofs) != 0:
        print("counter proof: FAIL, the unmutated design must pass before its mutants are run")
        return 1

    # List the mutants from the netlist
    try:
        mutants = mutant_list(read_netlist(arguments, rtl))
    except (RuntimeError, KeyError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"counter proof: FAIL, cannot list the mutants: {error}")
        return 1
    print(f"counter proof: {len(mutants)} mutants, {arguments.jobs} at a time")

    # Run the mutants
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_mutant, arguments, rtl, proofs, mutation): name for name, mutation in mutants}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                outcome, detail = future.result()
            except Exception as error:
                outcome, detail = "not run", f"{type(error).__name__}: {error}"
            outcomes[name] = outcome
            shown = f"caught by {detail}" if outcome == "caught" else f"{outcome}, {detail}"
            print(f"counter proof: mutant {name}: {shown}", flush=True)

    # Summarize in list order
    caught = sum(outcome == "caught" for outcome in outcomes.values())
    print(f"counter proof: mutants: {caught} of {len(mutants)} caught")
    missed = [(name, outcomes.get(name, "no verdict")) for name, _ in mutants if outcomes.get(name) != "caught"]
    if missed:
        for outcome in sorted({outcome for _, outcome in missed}):
            names = [name for name, found in missed if found == outcome]
            print(f"counter proof: {outcome}: {', '.join(names)}")
        print(f"counter proof: FAIL, {len(missed)} of {len(mutants)} mutants not caught")
        return 1
    print(f"counter proof: PASS, {caught} of {len(mutants)} mutants caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove the event counter's next-state function.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", f"{MODULE}.sv"))
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    parser.add_argument("--proofs", default=",".join(key for key, _, _ in PROOFS),
                        help="comma-separated proofs to run, from " + ", ".join(key for key, _, _ in PROOFS))
    parser.add_argument("--mutants", action="store_true",
                        help="also require every mutant of the design to fail a proof")
    parser.add_argument("--jobs", type=int, default=4, help="mutants run at a time")
    arguments = parser.parse_args()
    keys = [key for key in arguments.proofs.split(",") if key]
    unknown = [key for key in keys if key not in [known for known, _, _ in PROOFS]]
    if unknown or not keys:
        parser.error(f"unknown proofs in --proofs: {arguments.proofs}")
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")
    proofs = [proof for proof in PROOFS if proof[0] in keys]
    rtl = os.path.abspath(arguments.rtl)
    print(f"counter proof: {rtl}")
    if not os.path.isfile(rtl):
        print(f"counter proof: FAIL, {rtl} is missing")
        return 1
    if arguments.mutants:
        return check_mutants(arguments, rtl, proofs)
    return prove(arguments, rtl, proofs)


if __name__ == "__main__":
    sys.exit(main())
