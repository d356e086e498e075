#!/usr/bin/env python3
# RVT and LVT library set

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
MACROS = ("fakeram_256x128", "fakeram7_256x32")

# Flops without a scan twin: the scan swap could not replace them, and every
# reset in the design is synchronous, so the asynchronous-reset flop goes too.
REMOVED_BASES = ("DFFHQx4", "DFFLQx4", "DFFASRHQNx1")

# Suffixes of the flavours that must never appear in the set
BARRED_SUFFIXES = ("_ASAP7_75t_SL", "_ASAP7_75t_SRAM")

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
MACRO_HEADER = re.compile(r"^MACRO\s+(\S+)")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_setup: FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        sys.exit(f"kit_setup: no ASAP7 platform in {path}")
    return path


def removed_cells(tag):
    return {f"{base}_ASAP7_75t_{tag}" for base in REMOVED_BASES}


def sources(platform):
    """Map each output file (relative to the kit folder) to its source in the kit."""
    files = {}
    lef = platform / "lef"
    lib = platform / "lib" / "NLDM"
    gds = platform / "gds"
    files["lef/asap7_tech_1x_201209.lef"] = lef / "asap7_tech_1x_201209.lef"
    for flavour, tag in FLAVOURS.items():
        files[f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"] = lef / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        files[f"gds/asap7sc7p5t_28_{tag}_220121a.gds"] = gds / f"asap7sc7p5t_28_{tag}_220121a.gds"
        for corner in CORNERS:
            for group, date in LIBERTY_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                source = lib / name
                if not source.exists():
                    source = lib / (name + ".gz")
                files[f"lib/{name}"] = source
    for macro in MACROS:
        files[f"lef/{macro}.lef"] = lef / f"{macro}.lef"
        files[f"lib/{macro}.lib"] = lib / f"{macro}.lib"
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    return path.read_text(encoding="utf-8")


TOKENS = re.compile(r'\\.|"|\{|\}|/\*|\*/')


def filter_liberty(text, drop):
    """Remove the cell groups named in drop; return the text and the cells kept and removed."""
    kept, removed, out = [], [], []
    depth = 0
    quoted = False
    comment = False
    skip_depth = None
    for line in text.splitlines(keepends=True):
        # Find cell headers at library level, outside strings and comments
        if depth == 1 and not quoted and not comment and skip_depth is None:
            match = CELL_HEADER.match(line)
            if match:
                name = match.group(1)
                if name in drop:
                    removed.append(name)
                    skip_depth = depth
                else:
                    kept.append(name)

        # Count braces; strings (such as a statetable) and comments may span lines
        for token in TOKENS.finditer(line):
            word = token.group(0)
            if comment:
                comment = word != "*/"
            elif quoted:
                quoted = word != '"'
            elif word == '"':
                quoted = True
            elif word == "/*":
                comment = True
            elif word == "{":
                depth += 1
            elif word == "}":
                depth -= 1

        if skip_depth is not None:
            if depth <= skip_depth:
                skip_depth = None
            continue
        out.append(line)
    if depth != 0 or quoted or comment:
        raise ValueError(f"unbalanced Liberty text (depth {depth} at the end)")
    return "".join(out), kept, removed


def filter_lef(text, drop):
    kept, removed, out = [], [], []
    skipping = None
    for line in text.splitlines(keepends=True):
        if skipping:
            if line.strip() == f"END {skipping}":
                skipping = None
            continue
        match = MACRO_HEADER.match(line)
        if match:
            name = match.group(1)
            if name in drop:
                removed.append(name)
                skipping = name
                continue
            kept.append(name)
        out.append(line)
    if skipping:
        raise ValueError(f"macro {skipping} has no END")
    return "".join(out), kept, removed


def tag_of(relative):
    for flavour, tag in FLAVOURS.items():
        if f"_{flavour}_" in relative or f"_28_{tag}_" in relative:
            return tag
    return None


def write_views(platform, kit):
    written = []
    cells = {}
    for relative, source in sources(platform).items():
        if not source.exists():
            sys.exit(f"kit_setup: {source} is missing from the kit")
        target = kit / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        tag = tag_of(relative)
        drop = removed_cells(tag) if tag else set()
        if relative.endswith(".gds"):
            shutil.copyfile(source, target)
            written.append((relative, "copied"))
            continue
        text = read_text(source)
        if relative.endswith(".lib") and tag:
            text, kept, removed = filter_liberty(text, drop)
        elif relative.endswith(".lef") and tag:
            text, kept, removed = filter_lef(text, drop)
        else:
            kept, removed = [], []
        target.write_text(text, encoding="utf-8")
        cells[relative] = kept
        note = f"{len(kept)} cells" if kept else "copied"
        if removed:
            note += f", removed {' '.join(sorted(removed))}"
        written.append((relative, note))
    return written, cells


def check_flavours(kit, cells):
    """Fail on any SLVT or SRAM-threshold cell, or on a removed flop that is still there."""
    faults = []
    for path in sorted(kit.rglob("*")):
        if path.is_file() and re.search(r"SLVT|_SL_|SRAM_", path.name):
            faults.append(f"{path.relative_to(kit)}: file of a barred flavour")
    for relative, names in cells.items():
        tag = tag_of(relative)
        for name in names:
            if name.endswith(BARRED_SUFFIXES):
                faults.append(f"{relative}: {name}")
            if tag and name in removed_cells(tag):
                faults.append(f"{relative}: {name} was not removed")
    for path in sorted(kit.glob("lib/*.lib")) + sorted(kit.glob("lef/*.lef")):
        text = path.read_text(encoding="utf-8")
        for suffix in BARRED_SUFFIXES:
            found = re.search(re.escape(suffix) + r"\b", text)
            if found:
                faults.append(f"{path.relative_to(kit)}: names a cell ending in {suffix}")
    return faults


def manifest(kit_relative):
    libs = {}
    for corner in CORNERS:
        libs[corner] = [
            f"{kit_relative}/lib/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
            for flavour in FLAVOURS
            for group, date in LIBERTY_GROUPS.items()
        ]
    return {
        "tech_lef": f"{kit_relative}/lef/asap7_tech_1x_201209.lef",
        "cell_lefs": [f"{kit_relative}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS.values()],
        "cell_gds": [f"{kit_relative}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in FLAVOURS.values()],
        "macro_lefs": [f"{kit_relative}/lef/{macro}.lef" for macro in MACROS],
        "macro_libs": [f"{kit_relative}/lib/{macro}.lib" for macro in MACROS],
        "libs": libs,
        "removed_cells": sorted(f"{base}_ASAP7_75t_{tag}" for base in REMOVED_BASES for tag in FLAVOURS.values()),
    }


def write_manifests(kit, kit_relative):
    data = manifest(kit_relative)
    generated = "Generated by scripts/kit_setup.py; do not edit."
    (kit / "kit.json").write_text(json.dumps(data, indent=2) + "\n", encoding="utf-8")

    make_lines = [f"# {generated}"]
    make_lines.append(f"KIT_TECH_LEF := {data['tech_lef']}")
    make_lines.append(f"KIT_CELL_LEFS := {' '.join(data['cell_lefs'])}")
    make_lines.append(f"KIT_CELL_GDS := {' '.join(data['cell_gds'])}")
    make_lines.append(f"KIT_MACRO_LEFS := {' '.join(data['macro_lefs'])}")
    make_lines.append(f"KIT_MACRO_LIBS := {' '.join(data['macro_libs'])}")
    for corner, files in data["libs"].items():
        make_lines.append(f"KIT_LIBS_{corner} := {' '.join(files)}")
    make_lines.append(f"KIT_REMOVED_CELLS := {' '.join(data['removed_cells'])}")
    (kit / "kit.mk").write_text("\n".join(make_lines) + "\n", encoding="utf-8")

    tcl_lines = [f"# {generated}"]
    tcl_lines.append(f"set kit_tech_lef {data['tech_lef']}")
    tcl_lines.append(f"set kit_cell_lefs [list {' '.join(data['cell_lefs'])}]")
    tcl_lines.append(f"set kit_cell_gds [list {' '.join(data['cell_gds'])}]")
    tcl_lines.append(f"set kit_macro_lefs [list {' '.join(data['macro_lefs'])}]")
    tcl_lines.append(f"set kit_macro_libs [list {' '.join(data['macro_libs'])}]")
    for corner, files in data["libs"].items():
        tcl_lines.append(f"set kit_libs_{corner.lower()} [list {' '.join(files)}]")
    tcl_lines.append(f"set kit_removed_cells [list {' '.join(data['removed_cells'])}]")
    (kit / "kit.tcl").write_text("\n".join(tcl_lines) + "\n", encoding="utf-8")
    return ["kit.json", "kit.mk", "kit.tcl"]


def main():
    parser = argparse.ArgumentParser(description="Build the RVT and LVT library set from the installed ASAP7 kit.")
    parser.add_argument("--out", default="build/kit", help="kit folder, relative to the project root")
    parser.add_argument("--sources", action="store_true", help="print the kit files that are read, and stop")
    parser.add_argument("--check", action="store_true", help="only check an existing set for barred cells")
    args = parser.parse_args()

    platform = platform_dir()
    if args.sources:
        for source in sources(platform).values():
            print(source)
        return 0

    kit = Path(args.out)
    if args.check:
        cells = {}
        for path in sorted(kit.glob("lib/*.lib")):
            _, kept, _ = filter_liberty(path.read_text(encoding="utf-8"), set())
            cells[str(path.relative_to(kit))] = kept
        for path in sorted(kit.glob("lef/*.lef")):
            _, kept, _ = filter_lef(path.read_text(encoding="utf-8"), set())
            cells[str(path.relative_to(kit))] = kept
        written = []
    else:
        # Start from an empty folder so that no older file survives
        if kit.exists():
            shutil.rmtree(kit)
        kit.mkdir(parents=True)
        print(f"kit_setup: reading {platform}")
        written, cells = write_views(platform, kit)
        written += [(name, "written") for name in write_manifests(kit, args.out)]
        for relative, note in written:
            print(f"kit_setup: wrote {kit / relative} ({note})")

    faults = check_flavours(kit, cells)
    for fault in faults:
        print(f"kit_setup: FAIL {fault}")
    if faults:
        return 1
    total = sum(len(names) for relative, names in cells.items() if relative.endswith(".lib") and tag_of(relative))
    print(f"kit_setup: {total} Liberty cells over {len(CORNERS)} corners, none SLVT or SRAM-threshold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
