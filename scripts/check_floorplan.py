#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import lef_files, oriented_size, read_def, read_lef, utilization  # noqa: E402

TOLERANCE = 0.005
BUFFER = re.compile(r"^(BUF|INV|HB)")


def read_settings(path):
    """Evaluate a Tcl settings file and return its scalar globals as strings."""
    script = ("source {%s}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {![array exists ::$name] && ![string match tcl* $name]} {\n"
              "    set value [set ::$name]\n"
              "    puts -nonewline \"[string length $name] $name [string length $value] $value\"\n"
              "  }\n"
              "}\n" % os.path.abspath(path))
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    while output:
        length, rest = output.split(" ", 1)
        name, rest = rest[:int(length)], rest[int(length) + 1:]
        length, rest = rest.split(" ", 1)
        settings[name], output = rest[:int(length)], rest[int(length):]
    return settings


def tcl_list(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
            else:
                words.append(word)
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def transform(box, size, orient):
    """Place a box of a cell's own coordinates into its oriented outline."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orient != "N":
        raise ValueError("orientation %s is not checked" % orient)
    return x1, y1, x2, y2


class Check:
    def __init__(self, design, macros, settings, limits):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.limits = limits
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def summarize(self, first):
        """Keep the first five failures since index first, and count the rest."""
        extra = len(self.failures) - first - 5
        if extra > 0:
            self.failures[first + 5:] = ["and %d more like these" % extra]

    def setting(self, name):
        if name not in self.settings:
            raise ValueError("setting %s is missing" % name)
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    # Utilization
    def check_utilization(self):
        figures = utilization(self.design, self.macros)
        target = self.number("CORE_UTILIZATION")
        ceiling = self.number("MAX_PLACED_UTILIZATION")
        value = figures["utilization_pct"]
        self.expect(target - 1.0 <= value <= ceiling,
                    "utilization %.2f%% lies outside %.1f%% to %.1f%%" % (value, target - 1.0, ceiling))
        return "utilization %.2f%% (target %.1f%%)" % (value, target)

    # Memories, halos and keep-outs
    def memories(self):
        return {name: component for name, component in self.design["components"].items()
                if self.macros[component["master"]]["class"] == "BLOCK"}

    def outline(self, component):
        width, height = oriented_size(self.macros[component["master"]], component["orient"])
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def pin_side(self, component):
        master = self.macros[component["master"]]
        size = master["size"]
        boxes = [transform(box, size, component["orient"])
                 for pin, shapes in master["pins"].items() if pin not in ("VDD", "VSS") for box in shapes]
        centre_x = sum(box[0] + box[2] for box in boxes) / (2 * len(boxes))
        centre_y = sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))
        width, height = oriented_size(master, component["orient"])
        sides = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
        return min(sides, key=sides.get)

    def check_halos(self):
        if "SLICE_HALO" in self.settings:
            halo_x = halo_y = self.number("SLICE_HALO")
        else:
            halo_x = self.number("MACRO_HALO_X")
            halo_y = self.number("MACRO_HALO_Y")
        keepouts = []
        for name, component in self.memories().items():
            left, bottom, right, top = component["halo"]
            self.expect(min(left, right) >= halo_x - TOLERANCE and min(bottom, top) >= halo_y - TOLERANCE,
                        "%s has a halo of %s, less than %.1f by %.1f um" % (name, component["halo"], halo_x, halo_y))
            x1, y1, x2, y2 = self.outline(component)
            keepouts.append((name, (x1 - left, y1 - bottom, x2 + right, y2 + top)))

            if "PIN_SIDE_BAND" not in self.settings:
                continue
            side = self.pin_side(component)
            band = [box for soft, box in self.design["blockages"] if soft
                    and box[1] < y2 and box[3] > y1
                    and ((side == "east" and abs(box[0] - x2 - right) < 1.0)
                         or (side == "west" and abs(box[2] - x1 + left) < 1.0))]
            self.expect(band, "%s has no soft blockage in front of its %s pin edge" % (name, side))

        intruders = 0
        for name, component in self.design["components"].items():
            master = self.macros[component["master"]]
            if master["class"] == "BLOCK" or component["status"] is None:
                continue
            width, height = master["size"]
            for memory, (x1, y1, x2, y2) in keepouts:
                if (component["x"] < x2 - TOLERANCE and component["x"] + width > x1 + TOLERANCE
                        and component["y"] < y2 - TOLERANCE and component["y"] + height > y1 + TOLERANCE):
                    intruders += 1
                    if intruders <= 5:
                        self.failures.append("%s lies in the halo of %s" % (plain(name), memory))
        return "%d blocks with halos, %d cells in halos" % (len(keepouts), intruders)

    def check_memories(self):
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        covariance = self.setting("COVARIANCE_MEMORY")
        floor = self.setting("FLOOR_MEMORY")
        west_pattern = self.setting("WEST_MEMORY_PATTERN")
        found = {"west": 0, "east": 0, "floor": 0}
        for name, component in self.memories().items():
            x1, y1, x2, y2 = self.outline(component)
            side = self.pin_side(component)
            self.expect(abs(y1 - die_y1) < TOLERANCE, "%s does not stand on the south edge" % name)
            if component["master"] == covariance and fnmatch.fnmatchcase(plain(name), west_pattern):
                found["west"] += 1
                self.expect(abs(x1 - die_x1) < TOLERANCE, "%s is not on the west edge" % name)
                self.expect(side == "east", "%s faces its pins %s, not east to the logic" % (name, side))
                self.expect(component["orient"] == "FN", "%s is %s, not mirrored (MY)" % (name, component["orient"]))
            elif component["master"] == covariance:
                found["east"] += 1
                self.expect(die_x2 - x2 < 1.0, "%s is not on the east edge" % name)
                self.expect(side == "west", "%s faces its pins %s, not west to the logic" % (name, side))
            elif component["master"] == floor:
                found["floor"] += 1
                self.expect(x1 - die_x1 > 1.0 and die_x2 - x2 > 1.0 and side in ("west", "east"),
                            "%s does not face the logic from the south edge" % name)
            else:
                self.failures.append("%s (%s) is no memory of the floorplan" % (name, component["master"]))
        self.expect(found == {"west": 1, "east": 1, "floor": 1},
                    "memories by place: %s, expected one of each" % found)
        return "memories %s" % ", ".join("%s %d" % item for item in found.items())

    def check_slices(self):
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        columns = int(self.setting("SLICE_COLUMNS"))
        slices = {}
        for name, component in self.memories().items():
            match = re.search(r"(\d+)$", plain(name))
            if component["master"] == self.setting("SLICE_MASTER") and match:
                slices[int(match.group(1))] = component
        if not self.expect(sorted(slices) == list(range(2 * columns)),
                           "slices %s, expected 0 to %d" % (sorted(slices), 2 * columns - 1)):
            return "slices missing"
        outlines = {index: self.outline(component) for index, component in slices.items()}
        south_top = max(outlines[index][3] for index in range(columns))
        north_bottom = min(outlines[index][1] for index in range(columns, 2 * columns))
        spine = north_bottom - south_top
        for index, component in slices.items():
            row, column = divmod(index, columns)
            orient = "N" if row == 0 else "FS"
            self.expect(component["orient"] == orient, "%s is %s, not %s" % (
                plain(self.name_of(component)), component["orient"], "R0" if row == 0 else "MX"))
            side = self.pin_side(component)
            self.expect(side == ("north" if row == 0 else "south"),
                        "slice %d faces its pins %s, away from the spine" % (index, side))
            if column > 0:
                channel = outlines[index][0] - outlines[index - 1][2]
                self.expect(0 < channel <= self.number("MAX_CHANNEL") + TOLERANCE,
                            "the channel west of slice %d is %.2f um wide" % (index, channel))
            if row == 1:
                self.expect(abs(outlines[index][0] - outlines[index - columns][0]) < TOLERANCE,
                            "slice %d does not stand above slice %d" % (index, index - columns))
        west = min(outline[0] for outline in outlines.values()) - die_x1
        east = die_x2 - max(outline[2] for outline in outlines.values())
        self.expect(abs(spine - self.number("SPINE")) < 1.0, "the spine is %.2f um wide" % spine)
        self.expect(abs(west - self.number("WEST_STRIP")) < 1.0, "the west strip is %.2f um wide" % west)
        self.expect(abs(east - self.number("EAST_STRIP")) < 1.0, "the east strip is %.2f um wide" % east)
        return "%d slices, north row mirrored, spine %.1f um, west strip %.1f um, east strip %.1f um" % (
            len(slices), spine, west, east)

    def name_of(self, component):
        return next(name for name, other in self.design["components"].items() if other is component)

    # Pins
    def pin_groups(self):
        """Return (patterns, edge, layer, from, to) for each pin group of the level."""
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        if "IO_PIN_GROUPS" not in self.settings:
            margin = self.number("IO_PIN_MARGIN")
            width = die_x2 - die_x1
            return [(self.setting("IO_PIN_ORDER").split(), self.setting("IO_PIN_EDGE"),
                     self.setting("IO_PIN_LAYER"), margin, width - margin)]
        groups = []
        for group in tcl_list(self.setting("IO_PIN_GROUPS")):
            patterns, edge, layer, stretch = tcl_list(group)
            length = die_x2 - die_x1 if edge in ("top", "bottom") else die_y2 - die_y1
            if stretch == "spine":
                span = self.number("SPINE_PIN_SPAN")
                slices = [component for component in self.memories().values()]
                centre = (max(self.outline(c)[3] for c in slices if c["orient"] == "N")
                          + min(self.outline(c)[1] for c in slices if c["orient"] == "FS")) / 2
                low, high = centre - span / 2, centre + span / 2
            elif stretch == "centre":
                low, high = length / 2 - 2, length / 2 + 2
            else:
                low, high = (float(end) if float(end) >= 0 else length + float(end) for end in tcl_list(stretch))
            groups.append((tcl_list(patterns), edge, layer, low - TOLERANCE, high + TOLERANCE))
        return groups

    def check_pins(self):
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        edges = {"top": lambda box: abs(box[4] - die_y2) < TOLERANCE,
                 "bottom": lambda box: abs(box[2] - die_y1) < TOLERANCE,
                 "left": lambda box: abs(box[1] - die_x1) < TOLERANCE,
                 "right": lambda box: abs(box[3] - die_x2) < TOLERANCE}
        groups = self.pin_groups()
        placed = []
        supply_layers = set()
        for name, pin in self.design["pins"].items():
            name = plain(name)
            if pin["use"] in ("POWER", "GROUND"):
                supply_layers.update(shape[0] for shape in pin["shapes"])
                continue
            if not self.expect(pin["shapes"], "port %s is not placed" % name):
                continue
            shape = pin["shapes"][0]
            found = [(group_index, pattern_index) for group_index, group in enumerate(groups)
                     for pattern_index, pattern in enumerate(group[0]) if fnmatch.fnmatchcase(name, pattern)]
            if not self.expect(found, "port %s is in no pin group" % name):
                continue
            group_index, pattern_index = found[0]
            patterns, edge, layer, low, high = groups[group_index]
            along = (shape[1] + shape[3]) / 2 if edge in ("top", "bottom") else (shape[2] + shape[4]) / 2
            self.expect(shape[0] == layer, "port %s is on %s, not %s" % (name, shape[0], layer))
            self.expect(edges[edge](shape), "port %s is not on the %s edge" % (name, edge))
            self.expect(low <= along <= high, "port %s at %.2f um lies outside %.2f to %.2f um"
                        % (name, along, low, high))
            bit = re.search(r"\[(\d+)\]$", name)
            placed.append((group_index, along, pattern_index, int(bit.group(1)) if bit else 0, name))
        out_of_order = []
        for group_index in range(len(groups)):
            members = sorted(item[1:] for item in placed if item[0] == group_index)
            out_of_order += [(a[3], b[3]) for a, b in zip(members, members[1:]) if (a[1], a[2]) > (b[1], b[2])]
        self.expect(not out_of_order, "ports out of data-flow order, first %s before %s"
                    % (out_of_order[0] if out_of_order else ("", "")))
        supply_layer = self.limits["routing"].get("top_supply_layer", self.setting("MAX_ROUTING_LAYER"))
        self.expect(supply_layers == {supply_layer},
                    "supply pins on %s, not on %s alone" % (sorted(supply_layers), supply_layer))
        return "%d ports in %d groups on their edges, layers and stretches in order, supply pins on %s" % (
            len(placed), len(groups), supply_layer)

    # Scan chains
    def check_scan(self):
        chains = int(self.setting("SCAN_CHAINS"))
        scan_in = self.setting("SCAN_IN_PORT")
        scan_out = self.setting("SCAN_OUT_PORT")
        scan_enable = self.setting("SCAN_ENABLE_PORT")
        synchronizer = self.setting("SCAN_SYNCHRONIZER_PATTERN")
        block_chains = int(self.settings.get("SLICE_SCAN_CHAINS", "0"))
        components = self.design["components"]

        pins_of = {}
        port_net = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port_net[plain(pin)] = net
                else:
                    pins_of.setdefault(instance, {})[pin] = net

        def through_buffers(net):
            """The net and every net behind repair buffers on it."""
            nets = [net]
            for net in nets:
                for instance, pin in self.design["nets"].get(net, []):
                    if (instance != "PIN" and pin == "A" and BUFFER.match(components[instance]["master"])
                            and len(nets) < 64):
                        nets.append(pins_of[instance].get("Y"))
            return nets

        def entries(net):
            """Chain entries on a net: scan inputs of flops, latch inputs and block scan inputs."""
            found = []
            for net in through_buffers(net):
                for instance, pin in self.design["nets"].get(net, []):
                    if instance == "PIN":
                        continue
                    master = components[instance]["master"]
                    if ((pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL"))
                            or (self.macros[master]["class"] == "BLOCK" and pin.startswith(scan_in + "["))):
                        found.append((instance, pin))
            return found

        def clock_of(instance):
            net = pins_of.get(instance, {}).get("CLK")
            for _ in range(32):
                sources = [(other, pin) for other, pin in self.design["nets"].get(net, [])
                           if other == "PIN" or pin in ("Y", "GCLK")]
                if not sources:
                    return None
                if sources[0][0] == "PIN":
                    return plain(sources[0][1])
                driver = sources[0][0]
                net = pins_of[driver].get("CLK" if components[driver]["master"].startswith("ICG") else "A")
            return None

        def enable_source(net):
            for _ in range(16):
                sources = [(instance, pin) for instance, pin in self.design["nets"].get(net, [])
                           if instance == "PIN" or pin == "Y"]
                if len(sources) != 1:
                    return None
                if sources[0][0] == "PIN":
                    return plain(sources[0][1])
                if not BUFFER.match(components[sources[0][0]]["master"]):
                    return None
                net = pins_of[sources[0][0]].get("A")
            return None

        scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
        block_segments = {(name, index) for name, component in components.items()
                          if self.macros[component["master"]]["class"] == "BLOCK"
                          and component["master"] == self.settings.get("SLICE_MASTER")
                          for index in range(block_chains)}
        visited = {}
        used_segments = set()
        lengths = []
        for index in range(chains):
            net = port_net.get("%s[%d]" % (scan_in, index))
            order = []
            domains = []
            while net is not None:
                following = entries(net)
                if len(following) != 1:
                    self.expect(not following, "chain %d forks at net %s" % (index, plain(net)))
                    break
                instance, pin = following[0]
                master = components[instance]["master"]
                if self.macros[master]["class"] == "BLOCK":
                    segment = (instance, int(re.search(r"\[(\d+)\]", pin).group(1)))
                    if segment in used_segments:
                        self.failures.append("chain %d enters %s %s twice" % (index, plain(instance), pin))
                        break
                    used_segments.add(segment)
                    domains.append(("block", self.setting("SCAN_CORE_CLOCK")))
                    net = pins_of[instance].get("%s[%d]" % (scan_out, segment[1]))
                    continue
                if instance in visited or len(order) > len(scan_flops):
                    self.failures.append("chain %d meets %s twice" % (index, plain(instance)))
                    break
                visited[instance] = index
                if master.startswith("DLL"):
                    domains.append(("latch", clock_of(instance)))
                    net = pins_of[instance].get("Q")
                    continue
                order.append(instance)
                domains.append(("flop", clock_of(instance)))
                net = pins_of[instance].get("QN")
            lengths.append(len(order))
            if not self.expect(order or used_segments, "chain %d has no flop on %s[%d]" % (index, scan_in, index)):
                continue
            self.expect(port_net.get("%s[%d]" % (scan_out, index)) in through_buffers(net),
                        "chain %d does not end on %s[%d]" % (index, scan_out, index))
            for (kind_a, clock_a), (kind_b, clock_b) in zip(domains, domains[1:]):
                if kind_a != "latch" and kind_b != "latch" and clock_a != clock_b:
                    self.failures.append("chain %d passes from %s to %s without a lockup latch"
                                         % (index, clock_a, clock_b))
                    break
            if order:
                last = order[-1]
                if fnmatch.fnmatchcase(plain(last), synchronizer) and domains[-1][0] == "flop":
                    second = [flop for flop, pin in self.design["nets"].get(pins_of[last].get("QN"), [])
                              if pin == "D" and fnmatch.fnmatchcase(plain(flop), synchronizer)]
                    self.expect(not second, "chain %d ends on the first stage %s of a synchronizer"
                                % (index, plain(last)))

        missed = scan_flops - set(visited)
        self.expect(not missed, "%d scan flops on no chain, such as %s" % (
            len(missed), plain(sorted(missed)[0]) if missed else ""))
        self.expect(used_segments == block_segments, "%d slice chains on no chain" % len(block_segments - used_segments))
        if lengths and min(lengths) > 0 and not block_segments:
            self.expect(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
                        "chain lengths %d to %d are not balanced" % (min(lengths), max(lengths)))

        unenabled = [name for name, component in components.items()
                     if (component["master"].startswith("SDF") or component["master"].startswith("ICG"))
                     and enable_source(pins_of.get(name, {}).get("SE")) != scan_enable]
        self.expect(not unenabled, "%d scan flops or clock gates without %s on SE, such as %s" % (
            len(unenabled), scan_enable, plain(unenabled[0]) if unenabled else ""))
        return "%d chains of %s own flops and %d slice chains, %d scan flops, scan enable on every SE" % (
            chains, "/".join(str(length) for length in lengths), len(used_segments), len(scan_flops))

    # Routing layers
    def check_layers(self):
        top_layer = self.limits["routing"]["top_layer"]
        supply_layer = self.limits["routing"].get("top_supply_layer", top_layer)
        maximum = self.setting("MAX_ROUTING_LAYER")
        self.expect(maximum == top_layer, "MAX_ROUTING_LAYER is %s, the limit is %s" % (maximum, top_layer))
        signal = set(self.design["net_layers"])
        for pin in self.design["pins"].values():
            if pin["use"] not in ("POWER", "GROUND"):
                signal.update(shape[0] for shape in pin["shapes"])
        supply = set(self.design["special_layers"])
        for layers, limit, kind in ((signal, top_layer, "signal wires or pins"),
                                    (supply, supply_layer, "supply wires")):
            above = sorted(layer for layer in layers if (layer_number(layer) or 0) > layer_number(limit))
            self.expect(not above, "%s on %s, above %s" % (kind, ", ".join(above), limit))
        return "routing layers %s to %s, signals on %s, supply on %s" % (
            self.setting("MIN_ROUTING_LAYER"), maximum,
            ", ".join(sorted(signal, key=lambda layer: layer_number(layer) or 0)) or "no layer yet",
            ", ".join(sorted(supply, key=lambda layer: layer_number(layer) or 0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--settings", required=True, help="layout settings of the level")
    parser.add_argument("--limits", required=True, help="sign-off limits of the level")
    parser.add_argument("--lef", nargs="+", default=["build/kit"], help="LEF files or folders")
    arguments = parser.parse_args()

    try:
        print("check_floorplan: reading %s" % arguments.def_file)
        settings = read_settings(arguments.settings)
        with open(arguments.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        check = Check(read_def(arguments.def_file), read_lef(lef_files(arguments.lef)), settings, limits)
        if "SLICE_MASTER" in settings:
            steps = (check.check_halos, check.check_slices, check.check_pins, check.check_scan, check.check_layers)
        else:
            steps = (check.check_utilization, check.check_halos, check.check_memories, check.check_pins,
                     check.check_scan, check.check_layers)
        for step in steps:
            before = len(check.failures)
            summary = step()
            check.summarize(before)
            print("check_floorplan: %s %s" % ("ok  " if len(check.failures) == before else "FAIL", summary))
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        print("check_floorplan: FAIL, the check could not run: %s" % error)
        return 1
    for failure in check.failures:
        print("check_floorplan: FAIL %s" % failure)
    print("check_floorplan: %s" % ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
