#!/usr/bin/env python3
# Engine schedule check

import argparse
import csv
import os
import sys

from irc_engine_model import (STAGES, STAGE_MULTIPLIERS, STAGE_MULTIPLIES, engine, multiply_operations,
                              stage_dependencies)

STAGE_WINDOW = 32
RESULT_DISTANCE = 3
COLUMNS = ("multipliers", "stage", "operation", "multiplier", "issue_cycle")
DEPENDENCY_COLUMNS = ("depends", "dependencies", "depends_on")
DEFAULT_FILE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "doc",
                                             "engine_schedule.csv"))


class ScheduleError(Exception):
    pass


def read_rows(path):
    """Return the schedule rows as dicts with integer fields."""
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.lstrip().startswith(("#", "//"))]
    except OSError as error:
        raise ScheduleError(f"cannot read {path}: {error.strerror}")
    reader = csv.DictReader(lines)
    if reader.fieldnames is None:
        raise ScheduleError(f"{path} holds no header")
    header = {name.strip().lower(): name for name in reader.fieldnames}
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ScheduleError(f"{path} lacks the columns {', '.join(missing)}")
    dependency_column = next((header[column] for column in DEPENDENCY_COLUMNS if column in header), None)

    rows = []
    for number, raw in enumerate(reader, start=2):
        try:
            row = {
                "line": number,
                "multipliers": int(raw[header["multipliers"]]),
                "stage": raw[header["stage"]].strip().upper(),
                "operation": raw[header["operation"]].strip().replace(" ", ""),
                "multiplier": int(raw[header["multiplier"]]),
                "issue_cycle": int(raw[header["issue_cycle"]]),
            }
        except (TypeError, ValueError, AttributeError):
            raise ScheduleError(f"{path} line {number}: cannot parse {list(raw.values())}")
        text = (raw.get(dependency_column) or "") if dependency_column else ""
        row["depends"] = [name for name in text.replace(";", " ").replace("|", " ").split() if name]
        rows.append(row)
    return rows, dependency_column is not None


def check_stage(multipliers, stage, rows):
    """Return the failures of one stage of one multiplier count."""
    failures = []
    expected = [operation[1] for operation in multiply_operations() if operation[0] == stage]
    count = STAGE_MULTIPLIERS[multipliers][stage]

    # Count multiplies and match operations
    if len(rows) != STAGE_MULTIPLIES[stage]:
        failures.append(f"{len(rows)} multiplies, {STAGE_MULTIPLIES[stage]} expected")
    seen = {}
    for row in rows:
        seen.setdefault(row["operation"], []).append(row)
    for name in expected:
        if name not in seen:
            failures.append(f"operation {name} missing")
        elif len(seen[name]) > 1:
            failures.append(f"operation {name} issued {len(seen[name])} times (lines "
                            f"{', '.join(str(row['line']) for row in seen[name])})")
    for name in seen:
        if name not in expected:
            failures.append(f"line {seen[name][0]['line']}: operation {name} is not a {stage} multiply")

    # Check multipliers and cycles
    used = {}
    for row in rows:
        if not 0 <= row["multiplier"] < count:
            failures.append(f"line {row['line']}: multiplier {row['multiplier']} outside 0 to {count - 1}")
        if not 0 <= row["issue_cycle"] < STAGE_WINDOW:
            failures.append(f"line {row['line']}: issue cycle {row['issue_cycle']} outside 0 to {STAGE_WINDOW - 1}")
        key = (row["multiplier"], row["issue_cycle"])
        if key in used:
            failures.append(f"line {row['line']}: multiplier {key[0]} issued twice in cycle {key[1]} "
                            f"(with line {used[key]['line']})")
        else:
            used[key] = row

    # Check result distances
    issue = {row["operation"]: row["issue_cycle"] for row in rows}
    needs = stage_dependencies(stage)
    for row in rows:
        sources = set(needs.get(row["operation"], ())) | set(row["depends"])
        for source in sorted(sources):
            if source not in issue:
                if source in row["depends"]:
                    failures.append(f"line {row['line']}: dependency {source} is not issued in {stage}")
                continue
            if row["issue_cycle"] < issue[source] + RESULT_DISTANCE:
                failures.append(f"line {row['line']}: {row['operation']} in cycle {row['issue_cycle']} needs "
                                f"{source} from cycle {issue[source]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the engine issue schedule for 5, 6 and 7 multipliers.")
    parser.add_argument("schedule", nargs="?", default=DEFAULT_FILE)
    parser.add_argument("--list", action="store_true", help="print the multiply operations of every stage")
    arguments = parser.parse_args()

    if arguments.list:
        for stage, name, produced, needs in multiply_operations():
            print(f"{stage},{name}")
        return 0

    # Check the operation list against the engine model
    traced = engine([3000, 2500, 2000, 1500] + [100 * (index - 6) for index in range(12)],
                    [(1000, -500), (200, 300), (-700, 50), (40, 900)], 16, 0).multiplies
    if traced != [operation[1] for operation in multiply_operations()]:
        print("FAIL: the engine model's multiplies differ from its operation list")
        return 1

    try:
        rows, has_dependencies = read_rows(arguments.schedule)
    except ScheduleError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"Checking {os.path.normpath(arguments.schedule)}: {len(rows)} rows, "
          f"{'given and derived' if has_dependencies else 'derived'} dependencies, "
          f"results usable {RESULT_DISTANCE} cycles after issue")

    passed = failed = 0
    known = set(STAGE_MULTIPLIERS)
    unknown = [row for row in rows if row["multipliers"] not in known or row["stage"] not in STAGES]
    for row in unknown:
        print(f"FAIL: line {row['line']}: unknown multiplier count {row['multipliers']} or stage {row['stage']}")
    failed += bool(unknown)
    for multipliers in sorted(STAGE_MULTIPLIERS):
        for stage in STAGES:
            selected = [row for row in rows if row["multipliers"] == multipliers and row["stage"] == stage]
            failures = check_stage(multipliers, stage, selected)
            cycles = [row["issue_cycle"] for row in selected]
            span = f"cycles {min(cycles)} to {max(cycles)}" if cycles else "no cycles"
            verdict = "FAIL" if failures else "pass"
            print(f"{verdict}: {multipliers} multipliers, {stage}: {len(selected)} multiplies on "
                  f"{STAGE_MULTIPLIERS[multipliers][stage]} multipliers, {span}")
            for failure in failures[:20]:
                print(f"    {failure}")
            if len(failures) > 20:
                print(f"    ... {len(failures) - 20} more")
            failed += bool(failures)
            passed += not failures
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
