#!/usr/bin/env python3
# Four-state reset check of the top RTL

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

from simulation import SimulationError, simulate

BENCH_TOP = "irc_x_tb"


def progress(message):
    print(f"xcheck: {message}", flush=True)


def fail(message):
    print(f"xcheck: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulate the top RTL from an unknown start through both resets "
                                                 "and fail on any unknown control output.")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the design's file names start from")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of clock gates and memories")
    parser.add_argument("--bench", type=Path, default=Path("tests/checks/irc_x_tb.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/xcheck"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="command with {files}, {top} and {plusargs} (default: $SIMULATOR)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    started = time.time()
    if not arguments.design.is_file():
        fail(f"{arguments.design} is missing")
    design = json.loads(arguments.design.read_text())
    if not design.get("files"):
        fail(f"{arguments.design} lists no files")
    sources = [arguments.root / name for name in design["files"]]
    includes = [arguments.root / name for name in design.get("inc") or []]
    for path in [*sources, *arguments.models, arguments.bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    progress(f"{len(sources)} RTL files of {design.get('top')}, {len(arguments.models)} models, "
             f"bench {arguments.bench}")

    # Write the file list and simulate
    arguments.work.mkdir(parents=True, exist_ok=True)
    files = arguments.work / "files.f"
    lines = [f"+incdir+{path.resolve()}" for path in includes]
    lines += [str(path.resolve()) for path in [*arguments.models, *sources, arguments.bench]]
    files.write_text("\n".join(lines) + "\n")
    log_path = arguments.work / "simulation.log"
    try:
        returncode, log_text = simulate(arguments.simulator, files.resolve(), BENCH_TOP, [], log_path,
                                        arguments.timeout, "xcheck")
    except SimulationError as error:
        fail(str(error))

    # Judge the bench's own summary as well as the exit code
    summary = re.search(r"^irc_x_tb: (\d+) checks to core_clk edge (\d+), (\d+) unknown control outputs",
                        log_text, flags=re.M)
    if returncode != 0:
        print("".join(log_text.splitlines(keepends=True)[-12:]), end="")
        fail(f"the simulator exited with {returncode} (log: {log_path})")
    if not summary or not re.search(r"^irc_x_tb: passed", log_text, flags=re.M):
        fail(f"the bench gave no passing summary (log: {log_path})")
    if int(summary.group(3)) != 0 or int(summary.group(1)) == 0:
        fail(f"{summary.group(3)} unknown control outputs in {summary.group(1)} checks")
    progress(f"PASS in {time.time() - started:.0f} s: {summary.group(1)} checks to core_clk edge "
             f"{summary.group(2)}, no control output unknown after reset")


if __name__ == "__main__":
    main()
