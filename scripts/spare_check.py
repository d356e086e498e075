#!/usr/bin/env python3
# Spare cell check of a layout

import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import sys
import time

STAGES = ("scan", "place", "cts", "global_route", "route", "finish", "eco")
DISTANCE_LIMIT_UM = 30.0
CLOCK_PORT = "core_clk"
FABRIC_CLOCK_PORT = "hclk"
FABRIC_REGION = "fabric"
SCAN_ENABLE_PORT = "scan_en"
BLOCK_MASTER = "irc_slice"
DESIGNS = {"slice": "irc_slice", "top": "irc_top"}

SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z]+)(\d+)$")
TIE_NET = re.compile(r"^spare_(c\d+)_tie(hi|lo)_net$")
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKBUF|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
ENABLE_CELL = re.compile(r"^(BUF|INV|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_BUFFER = re.compile(r"^(BUF|INV|HB[0-9]|CKBUF|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP_LATCH = re.compile(r"^DLL")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
MAPPING_HEADER = ["kind", "instance", "pin", "net", "function"]
ECO_NET_PREFIX = "eco_"
FLOP_MAPPED_PINS = ("D", "QN")


class CheckError(Exception):
    pass


def def_escape(name):
    """Give a name as the DEF writes it, with its bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def progress(message):
    print(f"spare_check: {message}", flush=True)


class Findings:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        print(f"spare_check: FAIL: {message}", flush=True)
        self.failures.append(message)

    def note(self, message):
        progress(message)
        self.notes.append(message)

    def fail_names(self, one, many, names, limit=5):
        """Fail once for a list of spares, naming the first few."""
        names = sorted(names)
        if len(names) == 1:
            self.fail(f"{names[0]} {one}")
        elif len(names) <= limit:
            self.fail(f"{', '.join(names)} {many}")
        else:
            self.fail(f"{len(names)} spares {many}, such as {', '.join(names[:limit])}")


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")


# Cell library
def read_lef(paths):
    macros = {}
    for path in paths:
        require_file(path, "LEF")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    macro_name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
                        pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros


def lef_paths(arguments):
    paths = []
    for pattern in arguments:
        if os.path.isdir(pattern):
            paths += sorted(glob.glob(os.path.join(pattern, "*.lef")))
        elif os.path.isfile(pattern):
            paths.append(pattern)
        else:
            raise CheckError(f"LEF {pattern} is missing")
    if not paths:
        raise CheckError("no LEF file given")
    return paths


# DEF reader
# Only the connections of a net are read. Its routing is skipped line by line up to the
# semicolon that ends the statement, which keeps the routed top within seconds.
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.sections = set()
        self.net_of_pin = {}


SECTIONS = ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS")


def read_def(path):
    require_file(path, "DEF")
    layout = Layout(path)
    section = None
    declared = 0
    statement = []
    start_line = 0
    net = None
    in_header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Skip a net's routing
            if section == "NETS" and net is not None and not in_header:
                if stripped.endswith(";"):
                    net = None
                continue

            if section is None:
                words = stripped.split()
                if words[0] in SECTIONS and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared = int(words[1])
                    layout.sections.add(section)
                elif words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                continue

            if stripped.startswith("END " + section) and not statement and net is None:
                found = {"COMPONENTS": layout.components, "PINS": layout.pins, "NETS": layout.nets,
                         "REGIONS": layout.regions, "GROUPS": layout.groups}[section]
                if len(found) != declared:
                    raise CheckError(f"{path}: {section} gives {declared} entries, the section holds {len(found)}")
                section = None
                continue

            if section == "NETS":
                words = stripped.split()
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise CheckError(f"{path}:{number}: cannot read the NETS line '{stripped[:60]}'")
                    net = words[1]
                    if net in layout.nets:
                        raise CheckError(f"{path}:{number}: net {net} is given twice")
                    layout.nets[net] = []
                    in_header = True
                    words = words[2:]
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = index + 3
                        while close < len(words) and words[close] != ")":
                            close += 1
                        if close >= len(words):
                            raise CheckError(f"{path}:{number}: cannot read a connection of net {net}")
                        if words[index + 1] != "*":
                            layout.nets[net].append((words[index + 1], words[index + 2]))
                        index = close + 1
                    elif word == "+":
                        in_header = False
                        break
                    elif word == ";":
                        net = None
                        in_header = False
                        break
                    else:
                        raise CheckError(f"{path}:{number}: cannot read '{word}' in net {net}")
                if net is not None and not in_header and stripped.endswith(";"):
                    net = None
                continue

            if not statement:
                start_line = number
                if not stripped.startswith("-"):
                    raise CheckError(f"{path}:{number}: cannot read the {section} line '{stripped[:60]}'")
            statement.extend(stripped.split())
            if not stripped.endswith(";"):
                continue
            try:
                {"COMPONENTS": read_component, "PINS": read_pin, "REGIONS": read_region,
                 "GROUPS": read_group}[section](layout, statement)
            except (IndexError, ValueError) as error:
                raise CheckError(f"{path}:{start_line}: cannot read the {section} statement "
                                 f"'{' '.join(statement[:8])}' ({error})")
            statement = []

    if section is not None:
        raise CheckError(f"{path}: the {section} section has no END")
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in layout.sections:
            raise CheckError(f"{path}: no {name} section")
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            layout.net_of_pin[(instance, pin)] = net
    return layout


def options(words, start):
    """Yield each '+ KEY values' of a statement as the key and its values."""
    index = start
    while index < len(words):
        if words[index] != "+":
            if words[index] == ";":
                return
            raise ValueError(f"unexpected '{words[index]}'")
        end = index + 1
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        yield words[index + 1], words[index + 2:end]
        index = end


def read_component(layout, words):
    name, master = words[1], words[2]
    component = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
    for key, values in options(words, 3):
        if key in PLACED:
            if values[0] != "(" or values[3] != ")":
                raise ValueError("placement without ( x y )")
            component["status"] = key
            component["x"] = int(values[1]) / layout.units
            component["y"] = int(values[2]) / layout.units
            component["orient"] = values[4]
        elif key == "UNPLACED":
            component["status"] = key
        elif key == "HALO":
            if values and values[0] == "SOFT":
                values = values[1:]
            component["halo"] = tuple(int(value) / layout.units for value in values[:4])
    if name in layout.components:
        raise ValueError(f"component {name} is given twice")
    layout.components[name] = component


def read_pin(layout, words):
    pin = {"net": None, "direction": None}
    for key, values in options(words, 2):
        if key == "NET":
            pin["net"] = values[0]
        elif key == "DIRECTION":
            pin["direction"] = values[0]
    layout.pins[words[1]] = pin


def read_region(layout, words):
    boxes = []
    index = 2
    while index < len(words) and words[index] == "(":
        x1, y1 = int(words[index + 1]), int(words[index + 2])
        x2, y2 = int(words[index + 5]), int(words[index + 6])
        boxes.append(tuple(value / layout.units for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        index += 8
    if not boxes:
        raise ValueError("region without a box")
    list(options(words, index))
    layout.regions[words[1]] = boxes


def read_group(layout, words):
    members = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        members.append(words[index])
        index += 1
    region = None
    for key, values in options(words, index):
        if key == "REGION":
            region = values[0]
    layout.groups[words[1]] = {"members": members, "region": region}


# Flow files
def read_plan(path, level):
    require_file(path, "plan")
    plan = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = re.fullmatch(r"([a-z]+)(\d+)", words[1]) if len(words) == 4 else None
            if not kind or words[0] not in ("slice", "top") or words[3] not in ("lo", "hi", "-"):
                raise CheckError(f"{path}:{number}: cannot read the plan line '{line.strip()}'")
            if words[0] != level:
                continue
            if words[1] in plan:
                raise CheckError(f"{path}:{number}: {level} {words[1]} is given twice")
            plan[words[1]] = {"kind": kind.group(1), "master": words[2], "tie": words[3]}
    if not plan:
        raise CheckError(f"{path}: no cell for level {level}")
    return plan


def read_clusters(path):
    require_file(path, "cluster file")
    clusters = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                if len(words) != 6 or not re.fullmatch(r"c\d+", words[0]) or words[3] not in ("R", "L"):
                    raise ValueError
                cluster = {"x": float(words[1]), "y": float(words[2]), "vt": words[3],
                           "region": None if words[4] == "-" else words[4], "share": float(words[5])}
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the cluster line '{line.strip()}'")
            if words[0] in clusters:
                raise CheckError(f"{path}:{number}: cluster {words[0]} is given twice")
            clusters[words[0]] = cluster
    if not clusters:
        raise CheckError(f"{path}: no cluster")
    return clusters


def read_stage(path):
    require_file(path, "stage list")
    spares = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                if len(words) != 6:
                    raise ValueError
                spares[words[0]] = {"master": words[1], "x": float(words[2]), "y": float(words[3]),
                                    "status": words[4], "group": None if words[5] == "-" else words[5]}
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the stage line '{line.strip()}'")
    return spares


def read_mapping(path):
    """Read an ECO's spare mapping: the pins of every used spare and the cell inputs it moves."""
    require_file(path, "spare mapping")
    mapping = {"path": path, "spares": {}, "cells": {}}
    header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t")]

            # Take the header first
            if not header:
                if fields != MAPPING_HEADER:
                    raise CheckError(f"{path}:{number}: the header is '{text.strip()}', "
                                     f"not '{' '.join(MAPPING_HEADER)}' separated by tabs")
                header = True
                continue

            # Read one pin
            if (len(fields) != len(MAPPING_HEADER) or fields[0] not in ("spare", "cell") or not fields[4]
                    or not all(re.fullmatch(r"\S+", field) for field in fields[1:4])):
                raise CheckError(f"{path}:{number}: cannot read the mapping line '{text.strip()}'")
            kind, instance, pin, net, function = fields
            if kind == "spare":
                entry = mapping["spares"].setdefault(instance, {"pins": {}, "function": function, "line": number})
                if function != entry["function"]:
                    raise CheckError(f"{path}:{number}: {instance} does '{function}' here and "
                                     f"'{entry['function']}' on line {entry['line']}")
                pins = entry["pins"]
            else:
                pins = mapping["cells"].setdefault(instance, {})
            if pin in pins:
                raise CheckError(f"{path}:{number}: pin {pin} of {instance} is given twice")
            pins[pin] = {"net": net, "line": number, "function": function}
    if not header:
        raise CheckError(f"{path}: no header line '{' '.join(MAPPING_HEADER)}'")
    return mapping


# Geometry
def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance_to_box(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def region_of(point, regions):
    for name, boxes in sorted(regions.items()):
        if any(inside(point, box) for box in boxes):
            return name
    return None


# Connectivity
class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.drivers = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.pins.get(pin)
                    driving = port is not None and port["direction"] == "INPUT"
                else:
                    component = layout.components.get(instance)
                    if component is None:
                        raise CheckError(f"net {net} connects {instance}, which is no component")
                    master = macros.get(component["master"])
                    lef_pin = master["pins"].get(pin) if master else None
                    if lef_pin is None:
                        raise CheckError(f"net {net} connects {instance} pin {pin}, which {component['master']} lacks")
                    driving = lef_pin["direction"].startswith("OUTPUT")
                if driving:
                    self.drivers.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def net(self, instance, pin):
        return self.layout.net_of_pin.get((instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def trace_up(self, net, cells, root):
        """Follow a net back through buffers and inverters to port root, noting where it stops instead."""
        inversions = 0
        for _ in range(10000):
            driver = self.driver(net)
            if driver is None:
                return {"stop": f"net {net} with {len(self.drivers.get(net, []))} drivers", "inversions": inversions}
            instance, pin = driver
            if instance == "PIN":
                return {"stop": None if pin == root else f"port {pin}", "inversions": inversions}
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                return {"stop": f"clock gate {instance} ({master})", "gate": instance, "inversions": inversions}
            if not cells.match(master):
                return {"stop": f"{instance} ({master})", "inversions": inversions}
            if INVERTER.match(master):
                inversions += 1
            net = self.net(instance, "A")
            if net is None:
                return {"stop": f"{instance} with no input", "inversions": inversions}
        raise CheckError(f"net {net} loops back on itself")


# Scan chains
# From a net, buffers and inverters are followed to the one chain element that the net
# feeds: a scan flop's SI, a lockup latch's D, a slice's scan input or a scan output port.
def next_element(netlist, net):
    frontier = [net]
    seen = set()
    found = []
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.layout.nets.get(net, []):
            if instance == "PIN":
                if SCAN_OUT.match(pin) and (netlist.layout.pins.get(pin) or {}).get("direction") == "OUTPUT":
                    found.append(("port", pin))
                continue
            master = netlist.master(instance)
            if pin == "A" and CHAIN_BUFFER.match(master):
                output = netlist.net(instance, "Y")
                if output is not None:
                    frontier.append(output)
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance))
            elif pin == "D" and LOCKUP_LATCH.match(master):
                found.append(("latch", instance))
            elif master == BLOCK_MASTER and SCAN_IN.match(pin):
                found.append(("block", f"{instance} {pin}"))
    return found


def trace_chains(netlist, block_lengths=None):
    """Return the chain index and shift position of every flop on a chain, and the chain lengths."""
    layout = netlist.layout
    indices = sorted(int(SCAN_IN.match(name).group(1)) for name in layout.pins if SCAN_IN.match(name))
    if not indices:
        raise CheckError(f"{layout.path} has no scan_in port")
    positions = {}
    lengths = {}
    errors = []
    for index in indices:
        net = layout.pins[f"scan_in[{index}]"]["net"]
        length = 0
        while True:
            if net is None:
                errors.append(f"chain {index} is cut after {length} flops: an element drives no net")
                break
            found = next_element(netlist, net)
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name in found) or "nothing"
                errors.append(f"chain {index}: net {net} feeds {names}, not one chain element")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends on {name}")
                lengths[index] = length
                break
            if kind == "flop":
                if name in positions:
                    errors.append(f"chain {index} meets flop {name} a second time")
                    break
                length += 1
                positions[name] = (index, length)
                net = netlist.net(name, "QN")
            elif kind == "latch":
                net = netlist.net(name, "Q")
            else:
                instance, pin = name.split()
                block_chain = int(SCAN_IN.match(pin).group(1))
                if block_lengths is not None:
                    length += block_lengths.get(block_chain, 0)
                net = netlist.net(instance, f"scan_out[{block_chain}]")
    return positions, lengths, errors


# Spares of the layout
def collect_spares(layout, macros, findings):
    spares = {}
    odd_names = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            odd_names.append(name)
            continue
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        spare = {"name": name, "cluster": match.group(1), "slot": match.group(2) + match.group(3),
                 "kind": match.group(2), "component": component, "master": component["master"],
                 "box": cell_box(component, macros) if component["status"] in PLACED else None}
        vt = VT_SUFFIX.match(component["master"])
        spare["base"], spare["vt"] = (vt.group(1), vt.group(2)) if vt else (component["master"], None)
        spares[name] = spare
    if odd_names:
        findings.fail_names("is named like a spare but not spare_<cluster>_<kind><index>",
                            "are named like spares but not spare_<cluster>_<kind><index>", odd_names)
    return spares


def check_counts(level, spares, plan, clusters, findings):
    """Compare the spares of every cluster with the plan, their masters and threshold."""
    present = {}
    for spare in spares.values():
        present.setdefault(spare["cluster"], {})[spare["slot"]] = spare
    for cluster in sorted(set(present) - set(clusters)):
        findings.fail(f"cluster {cluster} has {len(present[cluster])} spares in the DEF but is not in the cluster file")

    missing = []
    for cluster in sorted(clusters):
        cells = present.get(cluster, {})
        if not cells:
            findings.fail(f"cluster {cluster} has none of its {len(plan)} spares in the DEF")
            continue
        for slot, entry in sorted(plan.items()):
            name = f"spare_{cluster}_{slot}"
            if slot not in cells:
                missing.append(name)
            elif cells[slot]["base"] != entry["master"]:
                findings.fail(f"{name} is {cells[slot]['master']}, not {entry['master']} of the plan")
        for slot in sorted(set(cells) - set(plan)):
            findings.fail(f"spare_{cluster}_{slot} is no cell of the {level} plan")
    if missing:
        findings.fail_names("is missing from the DEF", "are missing from the DEF", missing)

    # Check one threshold a cluster
    for cluster in sorted(set(present) & set(clusters)):
        cells = present[cluster]
        flavours = {spare["vt"] for spare in cells.values()}
        if None in flavours or not flavours <= {"R", "L"}:
            odd = sorted(spare["name"] for spare in cells.values() if spare["vt"] not in ("R", "L"))
            findings.fail(f"cluster {cluster} holds cells that are neither RVT nor LVT, such as {odd[0]}")
            continue
        if len(flavours) > 1:
            lvt = sorted(spare["name"] for spare in cells.values() if spare["vt"] == "L")
            findings.fail(f"cluster {cluster} mixes RVT and LVT ({len(lvt)} LVT, such as {lvt[0]})")
            continue
        wanted = "R" if level == "top" else clusters[cluster]["vt"]
        if level == "top" and clusters[cluster]["vt"] != "R":
            findings.fail(f"cluster {cluster} is marked {clusters[cluster]['vt']} in the cluster file, "
                          f"and the top takes RVT only")
        if flavours != {wanted}:
            findings.fail(f"cluster {cluster} is {'LVT' if 'L' in flavours else 'RVT'}, "
                          f"not {'LVT' if wanted == 'L' else 'RVT'} as the cluster file marks it")
    return present


def tie_net(cluster, tie):
    return f"spare_{cluster}_tie{tie}_net"


def is_flop(entry):
    return entry["master"].startswith("SDF")


def is_tie(entry):
    return entry["master"].startswith("TIEHI") or entry["master"].startswith("TIELO")


def check_ties(spares, plan, netlist, macros, findings, mapping=None, used=()):
    """Check that spare inputs sit on their tie net and that spare gate outputs are open.

    With an ECO's mapping the used spares are left to check_mapping, and every other spare is
    free and must be tied and open as before the ECO.
    """
    layout = netlist.layout
    bad_inputs = []
    driven_outputs = []
    for name, spare in sorted(spares.items()):
        entry = plan.get(spare["slot"])
        if entry is None or spare["base"] != entry["master"]:
            continue
        pins = macros[spare["master"]]["pins"]
        if is_tie(entry):
            tie = "hi" if entry["master"].startswith("TIEHI") else "lo"
            outputs = [pin for pin, lef_pin in pins.items() if lef_pin["direction"].startswith("OUTPUT")]
            wanted = tie_net(spare["cluster"], tie)
            nets = {netlist.net(name, pin) for pin in outputs}
            if nets != {wanted}:
                findings.fail(f"tie cell {name} drives {', '.join(str(net) for net in sorted(nets, key=str))}, "
                              f"not {wanted}")
                continue
            for instance, pin in layout.nets[wanted]:
                if instance == name:
                    continue
                match = SPARE_NAME.match(instance)
                if instance == "PIN" or not match or match.group(1) != spare["cluster"]:
                    findings.fail(f"tie net {wanted} reaches {instance} {pin}, which is no spare of "
                                  f"cluster {spare['cluster']}")
            continue
        if name in used:
            continue

        wanted = tie_net(spare["cluster"], entry["tie"])
        for pin, lef_pin in sorted(pins.items()):
            if lef_pin["use"] in ("POWER", "GROUND") or pin in ("VDD", "VSS"):
                continue
            net = netlist.net(name, pin)
            if lef_pin["direction"].startswith("OUTPUT"):
                if is_flop(entry):
                    continue
                others = [connection for connection in layout.nets.get(net, []) if connection != (name, pin)]
                if others:
                    driven_outputs.append((name, pin, net, others[0]))
            elif is_flop(entry):
                if pin == "D" and net != wanted:
                    bad_inputs.append((name, pin, net, wanted))
            elif net != wanted:
                bad_inputs.append((name, pin, net, wanted))

    # Name the first ten of each
    for name, pin, net, wanted in bad_inputs[:10]:
        if mapping:
            findings.fail(f"{name} is listed as free but input {pin} is on {net or 'no net'}, "
                          f"not its tie net {wanted}")
        else:
            findings.fail(f"input {name} {pin} (on {net or 'no net'}) is not on its tie net")
    if len(bad_inputs) > 10:
        findings.fail(f"{len(bad_inputs)} spare inputs are off their tie nets")
    for name, pin, net, other in driven_outputs[:10]:
        if mapping:
            findings.fail(f"{name} is listed as free but output {pin} drives net {net} to {other[0]} {other[1]}")
        else:
            findings.fail(f"output {name} {pin} (net {net} reaches {other[0]} {other[1]}) is not open")
    if len(driven_outputs) > 10:
        findings.fail(f"{len(driven_outputs)} spare outputs are not open")


def signal_pins(master):
    return {pin: lef_pin for pin, lef_pin in master["pins"].items()
            if lef_pin["use"] not in ("POWER", "GROUND") and pin not in ("VDD", "VSS")}


def check_mapping(mapping, spares, plan, netlist, macros, findings):
    """Check the used spares and the moved cell inputs of an ECO's mapping against the DEF.

    Return the function of every used spare.
    """
    layout = netlist.layout
    path = mapping["path"]
    used = {}
    for name, entry in sorted(mapping["spares"].items()):
        where = f"{path}:{entry['line']}"
        spare = spares.get(name)
        if spare is None:
            state = "is no spare" if name in layout.components else "is not in the DEF"
            findings.fail(f"{where}: {name} of kind spare {state}")
            continue
        slot = plan.get(spare["slot"])
        if slot is not None and is_tie(slot):
            findings.fail(f"{where}: {name} is a tie cell, which holds the constants and is no spare to use")
            continue
        used[name] = entry["function"]
        if slot is None or spare["base"] != slot["master"]:
            continue

        # Compare the listed pins with those of the cell
        pins = signal_pins(macros[spare["master"]])
        wanted = set(FLOP_MAPPED_PINS) if is_flop(slot) else set(pins)
        at = {pin: f"{path}:{listed['line']}" for pin, listed in entry["pins"].items()}
        for pin in sorted(set(entry["pins"]) - wanted):
            if pin in pins:
                findings.fail(f"{at[pin]}: pin {pin} of spare flop {name} stays as it was and is not listed")
            else:
                findings.fail(f"{at[pin]}: {name} ({spare['master']}) has no pin {pin}")
        for pin in sorted(wanted - set(entry["pins"])):
            findings.fail(f"{where}: the mapping gives no net for pin {pin} of the used spare {name}")

        # Check every listed pin on its net
        for pin in sorted(set(entry["pins"]) & wanted):
            net = entry["pins"][pin]["net"]
            actual = netlist.net(name, pin)
            if actual != net:
                findings.fail(f"{at[pin]}: {name} {pin} is on {actual or 'no net'} in the DEF, not {net}")
                continue
            tie = TIE_NET.match(net)
            drivers = netlist.drivers.get(net, [])
            if pins[pin]["direction"].startswith("OUTPUT"):
                loads = [connection for connection in layout.nets[net] if connection not in drivers]
                if tie:
                    findings.fail(f"{at[pin]}: output {name} {pin} drives the tie net {net}")
                elif len(drivers) != 1:
                    findings.fail(f"{at[pin]}: net {net} of output {name} {pin} has {len(drivers)} drivers")
                elif not loads:
                    findings.fail(f"{at[pin]}: output {name} {pin} drives net {net}, which has no load")
            elif tie and tie.group(1) != spare["cluster"]:
                findings.fail(f"{at[pin]}: input {name} {pin} is on the tie net {net} of another cluster")
            elif not tie and len(drivers) != 1:
                findings.fail(f"{at[pin]}: input {name} {pin} is on net {net}, which has {len(drivers)} drivers")

    # Check the moved inputs of the release's cells
    for instance, pins in sorted(mapping["cells"].items()):
        component = layout.components.get(def_escape(instance))
        for pin, entry in sorted(pins.items()):
            where = f"{path}:{entry['line']}"
            if component is None:
                findings.fail(f"{where}: cell {instance} is not in the DEF")
                break
            if instance.startswith("spare_"):
                findings.fail(f"{where}: {instance} is a spare, whose pins take kind spare")
                break
            if component["master"] not in macros:
                raise CheckError(f"no LEF for {component['master']} of {instance}")
            lef_pin = signal_pins(macros[component["master"]]).get(pin)
            actual = netlist.net(def_escape(instance), pin)
            if lef_pin is None or lef_pin["direction"] != "INPUT":
                findings.fail(f"{where}: {instance} ({component['master']}) has no input pin {pin}")
            elif actual != def_escape(entry["net"]):
                findings.fail(f"{where}: {instance} {pin} is on {actual or 'no net'} in the DEF, not {entry['net']}")

    # Check that the ECO's new nets are driven by used spares
    outputs = {(name, pin) for name, entry in mapping["spares"].items() if name in spares
               for pin in entry["pins"]
               if macros[spares[name]["master"]]["pins"].get(pin, {}).get("direction", "").startswith("OUTPUT")}
    listed = [entry for spare in mapping["spares"].values() for entry in spare["pins"].values()]
    listed += [entry for pins in mapping["cells"].values() for entry in pins.values()]
    new_nets = {entry["net"] for entry in listed if entry["net"].startswith(ECO_NET_PREFIX)}
    for net in sorted(new_nets):
        drivers = netlist.drivers.get(net, [])
        if net in layout.nets and not any(driver in outputs for driver in drivers):
            source = " and ".join(f"{instance} {pin}" for instance, pin in drivers) or "nothing"
            findings.fail(f"net {net} is new in the ECO but driven by {source}, "
                          f"no used spare's output of the mapping")
    cell_inputs = sum(len(pins) for pins in mapping["cells"].values())
    progress(f"mapping: {plural(len(used), 'used spare')}, {plural(cell_inputs, 'cell input')} moved, "
             f"{plural(len(new_nets), 'new net')}")
    return used


def check_stages(results_stages, spares, expected, findings):
    """Check that each stage list names exactly the expected spares, fixed and unmoved."""
    previous = None
    for stage in STAGES:
        path = results_stages.get(stage)
        if path is None:
            findings.fail(f"no spare list for stage {stage}")
            continue
        try:
            listed = read_stage(path)
        except CheckError as error:
            findings.fail(str(error))
            continue
        missing = sorted(set(expected) - set(listed))
        extra = sorted(set(listed) - set(expected))
        if missing:
            findings.fail_names(f"is missing after stage {stage}", f"are missing after stage {stage}", missing)
        if extra:
            findings.fail_names(f"is listed after stage {stage} but is no spare of the plan",
                                f"are listed after stage {stage} but are no spares of the plan", extra)
        unfixed = sorted(name for name in listed if listed[name]["status"] != "FIXED")
        if unfixed:
            findings.fail_names(f"is not FIXED after stage {stage}", f"are not FIXED after stage {stage}", unfixed)
        other_master = sorted(name for name in set(listed) & set(spares)
                              if listed[name]["master"] != spares[name]["master"])
        if other_master:
            findings.fail_names(f"has another master after stage {stage} than in the DEF",
                                f"have other masters after stage {stage} than in the DEF", other_master)
        other_group = sorted(name for name in set(listed) & set(spares)
                             if {listed[name]["group"]} - {None} != spares[name]["groups"])
        if other_group:
            findings.fail_names(f"is in another group after stage {stage} than in the DEF",
                                f"are in other groups after stage {stage} than in the DEF", other_group)
        if previous is not None:
            moved = sorted(name for name in set(listed) & set(previous[1])
                           if abs(listed[name]["x"] - previous[1][name]["x"]) > 1e-3
                           or abs(listed[name]["y"] - previous[1][name]["y"]) > 1e-3)
            if moved:
                findings.fail_names(f"moved between stages {previous[0]} and {stage}",
                                    f"moved between stages {previous[0]} and {stage}", moved)
        if stage == STAGES[-1]:
            placed = sorted(name for name in set(listed) & set(spares)
                            if spares[name]["box"] is not None
                            and (abs(listed[name]["x"] - spares[name]["component"]["x"]) > 1e-3
                                 or abs(listed[name]["y"] - spares[name]["component"]["y"]) > 1e-3))
            if placed:
                findings.fail_names(f"stands elsewhere in the DEF than after stage {stage}",
                                    f"stand elsewhere in the DEF than after stage {stage}", placed)
        progress(f"stage {stage}: {len(listed)} spares listed, {len(missing)} missing")
        previous = (stage, listed)


def cluster_boxes(present):
    boxes = {}
    for cluster, cells in present.items():
        placed = [spare["box"] for spare in cells.values() if spare["box"] is not None]
        if placed:
            boxes[cluster] = (min(box[0] for box in placed), min(box[1] for box in placed),
                              max(box[2] for box in placed), max(box[3] for box in placed))
    return boxes


def check_distance(layout, macros, boxes, findings):
    """Distance of every placed standard cell's centre to the bounding box of the nearest cluster."""
    if not boxes:
        findings.fail("no cluster is placed, so no cell distance can be measured")
        return None
    items = sorted(boxes.items())
    far = []
    farthest = None
    cells = 0
    unplaced = 0
    for name, component in layout.components.items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        if not master["class"].startswith("CORE") or "SPACER" in master["class"] or "WELLTAP" in master["class"]:
            continue
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        if component["status"] not in PLACED:
            unplaced += 1
            continue
        cells += 1
        point = centre(cell_box(component, macros))
        nearest = min((distance_to_box(point, box), cluster) for cluster, box in items)
        if farthest is None or nearest[0] > farthest[0]:
            farthest = (nearest[0], nearest[1], name, point)
        if nearest[0] > DISTANCE_LIMIT_UM:
            far.append(name)
    distance, cluster, name, point = farthest
    findings.note(f"distance: {cells} placed standard cells, the farthest {name} at ({point[0]:.2f}, "
                  f"{point[1]:.2f}) stands {distance:.2f} um from cluster {cluster}")
    if unplaced:
        findings.note(f"distance: {unplaced} standard cells are not placed and were not measured")
    if far:
        cells_text = "1 standard cell stands" if len(far) == 1 else f"{len(far)} standard cells stand"
        findings.fail(f"{cells_text} farther than {DISTANCE_LIMIT_UM:.0f} um from every cluster, "
                      f"the farthest {name} at {distance:.2f} um from {cluster}")
    return farthest


def assign_regions(layout, spares):
    """Note the region that each spare stands in and the groups that hold it."""
    patterns = {group: [member.replace("%", "?") for member in entry["members"] if "*" in member or "%" in member]
                for group, entry in layout.groups.items()}
    exact = {group: set(entry["members"]) for group, entry in layout.groups.items()}
    for name, spare in spares.items():
        spare["groups"] = {group for group in layout.groups if name in exact[group]
                           or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns[group])}
        spare["region"] = region_of(centre(spare["box"]), layout.regions) if spare["box"] else None


def check_regions(level, layout, spares, boxes, clusters, findings):
    """Check that every region of the top holds a cluster and its group holds the spares in it."""
    region_group = {}
    for group, entry in layout.groups.items():
        if entry["region"] is not None:
            region_group[entry["region"]] = group

    held = {region: [] for region in layout.regions}
    for cluster, box in sorted(boxes.items()):
        region = region_of(centre(box), layout.regions)
        if region is not None:
            held[region].append(cluster)
        # The cluster file gives the region of the grid point, which a cluster set beside it may leave.
        listed = clusters.get(cluster, {}).get("region")
        if cluster in clusters and listed != region:
            findings.note(f"cluster {cluster} stands in region {region or '-'}, its grid point in {listed or '-'}")
    if level == "top":
        for region in sorted(held):
            if held[region]:
                findings.note(f"region {region}: clusters {', '.join(held[region])}")
            else:
                findings.fail(f"region {region} holds no spare cluster")

    outside = []
    not_member = []
    for name, spare in sorted(spares.items()):
        if spare["box"] is None:
            continue
        region = spare["region"]
        if region is not None and region_group.get(region) not in spare["groups"]:
            not_member.append(name)
        for group in spare["groups"]:
            if layout.groups[group]["region"] not in (None, region):
                outside.append(name)
    if not_member:
        findings.fail_names("stands in a region but is no member of its group",
                            "stand in a region but are no members of its group", not_member)
    if outside:
        findings.fail_names("is a member of a region's group but stands outside the region",
                            "are members of a region's group but stand outside the region", outside)
    return held


def check_keepouts(level, layout, macros, spares, findings):
    """Check that no spare stands in a macro's halo or, at the top, in a channel between slices."""
    keepouts = []
    blocks = []
    for name, component in layout.components.items():
        master = macros.get(component["master"])
        if master is None or component["status"] not in PLACED:
            continue
        if component["halo"] is None and master["class"] != "BLOCK":
            continue
        box = cell_box(component, macros)
        left, bottom, right, top = component["halo"] or (0.0, 0.0, 0.0, 0.0)
        keepouts.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
        if component["master"] == BLOCK_MASTER and level == "top":
            blocks.append((name, box))

    # Find the channels between neighbouring slices
    channels = []
    for name, box in blocks:
        neighbours = [(other_box[0], other, other_box) for other, other_box in blocks
                      if other_box[0] >= box[2] - 1e-6
                      and min(box[3], other_box[3]) - max(box[1], other_box[1]) > 1e-6]
        if neighbours:
            _, other, other_box = min(neighbours)
            channels.append((f"{name} and {other}", (box[2], max(box[1], other_box[1]),
                                                     other_box[0], min(box[3], other_box[3]))))

    in_halo = {}
    in_channel = {}
    for spare_name, spare in sorted(spares.items()):
        if spare["box"] is None:
            continue
        for name, box in keepouts:
            if overlaps(spare["box"], box):
                in_halo.setdefault(name, []).append(spare_name)
                break
        for name, box in channels:
            if overlaps(spare["box"], box):
                in_channel.setdefault(name, []).append(spare_name)
                break
    for name, names in sorted(in_halo.items()):
        findings.fail_names(f"stands in the halo of macro {name}", f"stand in the halo of macro {name}", names)
    for name, names in sorted(in_channel.items()):
        findings.fail_names(f"stands in the channel between slices {name}",
                            f"stand in the channel between slices {name}", names)
    return len(keepouts), len(channels)


def check_flops(level, spares, plan, netlist, positions, findings):
    """Check the clock, scan enable and chain of every spare flop."""
    flops = {}
    off_chain = []
    for name, spare in sorted(spares.items()):
        entry = plan.get(spare["slot"])
        if entry is None or not is_flop(entry):
            continue
        result = {"clock": netlist.net(name, "CLK"), "chain": positions.get(name)}
        flops[name] = result
        domain = CLOCK_PORT
        if level == "top" and spare.get("region") == FABRIC_REGION:
            domain = FABRIC_CLOCK_PORT

        # Trace the clock to its port
        if result["clock"] is None:
            findings.fail(f"spare flop {name} has no clock")
        else:
            trace = netlist.trace_up(result["clock"], CLOCK_CELL, domain)
            if trace.get("gate"):
                findings.fail(f"spare flop {name} is clocked behind {trace['stop']}")
            elif trace["stop"] is not None:
                findings.fail(f"the clock of spare flop {name} leads to {trace['stop']}, not port {domain}")
            elif trace["inversions"] % 2:
                findings.fail(f"the clock of spare flop {name} is inverted from port {domain}")

        # Trace the scan enable to its port
        enable = netlist.net(name, "SE")
        if enable is None:
            findings.fail(f"spare flop {name} has no scan enable")
        else:
            trace = netlist.trace_up(enable, ENABLE_CELL, SCAN_ENABLE_PORT)
            if trace["stop"] is not None:
                findings.fail(f"the scan enable of spare flop {name} leads to {trace['stop']}, "
                              f"not port {SCAN_ENABLE_PORT}")
            elif trace["inversions"] % 2:
                findings.fail(f"the scan enable of spare flop {name} is inverted from port {SCAN_ENABLE_PORT}")

        if result["chain"] is None:
            off_chain.append(name)
    if off_chain:
        findings.fail_names("is on no scan chain", "are on no scan chain", off_chain)
    return flops


def block_chain_lengths(path, macros):
    progress(f"reading the slice {path} for its chain lengths")
    layout = read_def(path)
    _, lengths, errors = trace_chains(Netlist(layout, macros))
    if errors:
        raise CheckError(f"slice DEF {path}: {errors[0]}")
    return lengths


def write_map(path, spares, flops, used):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "kind", "master", "vt", "x_um", "y_um", "region", "clock_net", "chain", "use"])
        for name, spare in sorted(spares.items()):
            flop = flops.get(name)
            chain = flop["chain"] if flop else None
            writer.writerow([name, spare["kind"], spare["master"],
                             {"R": "RVT", "L": "LVT"}.get(spare["vt"], "-"),
                             f"{spare['component']['x']:.3f}", f"{spare['component']['y']:.3f}",
                             spare.get("region") or "-", (flop or {}).get("clock") or "-",
                             f"{chain[0]}:{chain[1]}" if chain else "-", used.get(name, "free")])


def usage_lines(usage):
    """Give the free and used spares by kind, drive and threshold, and the mapping's pins."""
    spares, used, mapping = usage["spares"], usage["used"], usage["mapping"]
    counts = {}
    for name, spare in spares.items():
        cell, _, drive = spare["base"].rpartition("x")
        key = (spare["kind"], cell or spare["base"], f"x{drive}" if cell else "-",
               {"R": "RVT", "L": "LVT"}.get(spare["vt"], "-"))
        count = counts.setdefault(key, [0, 0])
        count[1 if name in used else 0] += 1
    lines = ["spares by kind, drive and threshold", "kind  cell     drive  vt      free  used"]
    for (kind, cell, drive, vt), (free, taken) in sorted(counts.items()):
        lines.append(f"{kind:<5} {cell:<8} {drive:<6} {vt:<4} {free:7d} {taken:5d}")
    free_total = sum(count[0] for count in counts.values())
    used_total = sum(count[1] for count in counts.values())
    lines.append(f"{'all':<25} {free_total:7d} {used_total:5d}")
    lines.append("")

    # List the used spares and moved inputs
    if used:
        lines.append("used spare                function, pins and nets")
        for name, function in sorted(used.items()):
            pins = mapping["spares"][name]["pins"]
            lines.append(f"{name:<25} {function}")
            lines.append(f"{'':<25} " + ", ".join(f"{pin} {pins[pin]['net']}" for pin in sorted(pins)))
        lines.append("")
    moved = [(instance, pin, entry) for instance, pins in sorted(mapping["cells"].items())
             for pin, entry in sorted(pins.items())]
    if moved:
        lines.append("moved cell input          net                            function")
        for instance, pin, entry in moved:
            lines.append(f"{f'{instance} {pin}':<25} {entry['net']:<30} {entry['function']}")
        lines.append("")
    return lines


def write_report(path, level, arguments, summary, findings, clusters, boxes, present, flops, position_note, usage):
    lines = [f"Spare cells of the {level}", "",
             f"DEF: {arguments.def_file}", f"Plan: {arguments.plan}", f"Clusters: {arguments.clusters}"]
    if arguments.mapping:
        lines.append(f"Mapping: {arguments.mapping}")
    lines.append("")
    lines.append(summary)
    lines.append("")
    if boxes:
        lines.append("cluster  grid_x   grid_y   vt  region      share  cells  box_um")
        for cluster in sorted(clusters):
            entry = clusters[cluster]
            box = boxes.get(cluster)
            box_text = "(%.2f %.2f) (%.2f %.2f)" % box if box else "not placed"
            lines.append(f"{cluster:<8} {entry['x']:8.2f} {entry['y']:8.2f} {entry['vt']:<3} "
                         f"{entry['region'] or '-':<11} {entry['share']:5.2f} {len(present.get(cluster, {})):6d}  {box_text}")
        lines.append("")
    if flops:
        lines.append(f"flop                      clock net                      chain:position ({position_note})")
        for name, flop in sorted(flops.items()):
            chain = flop["chain"]
            lines.append(f"{name:<25} {flop['clock'] or '-':<30} {f'{chain[0]}:{chain[1]}' if chain else '-'}")
        lines.append("")
    if usage:
        lines += usage_lines(usage)
    lines.append(f"The distance of a cell is that of its centre to the nearest point of the bounding box of a "
                 f"cluster's cells, at most {DISTANCE_LIMIT_UM:.0f} um.")
    lines.append("")
    lines += findings.notes
    lines.append("")
    if findings.failures:
        lines.append("Failures:")
        lines += [f"  {message}" for message in findings.failures]
    else:
        lines.append("No failure.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stage_paths(arguments):
    paths = {}
    if arguments.stages:
        for path in arguments.stages:
            match = re.fullmatch(r"spares_(\w+)\.txt", os.path.basename(path))
            if not match or match.group(1) not in STAGES:
                raise CheckError(f"{path} is not named spares_<stage>.txt after a stage of {', '.join(STAGES)}")
            paths[match.group(1)] = path
    elif arguments.results:
        for stage in STAGES:
            path = os.path.join(arguments.results, f"spares_{stage}.txt")
            if os.path.isfile(path):
                paths[stage] = path
    return paths


def run(arguments, findings):
    level = arguments.level
    plan = read_plan(arguments.plan, level)
    mapping = read_mapping(arguments.mapping) if arguments.mapping else None
    if mapping:
        cell_inputs = sum(len(pins) for pins in mapping["cells"].values())
        progress(f"mapping {arguments.mapping}: {plural(len(mapping['spares']), 'spare')} and "
                 f"{plural(cell_inputs, 'cell input')} listed")
    clusters = read_clusters(arguments.clusters)
    macros = read_lef(lef_paths(arguments.lef))
    progress(f"{level}: {len(plan)} cells a cluster in the plan, {len(clusters)} clusters in {arguments.clusters}")
    for entry in plan.values():
        for suffix in ("R", "L"):
            if f"{entry['master']}_ASAP7_75t_{suffix}" not in macros:
                raise CheckError(f"no LEF for {entry['master']}_ASAP7_75t_{suffix} of the plan")

    started = time.time()
    progress(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    if layout.design != DESIGNS[level]:
        raise CheckError(f"{arguments.def_file} holds design {layout.design}, not {DESIGNS[level]}")
    if level == "top":
        for name in ("REGIONS", "GROUPS"):
            if name not in layout.sections:
                raise CheckError(f"{arguments.def_file}: no {name} section")
    progress(f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.regions)} regions "
             f"read in {time.time() - started:.1f} s")
    netlist = Netlist(layout, macros)

    # Count the spares against the plan
    spares = collect_spares(layout, macros, findings)
    if not spares:
        raise CheckError(f"{arguments.def_file} holds no spares")
    present = check_counts(level, spares, plan, clusters, findings)
    unplaced = sorted(name for name, spare in spares.items() if spare["component"]["status"] != "FIXED")
    if unplaced:
        findings.fail_names("is not FIXED in the DEF", "are not FIXED in the DEF", unplaced)
    flop_count = sum(1 for spare in spares.values() if spare["base"].startswith("SDF"))
    lvt_clusters = sorted(cluster for cluster, cells in present.items()
                          if cells and all(spare["vt"] == "L" for spare in cells.values()))
    counts = f"{len(present)} clusters, {len(spares)} spares, {flop_count} flops, {len(lvt_clusters)} LVT clusters"
    progress(f"{level}: {counts}")

    # Check the used spares of the mapping
    used = {}
    if mapping:
        used = check_mapping(mapping, spares, plan, netlist, macros, findings)
        counts += f", {len(used)} used"

    # Check ties and open outputs
    check_ties(spares, plan, netlist, macros, findings, mapping, used)

    # Check the list of every stage
    assign_regions(layout, spares)
    expected = {f"spare_{cluster}_{slot}" for cluster in clusters for slot in plan}
    check_stages(stage_paths(arguments), spares, expected, findings)

    # Measure the distance to the clusters
    boxes = cluster_boxes(present)
    check_distance(layout, macros, boxes, findings)

    # Check regions and groups
    check_regions(level, layout, spares, boxes, clusters, findings)

    # Check halos and channels
    keepouts, channels = check_keepouts(level, layout, macros, spares, findings)
    progress(f"keep-outs: {keepouts} macro halos and {channels} channels between slices")

    # Check the flops and their chains
    block_lengths = None
    position_note = "flops of this level counted from scan_in, from 1"
    if level == "top" and arguments.slice_def:
        block_lengths = block_chain_lengths(arguments.slice_def, macros)
        position_note = "flops counted from scan_in, from 1, slice chains included"
    positions, lengths, errors = trace_chains(netlist, block_lengths)
    for error in errors:
        findings.fail(error)
    progress(f"{len(lengths)} scan chains traced, {len(positions)} flops of this level on them")
    flops = check_flops(level, spares, plan, netlist, positions, findings)
    for name, flop in sorted(flops.items()):
        chain = flop["chain"]
        progress(f"flop {name}: clock net {flop['clock']}, chain "
                 f"{f'{chain[0]} position {chain[1]}' if chain else '-'}")

    if arguments.map:
        write_map(arguments.map, spares, flops, used)
        progress(f"spare map written to {arguments.map}")
    usage = {"spares": spares, "used": used, "mapping": mapping} if mapping else None
    return counts, clusters, boxes, present, flops, position_note, usage


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a layout against the plan.")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF of the level")
    parser.add_argument("--lef", nargs="+", default=["build/kit/lef", "build/irc_slice/irc_slice.lef"],
                        help="LEF files or folders of the cells and blocks")
    parser.add_argument("--plan", default="flow/common/spare_plan.txt")
    parser.add_argument("--results", help="folder of the layout's spare_clusters.txt and spares_<stage>.txt")
    parser.add_argument("--clusters", help="cluster file (default: spare_clusters.txt in --results)")
    parser.add_argument("--stages", nargs="+", help="stage lists (default: spares_<stage>.txt in --results)")
    parser.add_argument("--slice-def", help="slice DEF, whose chain lengths count into the top's chain positions")
    parser.add_argument("--map", help="spare map to write (CSV)")
    parser.add_argument("--mapping", help="spare mapping of an ECO (TSV), whose spares are used and all others free")
    parser.add_argument("--report", help="report to write")
    arguments = parser.parse_args()
    if arguments.clusters is None and arguments.results:
        arguments.clusters = os.path.join(arguments.results, "spare_clusters.txt")

    started = time.time()
    findings = Findings()
    result = None
    try:
        if arguments.clusters is None:
            raise CheckError("no cluster file: give --clusters or --results")
        result = run(arguments, findings)
    except (CheckError, OSError, ValueError) as error:
        findings.fail(str(error))
    elapsed = time.time() - started
    verdict = "PASS"
    if findings.failures:
        count = "1 failure" if len(findings.failures) == 1 else f"{len(findings.failures)} failures"
        verdict = f"FAIL, {count}"
    summary = f"spare_check: {arguments.level} {verdict}, {result[0] if result else 'not checked'} ({elapsed:.1f} s)"
    if arguments.report:
        details = result[1:] if result else ({}, {}, {}, {}, "", None)
        write_report(arguments.report, arguments.level, arguments, summary, findings, *details)
    print(summary)
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
