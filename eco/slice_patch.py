#!/usr/bin/env python3
"""Functional patch of the routed slice, from the resynthesized ECO netlist."""

import argparse
import glob
import gzip
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist as netlists  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^(DFFHQN|SDFH)")
SOURCE = re.compile(r"^(ICG|TIE|fakeram)")

# A base net stands for an ECO net when both give the same values over the
# random patterns. A function that is almost always 0 or 1 could agree by
# chance, so such a net is built anew rather than matched.
MIN_ONES = 16

# The finish compare takes expected_read as expected_read & ~expected_scrub
# (eco/rtl.patch). The patch finds the gates of the compare among the loads
# of expected_read, and feeds them that term in place of the register.
QUALIFIED = ("u_finish.expected_read$_DFF_P_", "u_finish.expected_scrub$_DFF_P_")

# A spare cell serves a new cell of its function within this distance (um)
# of the new cell's place, and a spare flop a new register whose neighbour
# on the same clock gate lies this close to it.
SPARE_REACH = 12.0
ITERATIONS = 60


def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def family(master):
    return re.sub(r"x\d+f?$", "", base_name(master))


def read_functions(flow_home):
    """Output pins and their Boolean functions, by cell, from the RVT
    Liberty files (all threshold voltages share them)."""
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not paths:
        raise SystemExit("slice_patch: no Liberty files under %s" % flow_home)
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
                if group:
                    stack.append((group.group(1), group.group(2)))
                    line = line[group.end():]
                function = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if function and len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions.setdefault(base_name(stack[-2][1]), {})[stack[-1][1]] = \
                        compile(expression, stack[-2][1], "eval")
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    return functions


class Design:
    """A flat netlist with its drivers and loads, simulated over random
    values of its registers and inputs, keyed by their names."""

    def __init__(self, path, functions, seed):
        self.netlist = netlists.read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            outputs = self.outputs(master)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.reseed(seed)

    def reseed(self, seed):
        self.seed = seed
        self.values = {}

    def outputs(self, master):
        cell = base_name(master)
        if REGISTER.match(cell):
            return {"QN"}
        for prefix, pins in (("ICG", {"GCLK"}), ("TIEHI", {"H"}), ("TIELO", {"L"}), ("fakeram", {"rd_out"})):
            if cell.startswith(prefix):
                return pins
        return set(self.functions.get(cell, {}))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return bits[0] if bits else None

    def registers(self):
        return [name for name, (master, pins) in self.netlist.instances.items() if REGISTER.match(base_name(master))]

    def random_value(self, key):
        return random.Random("%d %s" % (self.seed, key)).getrandbits(WIDTH)

    def value(self, net, overrides=None):
        """Value of a net; overrides maps (instance, pin) to the value that
        the pin sees in place of its net's."""
        values = self.values if overrides is None else overrides.setdefault("values", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            alias = self.netlist.assigns.get(current, current)
            if alias != current:
                if alias in values:
                    values[current] = values[alias]
                    stack.pop()
                else:
                    stack.append(alias)
                continue
            if current in ("1'b0", "1'b1"):
                values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                values[current] = self.random_value("net " + current)
                stack.pop()
                continue
            name, pin, index = self.driver[current]
            cell = base_name(self.master(name))
            if REGISTER.match(cell) or SOURCE.match(cell):
                if cell.startswith("TIE"):
                    values[current] = MASK if cell.startswith("TIEHI") else 0
                else:
                    values[current] = self.random_value("register %s %s %d" % (name, pin, index))
                stack.pop()
                continue
            pins = self.netlist.instances[name][1]
            inputs = {}
            missing = []
            for input_pin, bits in pins.items():
                if input_pin in self.functions[cell] or not bits:
                    continue
                if overrides is not None and (name, input_pin) in overrides:
                    inputs[input_pin] = overrides[(name, input_pin)]
                elif bits[0] in values:
                    inputs[input_pin] = values[bits[0]]
                else:
                    missing.append(bits[0])
            if missing:
                stack.extend(missing)
                continue
            for output_pin, bits in pins.items():
                if output_pin in self.functions[cell] and bits:
                    values[bits[0]] = eval(self.functions[cell][output_pin], {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]


class Layout:
    """Cells and rows of the base DEF, with the free room of the rows in
    bins, so that new cells are sent where there is room for them."""

    BIN_WIDTH = 1.62
    BIN_HEIGHT = 1.08
    FILL = re.compile(r"^(FILLER|DECAP)")

    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for path in lef_paths:
            with open(path) as handle:
                master = None
                for line in handle:
                    found = re.match(r"\s*MACRO\s+(\S+)", line)
                    if found:
                        master = found.group(1)
                    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                    if found and master:
                        self.sizes[master] = (float(found.group(1)), float(found.group(2)))
        self.positions = {}
        self.used = {}
        self.room = {}
        units = 1000.0
        with open(def_path) as handle:
            inside = False
            for line in handle:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                found = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
                if found:
                    x, y, count, step = (int(item) for item in found.groups())
                    for key, area in self.bins_of((x / units, y / units, (x + count * step) / units, y / units + 0.27)):
                        self.room[key] = self.room.get(key, 0.0) + area
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = inside and re.match(
                    r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    master = found.group(2)
                    width, height = self.sizes.get(master, (0.0, 0.0))
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    self.positions[found.group(1).replace("\\", "")] = (x + width / 2, y + height / 2)
                    if not self.FILL.match(master):
                        for key, area in self.bins_of((x, y, x + width, y + height)):
                            self.used[key] = self.used.get(key, 0.0) + area

    def bins_of(self, box):
        x1, y1, x2, y2 = box
        for column in range(int(x1 // self.BIN_WIDTH), int(math.ceil(x2 / self.BIN_WIDTH))):
            for row in range(int(y1 // self.BIN_HEIGHT), int(math.ceil(y2 / self.BIN_HEIGHT))):
                left, bottom = column * self.BIN_WIDTH, row * self.BIN_HEIGHT
                overlap = max(0.0, min(x2, left + self.BIN_WIDTH) - max(x1, left)) * \
                    max(0.0, min(y2, bottom + self.BIN_HEIGHT) - max(y1, bottom))
                if overlap > 0:
                    yield (column, row), overlap

    def free_place(self, point, master, limit=0.85):
        """The point itself, or the centre of the nearest bin, whose rows
        take the cell and stay below the given share in use."""
        width, height = self.sizes.get(master, (0.5, 0.27))
        column, row = int(point[0] // self.BIN_WIDTH), int(point[1] // self.BIN_HEIGHT)
        for reach in range(60):
            ring = [(column + dx, row + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    if max(abs(dx), abs(dy)) == reach]
            ring.sort(key=lambda key: distance(point, self.centre(key)))
            for key in ring:
                room = self.room.get(key, 0.0)
                if room and self.used.get(key, 0.0) + width * height <= limit * room:
                    self.used[key] = self.used.get(key, 0.0) + width * height
                    return point if reach == 0 else self.centre(key)
        raise SystemExit("slice_patch: no room for a %s near (%.1f, %.1f)" % (master, point[0], point[1]))

    def centre(self, key):
        return ((key[0] + 0.5) * self.BIN_WIDTH, (key[1] + 0.5) * self.BIN_HEIGHT)


def clock_gate(design, name):
    """The clock gate, or port, behind a register's clock pin."""
    net = design.pin_net(name, "CLK")
    for _ in range(64):
        if net is None or net not in design.driver:
            return net
        driver = design.driver[net][0]
        if not re.match(r"^(BUF|INV|HB|CKINV)", base_name(design.master(driver))):
            return driver
        net = design.pin_net(driver, "A")
    return None


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Patch:
    def __init__(self, base, eco):
        self.base = base
        self.eco = eco
        self.cells = {}       # new gate: [master, {pin: net}]
        self.registers = {}   # new register: [master, {pin: net}]
        self.edits = []       # (base instance, pin, net)
        self.nets = []
        self.net_of = {}      # ECO net: net of the patched base
        self.reused = 0
        self.signatures = {}
        for net in base.driver:
            value = base.value(net)
            if MIN_ONES <= bin(value).count("1") <= WIDTH - MIN_ONES:
                self.signatures.setdefault(value, []).append(net)

    def new_net(self):
        self.nets.append("eco_net_%d" % len(self.nets))
        return self.nets[-1]

    def add_cell(self, group, master, pins):
        name = "eco_%s_%d" % (group, len(self.cells))
        self.cells[name] = [master, pins]
        return name

    def match(self, value):
        """The base net with these values: the net itself rather than a
        buffered copy of it, such as a hold buffer on a scan hop."""
        candidates = self.signatures.get(value, [])
        if not candidates:
            return None
        buffered = lambda net: bool(re.match(r"^(BUF|HB)", base_name(self.base.master(self.base.driver[net][0]))))
        return min(candidates, key=lambda net: (buffered(net), net))

    def map_net(self, net, group):
        """The net of the patched base with the function of an ECO net,
        copying the ECO netlist's gates where the base has none."""
        if net in self.net_of:
            return self.net_of[net]
        driver = self.eco.driver.get(net)
        if driver and driver[0] in self.registers:
            self.net_of[net] = self.registers[driver[0]][1]["QN"]
            return self.net_of[net]
        found = self.match(self.eco.value(net))
        if found:
            self.net_of[net] = found
            self.reused += 1
            return found
        if driver is None or REGISTER.match(base_name(self.eco.master(driver[0]))) or \
           SOURCE.match(base_name(self.eco.master(driver[0]))):
            raise SystemExit("slice_patch: ECO net %s has no match in the base" % net)
        name, output_pin, index = driver
        output = self.new_net()
        self.net_of[net] = output
        pins = {output_pin: output}
        self.add_cell(group, self.eco.master(name), pins)
        for pin, bits in self.eco.netlist.instances[name][1].items():
            if bits and pin != output_pin:
                pins[pin] = self.map_net(bits[0], group)
        return output


def next_states(design, names, overrides=None):
    return {name: design.value(design.pin_net(name, "D"), overrides) for name in names}


def outputs_of(design, overrides=None):
    return {bit: design.value(bit, overrides) for bit, direction in design.netlist.ports.items()
            if direction == "output" and not bit.startswith("scan_out")}


def qualify_finish(patch):
    """Feeds expected_read & ~expected_scrub to those loads of the
    register that make the base's next states the ECO netlist's."""
    base, eco = patch.base, patch.eco
    read_name, scrub_name = QUALIFIED
    read_net = base.pin_net(read_name, "QN")
    term = base.value(read_net) | (~eco.value(eco.pin_net(scrub_name, "QN")) & MASK)
    shared = [name for name in base.registers() if name in eco.netlist.instances]
    expected = next_states(eco, shared)
    outputs = outputs_of(eco)
    loads = sorted(base.loads.get(read_net, []))
    subsets = sorted((mask for mask in range(1, 1 << len(loads))), key=lambda mask: bin(mask).count("1"))
    for mask in subsets:
        overrides = {load: term for index, load in enumerate(loads) if mask >> index & 1}
        if next_states(base, shared, overrides) == expected and outputs_of(base, overrides) == outputs:
            break
    else:
        raise SystemExit("slice_patch: no set of loads of %s gives the ECO netlist's next states" % read_name)

    # The register holds ~expected_read, so the term is a NAND of its
    # complement and the new register's output.
    read_true = patch.match(~base.value(read_net) & MASK)
    if read_true is None:
        read_true = patch.new_net()
        patch.add_cell("finish", "INVx1_ASAP7_75t_R", {"A": read_net, "Y": read_true})
    term_net = patch.new_net()
    patch.add_cell("finish", "NAND2x1_ASAP7_75t_R",
                   {"A": read_true, "B": patch.registers[scrub_name][1]["QN"], "Y": term_net})
    for load in overrides:
        if load != "values":
            patch.edits.append(load + (term_net,))


def check(patch, seed):
    """Simulates the patched base over fresh values and compares every
    register's next state and every output with the ECO netlist."""
    base, eco = patch.base, patch.eco
    base.reseed(seed)
    eco.reseed(seed)
    drivers = {}
    for name, (master, pins) in patch.cells.items():
        for pin in base.outputs(master):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    values = {pins["QN"]: eco.value(eco.pin_net(name, "QN")) for name, (master, pins) in patch.registers.items()}
    overrides = {}

    def net_value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            return base.value(net, overrides)
        name, output = drivers[net]
        master, pins = patch.cells[name]
        inputs = {pin: net_value(other) for pin, other in pins.items() if pin not in base.outputs(master)}
        values[net] = eval(base.functions[base_name(master)][output], {}, {"v": inputs}) & MASK
        return values[net]

    for name, pin, net in patch.edits:
        overrides[(name, pin)] = net_value(net)
    for name in eco.registers():
        net = patch.registers[name][1]["D"] if name in patch.registers else base.pin_net(name, "D")
        if net is None or net_value(net) != eco.value(eco.pin_net(name, "D")):
            raise SystemExit("slice_patch: the patched base differs from the ECO netlist at %s" % name)
    for bit, value in outputs_of(eco).items():
        if base.value(bit, overrides) != value:
            raise SystemExit("slice_patch: the patched base differs from the ECO netlist at output %s" % bit)


def place(patch, layout):
    """Places of the new cells and registers, the spares they take, and the
    register of the same clock gate that each new register sits beside."""
    base, eco, positions = patch.base, patch.eco, layout.positions
    net_items = {}
    for kind, table in (("cell", patch.cells), ("register", patch.registers)):
        for name, (master, pins) in table.items():
            for net in pins.values():
                net_items.setdefault(net, []).append((kind, name))
    for name, pin, net in patch.edits:
        net_items.setdefault(net, []).append(("base", name))
    for net, items in net_items.items():
        if net in base.driver:
            items.append(("base", base.driver[net][0]))

    # at the centre of what each joins, from a start at the finish compare
    start = centroid([positions[name] for name, pin, net in patch.edits])
    places = {name: start for name in list(patch.cells) + list(patch.registers)}

    def settle(movable):
        for _ in range(ITERATIONS):
            for name in movable:
                pins = (patch.cells.get(name) or patch.registers[name])[1]
                points = []
                for net in pins.values():
                    others = [item for item in net_items.get(net, []) if item[1] != name]
                    if others:
                        points.append(centroid([positions[item[1]] if item[0] == "base" else places[item[1]]
                                                for item in others]))
                if points:
                    places[name] = centroid(points)

    settle(list(patch.cells) + list(patch.registers))

    # Each register sits beside a register of its own clock gate, nearest
    # to its place, or takes a spare flop that has one beside it.
    gates = {}
    for name in base.registers():
        if not name.startswith("spare_"):
            gates.setdefault(clock_gate(base, name), []).append(name)
    spares = {name: positions[name] for name in base.netlist.instances if name.startswith("spare_")}
    used = {}
    anchors = {}
    for name in sorted(patch.registers):
        members = gates.get(clock_gate(eco, name))
        if not members:
            raise SystemExit("slice_patch: no register of the base on the clock gate of %s" % name)
        nearest = lambda point: min(members, key=lambda member: distance(positions[member], point))
        anchors[name] = nearest(places[name])
        gap = distance(positions[anchors[name]], places[name])
        for spare in sorted(spares, key=lambda spare: distance(spares[spare], places[name])):
            if spare in used or base.master(spare) != patch.registers[name][0]:
                continue
            if distance(spares[spare], places[name]) <= gap + SPARE_REACH and \
               distance(positions[nearest(spares[spare])], spares[spare]) <= SPARE_REACH:
                used[spare] = name
                anchors[name] = nearest(spares[spare])
            break
        places[name] = spares[[spare for spare, user in used.items() if user == name][0]] \
            if name in used.values() else positions[anchors[name]]
    settle(list(patch.cells))

    # spare gates of the same function near a new gate's place
    for name in sorted(patch.cells):
        candidates = [(distance(spares[spare], places[name]), spare) for spare in spares
                      if spare not in used and family(base.master(spare)) == family(patch.cells[name][0])]
        if candidates and min(candidates)[0] <= SPARE_REACH:
            spare = min(candidates)[1]
            used[spare] = name
            places[name] = spares[spare]

    # Places with room: the legalizer then moves new cells a short way
    # only, and holds every other cell where it is.
    for table in (patch.registers, patch.cells):
        for name in sorted(table):
            if name not in used.values():
                places[name] = layout.free_place(places[name], table[name][0])
    return places, anchors, {user: spare for spare, user in used.items()}


def tcl_word(item):
    item = str(item)
    return "{%s}" % item if re.search(r"[\s\[\]$\\;\"]", item) else item


def tcl_list(items):
    """A Tcl list of words, or of lists given as lists."""
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else tcl_word(item) for item in items) + "}"


def write_tcl(path, sources, patch, places, anchors, spare_of):
    lines = ["# Generated by eco/slice_patch.py from %s; do not edit" % " and ".join(sources), ""]
    lines.append("set ::eco::nets %s" % tcl_list(patch.nets))
    lines.append("set ::eco::cells {")
    for name in sorted(patch.cells):
        master, pins = patch.cells[name]
        connections = [item for pin in sorted(pins) for item in (pin, pins[pin])]
        lines.append("  " + tcl_list([name, master, "%.3f" % places[name][0], "%.3f" % places[name][1],
                                      spare_of.get(name, "-"), connections]))
    lines.append("}")
    lines.append("set ::eco::registers {")
    for name in sorted(patch.registers):
        master, pins = patch.registers[name]
        lines.append("  " + tcl_list([name, master, "%.3f" % places[name][0], "%.3f" % places[name][1],
                                      spare_of.get(name, "-"), anchors[name], pins["D"], pins["QN"]]))
    lines.append("}")
    lines.append("set ::eco::edits {")
    for edit in patch.edits:
        lines.append("  " + tcl_list(list(edit)))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True, help="netlist of the routed base database")
    parser.add_argument("--base-def", required=True, help="DEF of the same database")
    parser.add_argument("--eco-netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.flow_home)
    base = Design(arguments.base_netlist, functions, arguments.seed)
    eco = Design(arguments.eco_netlist, functions, arguments.seed)
    layout = Layout(arguments.base_def, sorted(glob.glob(os.path.join(arguments.flow_home, "platforms/asap7/lef/*.lef"))))
    patch = Patch(base, eco)

    # new registers, as scan twins under the names synthesis gave them
    new = sorted(name for name in eco.registers() if name not in base.netlist.instances)
    if not new:
        raise SystemExit("slice_patch: the ECO netlist adds no register")
    for name in new:
        patch.registers[name] = [eco.master(name).replace("DFFHQNx", "SDFHx"), {"QN": patch.new_net()}]
    for name in new:
        group = re.sub(r"\$.*$", "", name.split(".")[-1])
        patch.registers[name][1]["D"] = patch.map_net(eco.pin_net(name, "D"), group)
    qualify_finish(patch)
    check(patch, arguments.seed + 1)

    places, anchors, spare_of = place(patch, layout)
    write_tcl(arguments.output, [arguments.base_netlist, arguments.eco_netlist], patch, places, anchors, spare_of)
    print("slice_patch: %d registers, %d gates (%d of them spares), %d nets of the base reused, %d pins of %s rewired"
          % (len(patch.registers), len(patch.cells), len(spare_of) - len([n for n in spare_of if n in patch.registers]),
             patch.reused, len(patch.edits), QUALIFIED[0]))


if __name__ == "__main__":
    main()
