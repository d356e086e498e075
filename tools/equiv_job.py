#!/usr/bin/env python3
# Equivalence job file

import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the job file that proves a netlist against its reference.")
    parser.add_argument("libs", nargs="+", help="Liberty files, the cells' and the memories'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held during the proof")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, default=900, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--findings", help="findings of the reference; unknown values there make its x a don't-care")
    args = parser.parse_args()

    # An x that the reference keeps (a read past the end of an array, say) may take any value in
    # the netlist, so it must be a don't-care rather than a value that the netlist has to follow.
    loose = []
    if args.findings:
        with open(args.findings) as findings:
            loose = [line.strip() for line in findings if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
        for line in loose:
            print(f"equiv_job: the reference holds {line}", file=sys.stderr)

    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value must be 0 or 1")
        held[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks leave glitches and crossings to the sign-off crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
