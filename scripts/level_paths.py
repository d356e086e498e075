#!/usr/bin/env python3
"""Worst paths of the flat timing against each level's own timing."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
COLUMNS = ["check", "rank", "class", "startpoint", "endpoint", "flat_slack_ps", "level_slack_ps",
           "difference_ps", "level"]


def progress(message):
    print(f"level_paths: {message}", flush=True)


def fail(message):
    print(f"level_paths: FAIL: {message}", flush=True)
    sys.exit(1)


def run_session(timer, work, name, settings):
    """Run one timing session and stop on any failure of it."""
    log = work / f"{name}.log"
    environment = dict(os.environ, **settings)
    progress(f"session {name}")
    with open(log, "w") as handle:
        done = subprocess.run(shlex.split(timer) + [str(SCRIPT)], env=environment, stdout=handle,
                              stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("level_paths: ") and "FAIL" not in line:
            print("  " + line[len("level_paths: "):], flush=True)
    failures = [line for line in lines if line.startswith("level_paths: FAIL")]
    if done.returncode != 0 or failures:
        for line in failures or lines[-5:]:
            print(f"  {line}", flush=True)
        fail(f"session {name} ended with {done.returncode}; see {log}")


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", default=os.environ.get("LEVEL_TIMER", ""),
                        help="command that runs a Tcl script in the timer (or LEVEL_TIMER)")
    parser.add_argument("--work", default=os.environ.get("LEVEL_WORK", ""),
                        help="folder for the sessions' lists, reports and logs (or LEVEL_WORK)")
    parser.add_argument("--out", default=os.environ.get("LEVEL_TSV", ""),
                        help="table to write, one row a path (or LEVEL_TSV)")
    parser.add_argument("--source", default="the build", help="what the inputs are, for the table's first line")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()
    for option in ("timer", "work", "out"):
        if not getattr(args, option):
            fail(f"--{option} is not given")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Time the paths flat and by level
    results = {}
    flat_rows = []
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        paths = work / f"flat_{check}.tsv"
        common = {"LEVEL_CORNER": corner, "LEVEL_CHECK": check, "LEVEL_PATHS": str(paths)}
        run_session(args.timer, work, f"flat_{check}",
                    dict(common, LEVEL_ROLE="flat", LEVEL_REPORT=str(work / f"flat_{check}.rpt")))
        flat_rows += read_table(paths)
        for role in ("slice", "top"):
            result = work / f"{role}_{check}.tsv"
            run_session(args.timer, work, f"{role}_{check}",
                        dict(common, LEVEL_ROLE=role, LEVEL_RESULT=str(result),
                             LEVEL_REPORT=str(work / f"{role}_{check}.rpt")))
            for row in read_table(result):
                results[(row["check"], row["rank"])] = row

    # Join the slacks
    table = []
    untimed = []
    for row in flat_rows:
        key = (row["check"], row["rank"])
        if key not in results:
            fail(f"{row['check']} path {row['rank']} got no row from {row['level']}")
        level_slack = results[key]["level_slack_ps"]
        if level_slack == "untimed":
            untimed.append(f"{row['check']} {row['rank']} {row['startpoint']} -> {row['endpoint']}")
            difference = "untimed"
        else:
            difference = f"{float(level_slack) - float(row['flat_slack_ps']):.2f}"
        table.append([row["check"], row["rank"], row["class"], row["startpoint"], row["endpoint"],
                      row["flat_slack_ps"], level_slack, difference, row["level"]])

    # Write and print the table
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write(f"# Written by scripts/level_paths.py from {args.source}: the worst setup paths at {args.setup_corner} and "
                     f"hold paths at {args.hold_corner}, flat and at their own level; one line a path, "
                     "difference = level - flat\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for line in table:
            handle.write("\t".join(line) + "\n")
    progress(f"wrote {out}")
    print(f"{'check':<6} {'rank':>4} {'class':<22} {'flat ps':>9} {'level ps':>9} {'diff ps':>8}  "
          "level      startpoint -> endpoint")
    for check, rank, kind, start, end, flat, level_slack, difference, level in table:
        print(f"{check:<6} {rank:>4} {kind:<22} {flat:>9} {level_slack:>9} {difference:>8}  {level:<10} "
              f"{start} -> {end}")
    if untimed:
        for line in untimed:
            progress(f"untimed at its level: {line}")
        fail(f"{len(untimed)} paths are not timed at their level")


if __name__ == "__main__":
    main()
