#!/usr/bin/env python3
"""Compare two timing models of a block, port by port."""

import argparse
import math
import os
import re
import statistics

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1000000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
COLUMNS = ["port", "arc", "table", "figure", "index", "old_ps", "new_ps", "change_ps", "status"]
TOKEN = re.compile(
    r'(?P<space>(?:[ \t\r\n]|\\[ \t]*\r?\n)+)'
    r'|(?P<comment>/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)',
    re.DOTALL,
)
BIT = re.compile(r"^(.+)\[(\d+)\]$")
RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def fail(message):
    raise SystemExit(f"model_compare: FAIL: {message}")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.complex_lines = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, path, key, default=None):
        values = self.attributes.get(key)
        if values is None:
            return default
        if len(values) > 1:
            fail(f"{path}:{self.line}: {self.kind} ({self.name()}) sets {key} {len(values)} times")
        return values[0]


# Liberty reader
def tokenize(path, text, lines):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text.startswith("/*", position):
                fail(f"{path}:{line}: comment is never closed: {lines[line - 1].strip()!r}")
            if text.startswith('"', position):
                fail(f"{path}:{line}: string is never closed: {lines[line - 1].strip()!r}")
            fail(f"{path}:{line}: cannot parse: {lines[line - 1].strip()!r}")
        kind = match.lastgroup
        piece = match.group()
        if kind == "string":
            tokens.append(("string", re.sub(r"\\\r?\n", "", piece[1:-1]), line))
        elif kind == "punct":
            tokens.append((piece, piece, line))
        elif kind == "word":
            tokens.append(("word", piece, line))
        line += piece.count("\n")
        position = match.end()
    return tokens


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    lines = text.splitlines() or [""]
    tokens = tokenize(path, text, lines)

    def stop(line, message):
        fail(f"{path}:{line}: {message}: {lines[line - 1].strip()!r}")

    root = Group("file", [], 0)
    stack = [root]
    count = len(tokens)
    index = 0
    while index < count:
        kind, text, line = tokens[index]

        # Close a group
        if kind == "}":
            if len(stack) == 1:
                stop(line, "closing brace without a group")
            stack.pop()
            index += 1
            if index < count and tokens[index][0] == ";":
                index += 1
            continue

        if kind != "word":
            stop(line, f"expected a name, found {text!r}")
        name = text
        name_line = line
        index += 1
        if index >= count:
            stop(line, f"file ends after {name}")
        kind, text, line = tokens[index]

        # Simple attribute
        if kind == ":":
            index += 1
            pieces = []
            while index < count and tokens[index][0] in ("word", "string"):
                pieces.append(tokens[index][1])
                index += 1
            if not pieces or index >= count or tokens[index][0] != ";":
                stop(line, f"attribute {name} is not closed by a semicolon")
            stack[-1].attributes.setdefault(name, []).append(" ".join(pieces))
            index += 1
            continue

        if kind != "(":
            stop(line, f"expected ':' or '(' after {name}")

        # Argument list
        index += 1
        args = []
        pieces = []
        while True:
            if index >= count:
                stop(line, f"file ends inside the arguments of {name}")
            kind, text, _ = tokens[index]
            index += 1
            if kind == ")":
                break
            if kind == ",":
                args.append("".join(pieces))
                pieces = []
            elif kind in ("word", "string", ":"):
                pieces.append(text)
            else:
                stop(tokens[index - 1][2], f"unexpected {text!r} in the arguments of {name}")
        if pieces or args:
            args.append("".join(pieces))

        if index >= count:
            stop(line, f"file ends after {name} (...)")
        kind, text, line = tokens[index]
        index += 1
        if kind == "{":
            group = Group(name, args, name_line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == ";":
            stack[-1].complex.setdefault(name, []).append(args)
            stack[-1].complex_lines[name] = name_line
        else:
            stop(line, f"expected '{{' or ';' after {name} (...)")

    if len(stack) > 1:
        group = stack[-1]
        fail(f"{path}:{len(lines)}: file ends inside {group.kind} ({group.name()}) opened at line {group.line}, "
             "so it is truncated")
    return root


# Timing model
def numbers(path, line, text):
    try:
        return [float(piece) for piece in re.sub(r"\s+", "", text).split(",")]
    except ValueError:
        fail(f"{path}:{line}: not a list of numbers: {text!r}")


def axis_scale(variable, units):
    if "transition" in variable or "time" in variable:
        return units["time"]
    if "capacitance" in variable:
        return units["capacitance"]
    return 1.0


def read_table(path, group, templates, units):
    template = group.name()
    indexes = {}
    variables = {}
    if template in templates:
        indexes.update(templates[template]["indexes"])
        variables = templates[template]["variables"]
    elif template != "scalar" and not any(key.startswith("index_") for key in group.complex):
        fail(f"{path}:{group.line}: {group.kind} uses the unknown template {template!r}")
    for key, entries in group.complex.items():
        if key.startswith("index_"):
            if len(entries) != 1:
                fail(f"{path}:{group.complex_lines[key]}: {group.kind} sets {key} {len(entries)} times")
            indexes[key] = numbers(path, group.complex_lines[key], entries[-1][0])

    # Bring the time and load axes to ps and fF, so that grids in other units still match
    grid = []
    kinds = []
    for key in sorted(indexes):
        variable = variables.get(key.replace("index_", "variable_"), "")
        grid.append([value * axis_scale(variable, units) for value in indexes[key]])
        kinds.append("load" if "capacitance" in variable else "transition" if "transition" in variable else "other")

    entries = group.complex.get("values")
    if not entries or len(entries) != 1:
        fail(f"{path}:{group.line}: {group.kind} has no single values table")
    line = group.complex_lines["values"]
    rows = [numbers(path, line, row) for row in entries[0]]
    if not grid:
        expected_rows, expected_columns = 1, 1
    else:
        expected_rows = math.prod(len(axis) for axis in grid[:-1])
        expected_columns = len(grid[-1])
    if len(grid) == 1 and len(rows) == expected_columns and all(len(row) == 1 for row in rows):
        rows = [[row[0] for row in rows]]
    if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
        fail(f"{path}:{line}: {group.kind} has {len(rows)} rows of "
             f"{sorted({len(row) for row in rows})} values, its index asks for {expected_rows} of {expected_columns}")
    values = [value * units["time"] for row in rows for value in row]
    return {"grid": grid, "kinds": kinds, "values": values}


def interpolate(table, reference):
    """Value of a table at the reference transition and load, linear along each axis."""
    grid = table["grid"]
    if not grid:
        return table["values"][0]
    weights = [(0, 1.0)]
    for axis, kind in zip(grid, table["kinds"]):
        target = reference.get(kind, axis[0])
        if len(axis) == 1:
            spots = [(0, 1.0)]
        else:
            upper = next((index for index, value in enumerate(axis) if value >= target), len(axis) - 1)
            upper = min(max(upper, 1), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            share = 0.0 if high == low else (target - low) / (high - low)
            spots = [(upper - 1, 1.0 - share), (upper, share)]
        weights = [(position * len(axis) + spot, weight * part) for position, weight in weights for spot, part in spots]
    return sum(table["values"][position] * weight for position, weight in weights)


def library_units(path, library):
    unit = library.attribute(path, "time_unit")
    if unit is None:
        fail(f"{path}: library {library.name()} sets no time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", unit)
    if not match:
        fail(f"{path}: time_unit {unit!r} is not understood")
    units = {"time": float(match.group(1)) * TIME_UNITS[match.group(2)], "capacitance": 1.0, "time_unit": unit}

    load = library.complex.get("capacitive_load_unit")
    if load:
        args = load[-1]
        line = library.complex_lines["capacitive_load_unit"]
        if len(args) != 2 or args[1].lower() not in LOAD_UNITS:
            fail(f"{path}:{line}: capacitive_load_unit {args} is not understood")
        units["capacitance"] = numbers(path, line, args[0])[0] * LOAD_UNITS[args[1].lower()]
    return units


def pin_names(path, group, bus):
    names = []
    for arg in group.args:
        match = RANGE.match(arg)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        elif bus and arg.isdigit():
            names.append(f"{bus}[{arg}]")
        else:
            names.append(arg)
    if not names:
        fail(f"{path}:{group.line}: pin without a name")
    return names


def read_arcs(path, pin, templates, units):
    arcs = {}
    for timing in pin.groups:
        if timing.kind != "timing":
            continue
        label = f"{timing.attribute(path, 'related_pin', '-')} {timing.attribute(path, 'timing_type', 'combinational')}"
        for qualifier in ("when", "sdf_cond"):
            value = timing.attribute(path, qualifier)
            if value is not None:
                label += f" {qualifier}={value}"

        # Number arcs that nothing else tells apart, in the order they were written
        key = label
        repeat = 1
        while key in arcs:
            repeat += 1
            key = f"{label} #{repeat}"

        tables = {}
        for group in timing.groups:
            if group.kind in TABLES:
                if group.kind in tables:
                    fail(f"{path}:{group.line}: {group.kind} appears twice in one timing group")
                tables[group.kind] = read_table(path, group, templates, units)
        if not tables:
            fail(f"{path}:{timing.line}: timing group {label} holds no delay or constraint table")
        arcs[key] = tables
    return arcs


def read_model(path, cell_name):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    print(f"model_compare: reading {path}", flush=True)
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        fail(f"{path}: expected exactly one library group and nothing around it")
    library = libraries[0]
    units = library_units(path, library)

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.name()] = {
                "indexes": {key: numbers(path, group.complex_lines[key], entries[-1][0])
                            for key, entries in group.complex.items() if key.startswith("index_")},
                "variables": {key: value[-1] for key, value in group.attributes.items() if key.startswith("variable_")},
            }

    # Pick the cell
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        fail(f"{path}: library {library.name()} holds no cell")
    if cell_name:
        cells = [group for group in cells if group.name() == cell_name]
        if not cells:
            fail(f"{path}: library {library.name()} holds no cell {cell_name}")
    if len(cells) > 1:
        fail(f"{path}: library {library.name()} holds {len(cells)} cells, choose one with --cell")
    cell = cells[0]

    # Collect the ports
    pins = {}
    arc_count = 0
    for group in cell.groups:
        if group.kind == "pin":
            members = [(group, None)]
        elif group.kind in ("bus", "bundle"):
            if any(child.kind == "timing" for child in group.groups):
                fail(f"{path}:{group.line}: {group.kind} {group.name()} carries its own timing groups, "
                     "which this reader does not spread over the bits")
            members = [(child, group.name()) for child in group.groups if child.kind == "pin"]
        else:
            continue
        for pin, bus in members:
            arcs = read_arcs(path, pin, templates, units)
            for name in pin_names(path, pin, bus):
                if name in pins:
                    fail(f"{path}:{pin.line}: pin {name} is described twice")
                pins[name] = {"arcs": arcs}
                arc_count += len(arcs)
    if not pins:
        fail(f"{path}: cell {cell.name()} has no pins")

    print(f"model_compare: {path}: library {library.name()}, cell {cell.name()}, {len(pins)} ports, "
          f"{arc_count} arcs, time unit {units['time_unit']}", flush=True)
    return {"path": path, "library": library.name(), "cell": cell.name(), "unit": units["time_unit"], "pins": pins}


# Comparison
def untimed_patterns(patterns):
    return {pattern: re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in patterns}


def same_grid(old, new):
    if len(old) != len(new):
        return False
    return all(len(a) == len(b) and all(math.isclose(x, y, rel_tol=1e-9, abs_tol=1e-12) for x, y in zip(a, b))
               for a, b in zip(old, new))


def point_label(grid, position):
    if not grid:
        return "-"
    coordinates = []
    for axis in reversed(grid):
        position, offset = divmod(position, len(axis))
        coordinates.append(axis[offset])
    return ",".join(f"{value:g}" for value in reversed(coordinates))


def row(port, arc, table, figure, index, old, new, status):
    change = new - old if old is not None and new is not None else None
    return {"port": port, "arc": arc, "table": table, "figure": figure, "index": index,
            "old_ps": old, "new_ps": new, "change_ps": change, "status": status}


def compare_tables(port, arc, name, old, new, reference):
    if new is None:
        return [row(port, arc, name, "worst", "-", max(old["values"]), None, "table_old_only")]
    if old is None:
        return [row(port, arc, name, "worst", "-", None, max(new["values"]), "table_new_only")]

    # Compare at the reference point always, and over the table only where the grids agree
    # Grids that differ reach other loads and transitions, so their largest values differ by more
    # than the arcs do.
    label = f"t={reference['transition']:g},c={reference['load']:g}"
    rows = [row(port, arc, name, "at", label, interpolate(old, reference), interpolate(new, reference), "compared")]
    if not same_grid(old["grid"], new["grid"]):
        rows.append(row(port, arc, name, "worst", "-", max(old["values"]), max(new["values"]), "grids_differ"))
        return rows
    rows.append(row(port, arc, name, "worst", "-", max(old["values"]), max(new["values"]), "compared"))

    # Report the grid point that moved the most
    changes = [b - a for a, b in zip(old["values"], new["values"])]
    position = max(range(len(changes)), key=lambda spot: abs(changes[spot]))
    rows.append(row(port, arc, name, "point", point_label(old["grid"], position),
                    old["values"][position], new["values"][position], "compared"))
    return rows


def compare(old, new, untimed, reference):
    rows = []
    missing = []
    used = set()
    for port in sorted(set(old["pins"]) | set(new["pins"]), key=natural):
        before = old["pins"].get(port)
        after = new["pins"].get(port)
        if after is None:
            rows.append(row(port, "-", "-", "-", "-", None, None, "port_old_only"))
            continue
        if before is None:
            rows.append(row(port, "-", "-", "-", "-", None, None, "port_new_only"))
            continue
        if not before["arcs"] and not after["arcs"]:
            matches = [pattern for pattern, expression in untimed.items() if expression.fullmatch(port)]
            if matches:
                used.update(matches)
                rows.append(row(port, "-", "-", "-", "-", None, None, "untimed"))
            else:
                missing.append(port)
            continue

        for arc in sorted(set(before["arcs"]) | set(after["arcs"])):
            old_tables = before["arcs"].get(arc)
            new_tables = after["arcs"].get(arc)
            if new_tables is None:
                rows += [row(port, arc, name, "worst", "-", max(table["values"]), None, "arc_old_only")
                         for name, table in old_tables.items()]
            elif old_tables is None:
                rows += [row(port, arc, name, "worst", "-", None, max(table["values"]), "arc_new_only")
                         for name, table in new_tables.items()]
            else:
                for name in TABLES:
                    if name in old_tables or name in new_tables:
                        rows += compare_tables(port, arc, name, old_tables.get(name), new_tables.get(name), reference)

    for pattern in untimed:
        if pattern not in used:
            print(f"model_compare: note: --untimed {pattern} matches no port that is untimed in both models", flush=True)
    if missing:
        shown = ", ".join(missing[:20]) + (", ..." if len(missing) > 20 else "")
        counted = f"{len(missing)} ports have" if len(missing) > 1 else "1 port has"
        fail(f"{counted} no timing in either model ({shown}); "
             "name the ones that are meant to be untimed with --untimed")
    return rows


# Output
def number(value):
    return "" if value is None else f"{round(value, 3) + 0.0:.3f}"


def write_rows(path, name, old, new, rows):
    try:
        with open(path, "w") as handle:
            handle.write(f"# {name}\n# old {old['path']}\n# new {new['path']}\n# change is new minus old, in ps\n")
            handle.write("\t".join(COLUMNS) + "\n")
            for entry in rows:
                fields = [number(entry[column]) if column.endswith("_ps") else entry[column] for column in COLUMNS]
                handle.write("\t".join(fields) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")
    print(f"model_compare: wrote {path} ({len(rows)} rows)", flush=True)


def table_text(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    out = []
    for cells in [header] + lines:
        out.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return out


def summary(name, old, new, rows, largest):
    compared = [entry for entry in rows if entry["status"] == "compared"]
    ports = {entry["port"] for entry in rows if not entry["status"].startswith("port_")}
    arcs = {(entry["port"], entry["arc"]) for entry in compared}
    counts = {}
    for entry in rows:
        counts[entry["status"]] = counts.get(entry["status"], 0) + 1
    old_only_arcs = {(entry["port"], entry["arc"]) for entry in rows if entry["status"] == "arc_old_only"}
    new_only_arcs = {(entry["port"], entry["arc"]) for entry in rows if entry["status"] == "arc_new_only"}

    lines = [f"Model comparison: {name}",
             f"  old: {old['library']} cell {old['cell']}, time unit {old['unit']}, {old['path']}",
             f"  new: {new['library']} cell {new['cell']}, time unit {new['unit']}, {new['path']}",
             "  change is new minus old, in ps",
             "",
             f"Ports in both models: {len(ports)} ({counts.get('untimed', 0)} untimed in both), "
             f"old only: {counts.get('port_old_only', 0)}, new only: {counts.get('port_new_only', 0)}",
             f"Arcs compared: {len(arcs)}, old only: {len(old_only_arcs)}, new only: {len(new_only_arcs)}",
             f"Tables in one model only: {counts.get('table_old_only', 0) + counts.get('table_new_only', 0)}, "
             f"tables whose grids differ, compared at the reference point only: {counts.get('grids_differ', 0)}"]

    # Spread of the changes
    for figure, title in (("at", "value at the reference point"), ("worst", "worst value of each table"),
                          ("point", "grid point that moved most")):
        changes = [abs(entry["change_ps"]) for entry in compared if entry["figure"] == figure]
        if changes:
            lines.append(f"Change of the {title}: {len(changes)} tables, median |change| "
                         f"{statistics.median(changes):.3f} ps, largest |change| {max(changes):.3f} ps")

    # Largest changes, one line per table
    lines += ["", f"Largest changes (up to {largest}, one line per table):"]
    ranked = sorted((entry for entry in compared if round(entry["change_ps"], 3) != 0),
                    key=lambda entry: (-abs(entry["change_ps"]), natural(entry["port"]), entry["arc"], entry["table"]))
    chosen = []
    seen = set()
    for entry in ranked:
        key = (entry["port"], entry["arc"], entry["table"])
        if key in seen:
            continue
        seen.add(key)
        chosen.append([entry["port"], entry["arc"], entry["table"], entry["figure"], entry["index"],
                       f"{entry['old_ps']:.3f}", f"{entry['new_ps']:.3f}", f"{entry['change_ps']:+.3f}"])
        if len(chosen) == largest:
            break
    if chosen:
        lines += table_text(["port", "arc", "table", "figure", "index", "old", "new", "change"], chosen)
    else:
        lines.append("  none, every compared figure is the same to 0.001 ps")

    # Largest change in each bus
    buses = {}
    for entry in rows:
        match = BIT.match(entry["port"])
        if match:
            buses.setdefault(f"{match.group(1)}[*]", []).append(entry)
    if buses:
        lines += ["", "Largest change in each bus:"]
        listing = []
        for bus in sorted(buses, key=natural):
            entries = buses[bus]
            bits = len({entry["port"] for entry in entries})
            moved = [entry for entry in entries if entry["status"] == "compared"]
            unmatched = sum(1 for entry in entries if entry["status"] not in ("compared", "untimed"))
            worst = max(moved, key=lambda entry: abs(entry["change_ps"])) if moved else None
            if worst and round(worst["change_ps"], 3) != 0:
                listing.append([bus, bits, unmatched, f"{worst['change_ps']:+.3f}", worst["port"], worst["arc"],
                                worst["table"], worst["figure"]])
            elif worst:
                listing.append([bus, bits, unmatched, "+0.000", "-", "-", "-", "-"])
            else:
                listing.append([bus, bits, unmatched, "-", "-", "-", "-", "-"])
        lines += table_text(["bus", "ports", "unmatched", "change", "port", "arc", "table", "figure"], listing)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models of the same block, port by port.")
    parser.add_argument("--old", required=True, help="timing model of the earlier release")
    parser.add_argument("--new", required=True, help="timing model of the later release")
    parser.add_argument("--name", required=True, help="title of the comparison, for the report")
    parser.add_argument("--out", required=True, help="table of the changes to write, one line per port, arc and figure")
    parser.add_argument("--cell", help="cell to compare, needed when a library holds several")
    parser.add_argument("--untimed", action="append", default=[],
                        help="port that may have no timing in either model, '*' matches anything (repeatable)")
    parser.add_argument("--largest", type=int, default=15, help="number of largest changes to list")
    parser.add_argument("--at-transition", type=float, default=40.0, help="transition of the reference point, in ps")
    parser.add_argument("--at-load", type=float, default=5.0, help="load of the reference point, in fF")
    args = parser.parse_args()

    old = read_model(args.old, args.cell)
    new = read_model(args.new, args.cell)
    if old["cell"] != new["cell"]:
        fail(f"the models describe different cells: {old['cell']} in {args.old}, {new['cell']} in {args.new}")

    print(f"model_compare: comparing {old['cell']} port by port", flush=True)
    rows = compare(old, new, untimed_patterns(args.untimed), {"transition": args.at_transition, "load": args.at_load})
    if not any(entry["status"] == "compared" for entry in rows):
        fail("the models have no arc in common")
    write_rows(args.out, args.name, old, new, rows)
    summary(args.name, old, new, rows, args.largest)


if __name__ == "__main__":
    main()
