#!/usr/bin/env python3
"""Compare a level's timing model with its layout, port by port."""

import argparse
import sys

# Which way a longer model figure errs, for each kind of arc
# For a setup or hold time and a late delay, a model figure below the layout's is optimistic;
# for an early delay, one above it is.
OPTIMISTIC_WHEN_SHORTER = {
    "setup": True,
    "hold": True,
    "late": True,
    "through_late": True,
    "early": False,
    "through_early": False,
}
COLUMNS = ["slew_ps", "port", "kind", "clock", "to", "value_ps"]


def read_rows(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"model_check: FAIL: {error}")
    with handle:
        header_seen = False
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                header_seen = True
                continue
            if not header_seen or len(fields) != len(COLUMNS):
                raise SystemExit(f"model_check: FAIL: {path}:{number} is no row of port timing: {line!r}")
            slew, port, kind, clock, to, value = fields
            if kind != "untimed" and kind not in OPTIMISTIC_WHEN_SHORTER:
                raise SystemExit(f"model_check: FAIL: {path}:{number} has an unknown kind {kind}")
            try:
                figure = None if kind == "untimed" else float(value)
            except ValueError:
                raise SystemExit(f"model_check: FAIL: {path}:{number} has no figure: {line!r}")
            key = (slew, port, kind, to)
            if key in rows:
                raise SystemExit(f"model_check: FAIL: {path}:{number} repeats {port} {kind} {to}")
            rows[key] = figure
    if not rows:
        raise SystemExit(f"model_check: FAIL: {path} holds no port")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="port timing of the layout")
    parser.add_argument("--model", required=True, help="port timing of the model")
    parser.add_argument("--name", required=True, help="level and corner, for the report")
    parser.add_argument("--optimism", type=float, default=1.0, help="largest optimism allowed, ps")
    parser.add_argument("--pessimism", type=float, default=0.02, help="largest pessimism allowed, share of the arc")
    parser.add_argument("--floor", type=float, default=1.0, help="pessimism always allowed, ps")
    parser.add_argument("--summary", help="file to append the summary line to")
    args = parser.parse_args()

    layout = read_rows(args.layout)
    model = read_rows(args.model)
    problems = []

    # Match the arcs
    for key in sorted(set(layout) - set(model)):
        problems.append(f"{key[1]} {key[2]} {key[3]} at {key[0]} ps is timed on the layout and not by the model")
    for key in sorted(set(model) - set(layout)):
        problems.append(f"{key[1]} {key[2]} {key[3]} at {key[0]} ps is timed by the model and not on the layout")

    # Compare each arc
    worst = {}
    untimed = 0
    optimistic = 0
    pessimistic = 0
    for key in sorted(set(layout) & set(model)):
        slew, port, kind, to = key
        if kind == "untimed":
            untimed += 1
            continue
        on_layout = layout[key]
        by_model = model[key]
        error = on_layout - by_model if OPTIMISTIC_WHEN_SHORTER[kind] else by_model - on_layout
        name = port if to == "-" else f"{port} to {to}"
        entry = worst.setdefault(kind, {"count": 0, "optimism": None, "pessimism": None})
        entry["count"] += 1
        if entry["optimism"] is None or error > entry["optimism"][0]:
            entry["optimism"] = (error, name, slew, on_layout, by_model)
        share = -error / max(abs(on_layout), 1e-9)
        if entry["pessimism"] is None or share > entry["pessimism"][0]:
            entry["pessimism"] = (share, name, slew, on_layout, by_model)
        if error > args.optimism:
            optimistic += 1
            problems.append(f"{kind} of {name} at {slew} ps is {error:.2f} ps optimistic "
                            f"(layout {on_layout:.2f}, model {by_model:.2f})")
        elif -error > max(args.pessimism * abs(on_layout), args.floor):
            pessimistic += 1
            problems.append(f"{kind} of {name} at {slew} ps is {-error:.2f} ps pessimistic, "
                            f"{100 * share:.1f}% of the arc (layout {on_layout:.2f}, model {by_model:.2f})")

    # Report the worst arc of each kind
    print(f"model_check: {args.name}: {sum(entry['count'] for entry in worst.values())} arcs compared, "
          f"{untimed} untimed on both")
    print(f"{'kind':14} {'arcs':>5}  {'most optimistic':40} {'layout':>9} {'model':>9} {'error':>7}")
    for kind in OPTIMISTIC_WHEN_SHORTER:
        if kind not in worst:
            continue
        entry = worst[kind]
        error, name, slew, on_layout, by_model = entry["optimism"]
        print(f"{kind:14} {entry['count']:5}  {name + f' ({slew} ps)':40} {on_layout:9.2f} {by_model:9.2f} {error:7.2f}")
    for problem in problems:
        print(f"model_check: {args.name}: {problem}")

    failed = bool(problems)
    if not worst:
        failed = True
        print(f"model_check: {args.name}: no arc was compared")
    worst_error = max((entry["optimism"][0] for entry in worst.values()), default=float("nan"))
    line = (f"model_check: {args.name} {'FAIL' if failed else 'PASS'} arcs {sum(e['count'] for e in worst.values())} "
            f"optimistic {optimistic} pessimistic {pessimistic} worst_optimism_ps {worst_error:.2f}")
    print(line)
    if args.summary:
        with open(args.summary, "a") as handle:
            handle.write(line + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
