#!/usr/bin/env python3
# Functional ECO netlist

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|SDFH|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read_netlist(path):
    """Cells of a flat netlist, name -> (master, {pin: net}), and its input ports."""
    cells = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                port_match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if port_match and port_match.group(1) == "input":
                    width = port_match.group(2)
                    name = port_match.group(3)
                    if width:
                        high, low = (int(v) for v in re.findall(r"\d+", width))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = (match.group(1), name, {})
                continue
            if line.strip() == ");":
                cells[current[1]] = (current[0], current[2])
                current = None
                continue
            connection = CONNECTION.match(line)
            if connection:
                net = connection.group(2)
                if net.startswith("\\"):
                    net = net[1:].strip()
                current[2][connection.group(1)] = net
            else:
                sys.exit(f"eco_netlist: unparsed line in {path}: {line.rstrip()}")
    if "assign" in open(path).read():
        sys.exit(f"eco_netlist: {path} holds assign statements, which this script does not follow")
    return cells, ports


def is_register(master):
    return bool(SEQUENTIAL.match(master))


def is_block(master):
    return "ASAP7" not in master


def tcl_word(text):
    return "{" + text + "}"


def register(cells, prefix):
    """The one register whose name starts with prefix and a '$'."""
    names = [name for name, (master, _) in cells.items() if is_register(master) and name.startswith(prefix + "$")]
    if len(names) != 1:
        sys.exit(f"eco_netlist: {len(names)} registers match {prefix}")
    return names[0]


def join_changed_registers(cells, added, net_spec):
    """Gates that give the read stage the two counters and the slave the two new words.

    The read stage loads the selected word while command_valid is high, and the frozen
    selection gives 0 at words 14 and 15, so each bit's new next state is the old one ORed with
    the counter bit at its word. The slave records an access as invalid in its address phase, so
    the new next state of pending_error is the old one with a valid word access to 14 or 15
    taken out. Every flop gives QN, the inverse of its state.
    """
    def qn(prefix):
        return f"pin:{register(cells, prefix)}:QN"

    def new_qn(prefix):
        name = register(cells, prefix)
        if name not in added:
            sys.exit(f"eco_netlist: {name} is not an added register")
        return net_spec(cells[name][1]["QN"])

    glue = []
    redrive = []

    # Decode words 14 and 15 of a core-side access
    address = [qn(f"u_bridge_core.command_address[{bit}]") for bit in range(10)]
    glue += [
        ("eco_read_high_0", "AND3x1_ASAP7_75t_R", [("A", address[9]), ("B", address[8]), ("C", address[7]), ("Y", "new:eco_read_high_0")]),
        ("eco_read_high_1", "AND3x1_ASAP7_75t_R", [("A", address[6]), ("B", address[5]), ("C", address[4]), ("Y", "new:eco_read_high_1")]),
        ("eco_read_low", "NOR4xp25_ASAP7_75t_R", [("A", address[3]), ("B", address[2]), ("C", address[1]),
                                                  ("D", qn("u_bridge_core.command_valid")), ("Y", "new:eco_read_low")]),
        ("eco_read_word", "AND3x1_ASAP7_75t_R", [("A", "new:eco_read_high_0"), ("B", "new:eco_read_high_1"),
                                                ("C", "new:eco_read_low"), ("Y", "new:eco_read_word")]),
        ("eco_read_word_n", "INVxp33_ASAP7_75t_R", [("A", "new:eco_read_word"), ("Y", "new:eco_read_word_n")]),
        ("eco_read_nulled_n", "NAND2xp33_ASAP7_75t_R", [("A", "new:eco_read_word"), ("B", address[0]),
                                                        ("Y", "new:eco_read_nulled_n")]),
        ("eco_read_erased_n", "OR2x2_ASAP7_75t_R", [("A", "new:eco_read_word_n"), ("B", address[0]),
                                                    ("Y", "new:eco_read_erased_n")]),
    ]

    # OR each counter bit into the read stage's next state
    for bit in range(32):
        stage = register(cells, f"u_cfg_regs.read_stage[{bit}]")
        glue += [
            (f"eco_read_old_n_{bit}", "INVxp33_ASAP7_75t_R", [("A", f"old:{stage}:D"), ("Y", f"new:eco_read_old_n_{bit}")]),
            (f"eco_read_select_{bit}", "OAI221xp5_ASAP7_75t_R", [
                ("A1", new_qn(f"u_cfg_regs.u_nulled_counter.count[{bit}]")), ("A2", "new:eco_read_nulled_n"),
                ("B1", new_qn(f"u_cfg_regs.u_erased_counter.count[{bit}]")), ("B2", "new:eco_read_erased_n"),
                ("C", f"new:eco_read_old_n_{bit}"), ("Y", f"new:eco_read_select_{bit}")]),
        ]
        redrive.append((stage, "D", f"new:eco_read_select_{bit}"))

    # Take a word access to 14 or 15 out of the slave's invalid accesses
    error = register(cells, "u_ahb_slave.pending_error")
    glue += [
        ("eco_word_zero_0", "NOR4xp25_ASAP7_75t_R", [("A", "port:ahb_hsize[2]"), ("B", "port:ahb_hsize[0]"),
                                                    ("C", "port:ahb_haddr[1]"), ("D", "port:ahb_haddr[0]"), ("Y", "new:eco_word_zero_0")]),
        ("eco_word_zero_1", "NOR4xp25_ASAP7_75t_R", [("A", "port:ahb_haddr[6]"), ("B", "port:ahb_haddr[7]"),
                                                    ("C", "port:ahb_haddr[8]"), ("D", "port:ahb_haddr[9]"), ("Y", "new:eco_word_zero_1")]),
        ("eco_word_zero_2", "NOR3xp33_ASAP7_75t_R", [("A", "port:ahb_haddr[10]"), ("B", "port:ahb_haddr[11]"),
                                                    ("C", qn("u_ahb_slave.ready_phase")), ("Y", "new:eco_word_zero_2")]),
        ("eco_word_one", "AND4x1_ASAP7_75t_R", [("A", "port:ahb_hsize[1]"), ("B", "port:ahb_haddr[3]"),
                                               ("C", "port:ahb_haddr[4]"), ("D", "port:ahb_haddr[5]"), ("Y", "new:eco_word_one")]),
        ("eco_word_taken", "AND4x1_ASAP7_75t_R", [("A", "new:eco_word_zero_0"), ("B", "new:eco_word_zero_1"),
                                                 ("C", "new:eco_word_zero_2"), ("D", "port:ahb_hready"), ("Y", "new:eco_word_taken")]),
        ("eco_word_mapped_n", "NAND2xp33_ASAP7_75t_R", [("A", "new:eco_word_one"), ("B", "new:eco_word_taken"),
                                                       ("Y", "new:eco_word_mapped_n")]),
        ("eco_word_error", "AND2x2_ASAP7_75t_R", [("A", f"old:{error}:D"), ("B", "new:eco_word_mapped_n"),
                                                 ("Y", "new:eco_word_error")]),
    ]
    redrive.append((error, "D", "new:eco_word_error"))
    return glue, redrive


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's added cells and re-driven pins as router commands.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_cells, _ = read_netlist(args.old)
    new_cells, ports = read_netlist(args.new)
    print(f"eco_netlist: {len(old_cells)} cells in the frozen netlist, {len(new_cells)} in the patched one")

    # Map each net of the patched netlist to its driver
    drivers = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (is_block(master) and not pin.startswith(("in_", "cfg_", "scan_in", "core_clk", "scan_en"))):
                drivers[net] = (name, pin)

    # Find the registers that the patch adds
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    added = sorted(name for name, (master, _) in new_cells.items() if is_register(master) and name not in old_registers)
    removed = sorted(name for name in old_registers if name not in new_cells)
    if removed:
        sys.exit(f"eco_netlist: the patch removes registers, which an additive ECO cannot do: {removed[:5]}")
    if not added:
        sys.exit("eco_netlist: the patch adds no register")
    for name in added:
        if new_cells[name][0].split("_ASAP7")[0] not in SCAN_TWINS:
            sys.exit(f"eco_netlist: {name} is a {new_cells[name][0]}, which has no scan twin here")
    print(f"eco_netlist: {len(added)} registers added")

    # Copy each added register's fan-in cone back to existing registers, ports and blocks
    copied = []
    seen = set()
    stack = [new_cells[name][1]["D"] for name in added]
    leaves = {}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = f"port:{net}"
            continue
        if net not in drivers:
            sys.exit(f"eco_netlist: net {net} of the patched netlist has no driver")
        cell, pin = drivers[net]
        master, pins = new_cells[cell]
        if is_register(master) or is_block(master):
            if cell in old_cells or is_block(master):
                leaves[net] = f"pin:{cell}:{pin}"
            continue
        copied.append(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)
    print(f"eco_netlist: {len(copied)} gates copied from the patched netlist, {len(leaves)} existing nets joined")

    def net_spec(net):
        return leaves.get(net, f"new:{net}")

    # Build the gates that join the changed registers' old next state to the new terms
    glue, redrive = join_changed_registers(new_cells, added, net_spec)
    print(f"eco_netlist: {len(glue)} joining gates, {len(redrive)} register inputs re-driven")

    # Write the commands' data
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_netlist.py from {args.new} against {args.old}; do not edit.\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, pins = new_cells[name]
            twin = SCAN_TWINS[master.split("_ASAP7")[0]] + "_ASAP7" + master.split("_ASAP7")[1]
            out.write(f"  {{{tcl_word(name)} {twin} {{D {tcl_word(net_spec(pins['D']))} QN {tcl_word(net_spec(pins['QN']))}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(copied):
            master, pins = new_cells[name]
            connections = " ".join(f"{pin} {tcl_word(net_spec(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_joins {\n")
        for name, master, connections in glue:
            words = " ".join(f"{pin} {tcl_word(spec)}" for pin, spec in connections)
            out.write(f"  {{{tcl_word(name)} {master} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_redrive {\n")
        for inst, pin, spec in redrive:
            out.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(spec)}}}\n")
        out.write("}\n")
    print(f"eco_netlist: wrote {args.out}")


if __name__ == "__main__":
    main()
