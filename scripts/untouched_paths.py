#!/usr/bin/env python3
# Slack of the paths that an ECO did not touch

import argparse
import os
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
FRAME = re.compile(r"^(|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
REPORTS = [f"{mode}_{corner}_{kind}" for mode in ("func", "shift") for corner, kind in (("SS", "max"), ("FF", "min"))]


def def_nets(path):
    """Each net of a DEF with the text of its entry."""
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = []
                if name is not None:
                    nets[name].append(text)
    if not nets:
        sys.exit(f"untouched paths: FAIL, no nets in {path}")
    return nets


def pins(entry):
    """The pins of a DEF net entry, ahead of its first property."""
    text = " ".join(entry)
    head = re.split(r"\s\+\s", text + " ", maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def changed(arguments):
    # A net is changed when it is new or its pins differ: the netlist's change, whatever the router moved
    start = def_nets(arguments.start)
    final = def_nets(arguments.final)
    names = sorted(name for name in final if name not in start or pins(final[name]) != pins(start[name]))
    new = sum(1 for name in names if name not in start)
    rewired = sum(1 for name in final if name in start and final[name] != start[name] and name not in names)
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    if arguments.rerouted:
        with open(arguments.rerouted, "w") as handle:
            handle.write("".join(f"net {name}\n" for name in sorted(final)
                                 if name in start and final[name] != start[name] and name not in names))
    print(f"untouched paths: {len(final)} nets, {len(names)} changed ({new} new, {len(names) - new} with other pins), "
          f"{rewired} more with the start's pins routed again, written to {arguments.out}")
    return 0


def slacks(path):
    """Worst slack of each endpoint in an endpoint report, in ps."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    worst = {}
    groups = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ENDPOINT.match(line)
            if match:
                name, slack = match.group(1), float(match.group(5))
                worst[name] = min(slack, worst.get(name, slack))
            elif GROUP.match(line):
                groups += 1
            elif not FRAME.match(line):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if groups == 0 or not worst:
        raise ValueError(f"{path} holds no timed endpoint")
    return worst


def compare(arguments):
    with open(arguments.touched) as handle:
        touched = set(line.strip() for line in handle if line.strip())
    if not touched:
        print(f"untouched paths: FAIL, {arguments.touched} names no touched endpoint")
        return 1
    lines = []
    failed = 0
    for report in REPORTS:
        try:
            before = slacks(os.path.join(arguments.release, report + ".txt"))
            after = slacks(os.path.join(arguments.eco, report + ".txt"))
        except ValueError as error:
            print(f"untouched paths: FAIL, {error}")
            return 1
        common = set(before) & set(after)
        kept = sorted(common - touched)
        if not kept:
            print(f"untouched paths: FAIL, {report} has no untouched endpoint")
            return 1
        losses = sorted(((after[name] - before[name], name) for name in kept))
        worst_before = min(before[name] for name in kept)
        worst_after_name = min(kept, key=lambda name: after[name])
        worst_after = after[worst_after_name]
        worse = sum(1 for loss, _ in losses if loss < -arguments.noise)
        # Judge at the 0.1 ps to which the records give slack
        verdict = "met" if round(worst_after, 1) >= round(worst_before, 1) else "MISSED"
        failed += verdict != "met"
        line = (f"{report}: {len(kept)} untouched endpoints of {len(common)}, worst slack {worst_before:+.1f} -> "
                f"{worst_after:+.1f} ps ({worst_after_name}), {worse} worse by over {arguments.noise} ps, "
                f"largest loss {losses[0][0]:+.1f} ps at {losses[0][1]}: {verdict}")
        print(f"untouched paths: {line}")
        lines.append(line)
    with open(arguments.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    if failed:
        print(f"untouched paths: FAIL, {failed} of {len(REPORTS)} reports lose worst slack on untouched paths")
        return 1
    print(f"untouched paths: PASS, no report loses worst slack on untouched paths")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoints that an ECO did not touch with the start.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("changed", help="list the nets whose pins or wires the ECO changed")
    listing.add_argument("--start", required=True, help="DEF before the ECO")
    listing.add_argument("--final", required=True, help="DEF after the ECO")
    listing.add_argument("--out", required=True)
    listing.add_argument("--rerouted", help="file for the nets with the start's pins that were routed again, as 'net NAME'")
    checking = commands.add_parser("compare", help="compare the endpoint slack of the untouched paths")
    checking.add_argument("--release", required=True, help="folder of the start's endpoint reports")
    checking.add_argument("--eco", required=True, help="folder of the ECO's endpoint reports")
    checking.add_argument("--touched", required=True, help="file of the endpoints that the ECO touched")
    checking.add_argument("--noise", type=float, default=0.5, help="loss in ps that the count of worse endpoints ignores")
    checking.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return changed(arguments) if arguments.command == "changed" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
