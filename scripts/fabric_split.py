#!/usr/bin/env python3
# Fabric reset split check of the top RTL

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

from simulation import SimulationError, simulate

BENCH_TOP = "fabric_split_tb"


def progress(message):
    print(f"fabric_split: {message}", flush=True)


def fail(message):
    print(f"fabric_split: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cut a configuration write by a one-edge fabric reset that the "
                                                 "synchronizer, the pin's flops or both take, and fail unless the "
                                                 "write is performed once with its own data or not at all.")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the design's file names start from")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of clock gates and memories")
    parser.add_argument("--bench", type=Path, default=Path("tests/checks/fabric_split_tb.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/fabric_split"))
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
    progress(f"{len(sources)} RTL files of {design.get('top')}, bench {arguments.bench}")

    # Write the file list and simulate
    arguments.work.mkdir(parents=True, exist_ok=True)
    files = arguments.work / "files.f"
    lines = [f"+incdir+{path.resolve()}" for path in includes]
    lines += [str(path.resolve()) for path in [*arguments.models, *sources, arguments.bench]]
    files.write_text("\n".join(lines) + "\n")
    log_path = arguments.work / "simulation.log"
    try:
        returncode, log_text = simulate(arguments.simulator, files.resolve(), BENCH_TOP, [], log_path,
                                        arguments.timeout, "fabric_split")
    except SimulationError as error:
        fail(str(error))

    # Judge the bench's own lines as well as the exit code
    trials = re.findall(r"^fabric_split_tb: \w+, (offset \d+|first access).*: \d+ writes performed", log_text,
                        flags=re.M)
    failures = re.findall(r"^fabric_split_tb: FAIL", log_text, flags=re.M)
    summary = re.search(r"^fabric_split_tb: passed, (\d+) trials", log_text, flags=re.M)
    if returncode != 0:
        print("".join(log_text.splitlines(keepends=True)[-12:]), end="")
        fail(f"the simulator exited with {returncode} (log: {log_path})")
    if failures:
        fail(f"{len(failures)} failed checks in {len(trials)} trials (log: {log_path})")
    if not summary or int(summary.group(1)) != len(trials) or not trials:
        fail(f"the bench gave no passing summary for its {len(trials)} trials (log: {log_path})")
    progress(f"PASS in {time.time() - started:.0f} s: {len(trials)} writes cut by a reset or right after one, each "
             f"performed once with its own data or, if cut, not at all, and no data phase held from before the reset")


if __name__ == "__main__":
    main()
