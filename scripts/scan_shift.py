#!/usr/bin/env python3
# Scan shift simulation of the netlists

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from simulation import SimulationError, simulate

BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP_LATCH = re.compile(r"^DLL")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#])")
CONSTANT = re.compile(r"^\d+'[bB]([01xXzZ_]+)$")

TOP_MODULE = "irc_top"
SLICE_MODULE = "irc_slice"
BENCH_TOP = "scan_shift_tb"


def progress(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


# Structural Verilog
# The reader takes what the router writes: declarations, named connections and plain assigns.
# Any other statement stops the check, so that no connection is lost unseen.
def tokenize(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                fail(f"{path}:{line}: cannot read '{rest[:40]}'")
            return tokens
        token = match.group(1)
        tokens.append(token[1:] if token.startswith("\\") else token)
        position = match.end()


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule" and not current:
            yield ["endmodule"]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        fail(f"statement without end: {' '.join(current[:8])}")


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        if words[index + 2] != ":" or words[index + 4] != "]":
            fail(f"unexpected range in {' '.join(words[:8])}")
        return (int(words[index + 1]), int(words[index + 3])), index + 5
    return None, index


def bits_of(module, name, bit_range=None):
    declared = module.ranges.get(name)
    if bit_range is None:
        bit_range = declared
    if bit_range is None:
        return [name]
    high, low = bit_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(module, words, index):
    token = words[index]
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(module, words, index)
            bits.extend(part)
            if words[index] == ",":
                index += 1
            elif words[index] == "}":
                return bits, index + 1
            else:
                fail(f"unexpected '{words[index]}' in a concatenation of {module.name}")
    constant = CONSTANT.match(token)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(1).replace("_", "")], index + 1
    if index + 1 < len(words) and words[index + 1] == "[":
        if words[index + 3] == "]":
            return [f"{token}[{int(words[index + 2])}]"], index + 4
        bit_range, index = parse_range(words, index + 1)
        return bits_of(module, token, bit_range), index
    return bits_of(module, token), index + 1


def read_netlist(path, modules):
    progress(f"reading {path}")
    module = None
    for words in statements(tokenize(path)):
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            fail(f"{path}: '{' '.join(words[:6])}' outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            bit_range, index = parse_range(words, 1)
            for name in words[index:-1]:
                if name == ",":
                    continue
                if bit_range is not None:
                    module.ranges[name] = bit_range
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            equal = words.index("=")
            left, _ = parse_expression(module, words, 1)
            right, _ = parse_expression(module, words, equal + 1)
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths: {' '.join(words)}")
            module.aliases.extend(zip(left, right))
        elif len(words) >= 3 and words[2] == "(":
            master, name = words[0], words[1]
            connections = {}
            index = 3
            while words[index] != ")":
                if words[index] != "." or words[index + 2] != "(":
                    fail(f"{path}: instance {name} has a connection that is not by name")
                pin = words[index + 1]
                if words[index + 3] == ")":
                    connections[pin] = []
                    index += 4
                else:
                    connections[pin], index = parse_expression(module, words, index + 3)
                    if words[index] != ")":
                        fail(f"{path}: instance {name} pin {pin} is not closed")
                    index += 1
                if words[index] == ",":
                    index += 1
            module.instances.append((master, name, connections))
        else:
            fail(f"{path}: cannot read '{' '.join(words[:8])}'")
    if module is not None:
        fail(f"{path}: module {module.name} has no endmodule")


class Connectivity:
    """Loads of every net bit, with assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for master, name, connections in module.instances:
            pins = self.pin_bits(master, connections, modules)
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((master, name, pin))
            self.outputs[name] = pins
        self.output_ports = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in bits_of(module, port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_bits(self, master, connections, modules):
        pins = {}
        for pin, nets in connections.items():
            if master in modules:
                names = bits_of(modules[master], pin)
                if len(names) != len(nets):
                    fail(f"{self.module.name}: {master} pin {pin} has {len(nets)} bits, not {len(names)}")
            elif len(nets) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            pins.update(zip(names, nets))
        return pins

    def net_of(self, instance, pin):
        net = self.outputs[instance].get(pin)
        return None if net is None else self.find(net)


# Chain tracing
# From a net, follow buffers and inverters to the one chain element that the net feeds:
# a scan flop's SI, a lockup latch's D, a hardened block's scan input or a scan output port.
def next_element(connectivity, net, slice_input):
    frontier = [(connectivity.find(net), 0)]
    seen = set()
    found = []
    while frontier:
        net, inversions = frontier.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        for port in connectivity.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, None, inversions))
        for master, instance, pin in connectivity.loads.get(net, []):
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = connectivity.net_of(instance, "Y")
                if output is not None:
                    frontier.append((output, inversions + (1 if INVERTER.match(master) else 0)))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, master, inversions))
            elif pin == "D" and LOCKUP_LATCH.match(master):
                found.append(("latch", instance, master, inversions))
            elif master == SLICE_MODULE and slice_input.match(pin):
                found.append(("block", instance, pin, inversions))
    return found


def trace_chain(connectivity, index, slice_chains, slice_input, used_flops, used_slice_chains):
    module = connectivity.module
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    net = start
    flops = latches = inversions = length = 0
    while True:
        found = next_element(connectivity, net, slice_input)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            fail(f"{module.name} chain {index}: net {net} feeds {names}, not one chain element")
        kind, name, detail, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if name != end:
                fail(f"{module.name} chain {index} ends on {name}, not {end}")
            return {"length": length, "inversions": inversions, "flops": flops, "latches": latches}
        if kind == "flop":
            if name in used_flops:
                fail(f"{module.name} chain {index} meets flop {name} a second time")
            used_flops.add(name)
            flops += 1
            length += 1
            inversions += 1
            net = connectivity.net_of(name, "QN")
        elif kind == "latch":
            latches += 1
            net = connectivity.net_of(name, "Q")
        else:
            slice_chain = int(slice_input.match(detail).group(1))
            key = (name, slice_chain)
            if key in used_slice_chains:
                fail(f"{module.name} chain {index} threads {name} chain {slice_chain} a second time")
            used_slice_chains.add(key)
            length += slice_chains[slice_chain]["length"]
            inversions += slice_chains[slice_chain]["inversions"]
            net = connectivity.net_of(name, f"scan_out[{slice_chain}]")
        if net is None:
            fail(f"{module.name} chain {index}: {kind} {name} drives no net")


def trace_module(module, modules, slice_chains=None):
    connectivity = Connectivity(module, modules)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{module.name} has no scan_in or scan_out bus")
    high, low = module.ranges["scan_in"]
    slice_input = re.compile(r"^scan_in\[(\d+)\]$")
    used_flops = set()
    used_slice_chains = set()
    chains = []
    for index in range(min(high, low), max(high, low) + 1):
        chain = trace_chain(connectivity, index, slice_chains, slice_input, used_flops, used_slice_chains)
        progress(f"{module.name} chain {index}: {chain['length']} flops in shift order "
                 f"({chain['flops']} of its own, {chain['latches']} lockup latches), "
                 f"{'inverting' if chain['inversions'] % 2 else 'not inverting'}")
        chains.append(chain)
    all_flops = {name for master, name, _ in module.instances if SCAN_FLOP.match(master)}
    off_chain = sorted(all_flops - used_flops)
    if off_chain:
        fail(f"{module.name}: {len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if slice_chains is not None:
        slices = sorted(name for master, name, _ in module.instances if master == SLICE_MODULE)
        missing = [(name, chain) for name in slices for chain in range(len(slice_chains))
                   if (name, chain) not in used_slice_chains]
        if missing:
            fail(f"{module.name}: {len(missing)} slice chains are threaded by no top chain, such as {missing[0]}")
        progress(f"{module.name}: every one of {len(all_flops)} flops and {len(slices) * len(slice_chains)} "
                 f"slice chains lies on one chain")
    else:
        progress(f"{module.name}: every one of {len(all_flops)} flops lies on one chain")
    return chains


# Cell models
# The flops of the kit's own models update outside the nonblocking region, which races with
# the clock gates in a simulation without delays. Models written from the Liberty update as
# registers do.
def cell_models(work, liberty_files, yosys):
    script = work / "cells.ys"
    models = work / "cells.v"
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in liberty_files]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    progress(f"writing cell models from {len(liberty_files)} Liberty files")
    try:
        result = subprocess.run([*shlex.split(yosys), "-q", "-s", str(script)], capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the cell models could not be written: {error}")
    if result.returncode != 0 or not models.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the cell models could not be written")
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", path.read_text(), flags=re.M))
    return names


# Give a physical cell without a model, such as a tap, an empty module
def physical_stubs(work, modules, known):
    stubs = {}
    for module in modules.values():
        for master, _, connections in module.instances:
            if master not in known and master not in modules:
                stubs.setdefault(master, True)
                if connections:
                    stubs[master] = False
    missing = sorted(master for master, empty in stubs.items() if not empty)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {master};\nendmodule\n" for master in sorted(stubs)))
    return path


def main():
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of the netlists.")
    parser.add_argument("--top", type=Path, required=True, help="netlist of the top")
    parser.add_argument("--slice", type=Path, required=True, help="netlist of the slice")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="models of clock gates and memories")
    parser.add_argument("--bench", type=Path, default=Path("tests/checks/scan_shift_tb.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan_shift"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="command with {files}, {top} and {plusargs} (default: $SIMULATOR)")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--max-length", type=int, help="most flops that a top chain may hold")
    arguments = parser.parse_args()

    started = time.time()
    inputs = [arguments.top, arguments.slice, arguments.bench, *arguments.liberty, *arguments.models]
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Trace the chains of both levels
    modules = {}
    read_netlist(arguments.slice, modules)
    read_netlist(arguments.top, modules)
    for name in (TOP_MODULE, SLICE_MODULE):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    slice_chains = trace_module(modules[SLICE_MODULE], modules)
    top_chains = trace_module(modules[TOP_MODULE], modules, slice_chains)
    lengths = [chain["length"] for chain in top_chains]
    progress(f"{len(top_chains)} top chains of {min(lengths)} to {max(lengths)} flops, "
             f"{sum(lengths)} flops in all, traced in {time.time() - started:.0f} s")
    if arguments.max_length is not None and max(lengths) > arguments.max_length:
        longest = lengths.index(max(lengths))
        fail(f"chain {longest} holds {max(lengths)} flops, over the bound of {arguments.max_length}")

    # Write the chain table and the file list
    table = arguments.work / "chains.hex"
    with table.open("w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: inversion and length of each top chain\n")
        for chain in top_chains:
            handle.write(f"{(chain['inversions'] % 2) << 31 | chain['length']:08x}\n")
    models = cell_models(arguments.work, arguments.liberty, arguments.yosys)
    sources = [models, *arguments.models]
    stubs = physical_stubs(arguments.work, modules, defined_modules(sources))
    files = arguments.work / "files.f"
    files.write_text("\n".join(str(path.resolve()) for path in
                               [*sources, stubs, arguments.slice, arguments.top, arguments.bench]) + "\n")

    # Simulate
    plusargs = [f"+chains={table.resolve()}", f"+chain_count={len(top_chains)}"]
    log_path = arguments.work / "simulation.log"
    try:
        returncode, log_text = simulate(arguments.simulator, files.resolve(), BENCH_TOP, plusargs, log_path,
                                        arguments.timeout, "scan_shift")
    except SimulationError as error:
        fail(str(error))
    passed = re.findall(r"^scan_shift_tb: chain (\d+) passed", log_text, flags=re.M)
    summary = re.search(r"^scan_shift_tb: (\d+) of (\d+) chains passed", log_text, flags=re.M)
    if returncode != 0:
        print("".join(log_text.splitlines(keepends=True)[-12:]), end="")
        fail(f"the simulator exited with {returncode} (log: {log_path})")
    if not summary or len(passed) != len(top_chains) or summary.group(1) != str(len(top_chains)):
        fail(f"{len(passed)} of {len(top_chains)} chains passed (log: {log_path})")
    progress(f"PASS in {time.time() - started:.0f} s: {len(top_chains)} chains of {min(lengths)} to "
             f"{max(lengths)} flops shift exactly")


if __name__ == "__main__":
    main()
