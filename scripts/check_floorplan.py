#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import gzip
import math
import os
import re
import sys

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

# Targets of the Floorplan document, one entry per level.
TARGETS = {
    "mie_slice": {
        "utilization_pct": (54.0, 2.0),
        "max_routing_layer": "M6",
        "max_supply_layer": "M6",
        "pin_sides": [
            (r"^(deal|ver|res|lkp|tbl|stat)_", "east"),
            (r"^(key|cfg_)", "west"),
        ],
        "macros": [(r"fakeram7_64x256", r".*", "N")],
        "macro_count": 1,
        "scan_chains": [("scan_in", "scan_out")],
    },
    "mie_version": {
        "utilization_pct": (52.0, 2.0),
        "max_routing_layer": "M6",
        "max_supply_layer": "M6",
        "pin_sides": [
            (r"^(deal|ver|res|lkp|tbl|stat)_", "east"),
            (r"^(key|cfg_)", "west"),
        ],
        "macros": [(r"fakeram_256x128", r"u_(version0|tag0|version2)\.", "FN"),
                   (r"fakeram_256x128", r"u_(version1|tag1|version3)\.", "N")],
        "macro_count": 6,
        "scan_chains": [("scan_in", "scan_out")],
    },
    "mie_top": {
        "utilization_pct": None,
        "max_routing_layer": "M7",
        "max_supply_layer": "M9",
        "pin_sides": [
            (r"^mc_", "east"),
            (r"^xb_in", "south"),
            (r"^xb_out", "north"),
            (r"^axi_", "west"),
        ],
        "macros": [(r"mie_(slice|version)", r".*", "N")],
        "macro_count": 5,
        "scan_chains": [("scan_in[5]", "scan_out[5]"), ("scan_in[6]", "scan_out[6]"),
                        ("scan_in[7]", "scan_out[7]")],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


def read_config(path):
    """Variables of a level's config.mk, as plain strings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths, inputs=None, supplies=None):
    """Width and height of every macro in the LEF files, and if asked the
    number of signal input pins of each and the names of its supply pins."""
    sizes = {}
    for path in paths:
        name = None
        pin = None
        pin_input = False
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                match = re.match(r"^\s*PIN\s+(\S+)", line)
                if match:
                    pin = match.group(1)
                    pin_input = False
                if re.match(r"^\s*DIRECTION\s+INPUT", line):
                    pin_input = True
                if re.match(r"^\s*USE\s+SIGNAL", line) and pin_input and inputs is not None:
                    inputs[name] = inputs.get(name, 0) + 1
                if re.match(r"^\s*USE\s+(POWER|GROUND)", line) and supplies is not None:
                    supplies.setdefault(name, set()).add(pin)
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "supply_pins": set()}
    section = None
    statement = ""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("ROW ") and "row_origin" not in design:
                numbers = re.findall(r"-?\d+", text.split(None, 3)[3])
                design["row_origin"] = (int(numbers[0]), int(numbers[1]))
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", text):
                section = text.split()[0]
                statement = ""
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            design["components"][unescape(name)] = (master, "UNPLACED", 0, 0, "N")
    elif section == "PINS":
        name = unescape(statement.split()[1])
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "special": special,
        }
    elif section == "NETS":
        name = unescape(statement.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in
                       re.findall(r"\( (\S+) (\S+) \)", statement)]
        design["nets"][name] = connections
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", statement))
        head = statement.split("+")[0]
        design["supply_pins"].update((unescape(inst), pin) for inst, pin in
                                     re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN")


# Hold repair needs about 50 ps on every SRAM input, about five of these.
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
HOLD_BUFFERS_PER_INPUT = 5


def netlist_area(path, sizes, inputs):
    """Cell and macro area of a synthesized netlist, with each plain flop
    counted at the size of its scan twin, the allowance of hold buffers on
    SRAM inputs, and the flop count."""
    cell_area = 0.0
    macro_area = 0.0
    hold_area = 0.0
    flops = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", line)
            if not match or match.group(1) not in sizes:
                continue
            master = match.group(1)
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
            if twin != master:
                flops += 1
            width, height = sizes.get(twin, sizes[master])
            if master.startswith("fakeram") or master.startswith("mie_"):
                macro_area += width * height
            else:
                cell_area += width * height
            if master.startswith("fakeram"):
                buffer_width, buffer_height = sizes[HOLD_BUFFER]
                hold_area += inputs.get(master, 0) * HOLD_BUFFERS_PER_INPUT * buffer_width * buffer_height
    return cell_area, macro_area, hold_area, flops


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def trace_chain(design, scan_in, scan_out):
    """Follow a chain from its scan input through SI and QN to its output,
    also through the buffers and inverters that repair put on the way."""
    masters = {name: item[0] for name, item in design["components"].items()}
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                outputs[inst] = net
    out_net = design["pins"].get(scan_out, {}).get("net")

    def next_stage(net):
        """The next flop, or scan_out, behind buffers or inverters."""
        frontier = [net]
        for _ in range(24):
            found = [inst for item in frontier for inst, pin in loads.get(item, []) if pin == "SI"]
            if out_net in frontier:
                found.append(scan_out)
            if found:
                return found
            frontier = [outputs.get(inst) for item in frontier for inst, pin in loads.get(item, [])
                        if pin == "A" and re.match(r"^(BUF|HB|INV)", masters.get(inst, ""))]
            frontier = [item for item in frontier if item]
        return []

    chain = []
    seen = set()
    net = design["pins"].get(scan_in, {}).get("net")
    while net is not None:
        found = next_stage(net)
        if found == [scan_out] and chain:
            return chain, True
        if len(found) != 1 or found[0] in seen or found[0] == scan_out:
            break
        seen.add(found[0])
        chain.append(found[0])
        net = outputs.get(found[0])
    return chain, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    config = read_config(os.path.join(arguments.root, "flow", arguments.level, "config.mk"))
    lefs = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
            if name.endswith(".lef") and "tech" not in name]
    inputs = {}
    supplies = {}
    sizes = read_lef_sizes(lefs + arguments.lef, inputs, supplies)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL: " + text)

    # routing layers in the settings and in the supply wires
    if config.get("MAX_ROUTING_LAYER") != targets["max_routing_layer"]:
        fail("MAX_ROUTING_LAYER is %s, the target %s" % (config.get("MAX_ROUTING_LAYER"),
                                                         targets["max_routing_layer"]))
    top_supply = max((LAYER_ORDER.index(layer) for layer in design["special_layers"]), default=-1)
    if top_supply < 0:
        fail("no supply wires in the DEF")
    elif top_supply > LAYER_ORDER.index(targets["max_supply_layer"]):
        fail("supply wires reach %s, above %s" % (LAYER_ORDER[top_supply], targets["max_supply_layer"]))
    for name, pin in design["pins"].items():
        if pin["layer"] and not pin["special"] and \
                LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(targets["max_routing_layer"]):
            fail("pin %s is on %s" % (name, pin["layer"]))

    # utilization as the plan defines it: netlist cells and macros over the core
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area, hold_area, flops = netlist_area(arguments.netlist, sizes, inputs)
    utilization = 100.0 * (cell_area + macro_area + hold_area) / core_area
    print("utilization %.1f%%: cells %.0f um2 (%d flops as scan flops), hold buffers %.0f um2,"
          " macros %.0f um2, core %.0f um2"
          % (utilization, cell_area, flops, hold_area, macro_area, core_area))
    if targets["utilization_pct"]:
        goal, tolerance = targets["utilization_pct"]
        if abs(utilization - goal) > tolerance:
            fail("utilization %.1f%% is not within %.1f of %.1f%%" % (utilization, tolerance, goal))

    # pin sides
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["location"] is None:
            fail("pin %s is not placed" % name)
            continue
        side = edge_of(pin["location"], design["die"])
        for pattern, wanted in targets["pin_sides"]:
            if re.search(pattern, name) and side != wanted:
                misplaced.append("%s on the %s edge, not %s" % (name, side, wanted))
    for text in misplaced[:10]:
        fail("pin " + text)
    if len(misplaced) > 10:
        fail("%d more pins on the wrong edge" % (len(misplaced) - 10))

    # macros: count, orientation, keep-outs
    macros = {name: item for name, item in design["components"].items()
              if item[0].startswith("fakeram") or item[0].startswith("mie_")}
    if len(macros) != targets["macro_count"]:
        fail("%d macros, the plan has %d" % (len(macros), targets["macro_count"]))
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        print("macro %s %s %s at (%.3f, %.3f)" % (name, master, ORIENT_NAMES.get(orient, orient),
                                                  x / dbu, y / dbu))
        if status not in ("FIXED", "FIRM", "PLACED"):
            fail("macro %s is %s" % (name, status))
        for master_pattern, name_pattern, orients in targets["macros"]:
            if re.search(master_pattern, master) and re.search(name_pattern, name) \
                    and not re.fullmatch(orients, orient):
                fail("macro %s is turned to %s" % (name, ORIENT_NAMES.get(orient, orient)))
    core_box = [round(value * dbu) for value in core]
    site_width, row_height = round(0.054 * dbu), round(0.27 * dbu)
    origin_x, origin_y = design.get("row_origin", (core_box[0], core_box[1]))
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = sizes.get(master, (0, 0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if x < core_box[0] or y < core_box[1] or x + round(width * dbu) > core_box[2] \
                or y + round(height * dbu) > core_box[3]:
            fail("macro %s lies outside the core" % name)
        if (x - origin_x) % site_width or (y - origin_y) % row_height:
            fail("macro %s is off the site grid" % name)

    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    boxes = []
    for name, (master, status, x, y, orient) in macros.items():
        width, height = sizes.get(master, (0, 0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, x - halo_x, y - halo_y, x + width * dbu + halo_x, y + height * dbu + halo_y))
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in macros or master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        for macro, x1, y1, x2, y2 in boxes:
            if x < x2 - 1 and x + width * dbu > x1 + 1 and y < y2 - 1 and y + height * dbu > y1 + 1:
                intruders += 1
                if intruders <= 5:
                    print("  %s lies in the keep-out of %s" % (name, macro))
    if intruders:
        fail("%d cells lie in macro keep-outs" % intruders)

    # supplies: every supply pin of every cell on a supply net
    open_supply = [(name, pin) for name, item in design["components"].items()
                   for pin in sorted(supplies.get(item[0], ()))
                   if ("*", pin) not in design["supply_pins"] and (name, pin) not in design["supply_pins"]]
    for name, pin in open_supply[:5]:
        print("  unconnected supply pin %s/%s" % (name, pin))
    if open_supply:
        fail("%d supply pins unconnected" % len(open_supply))

    # scan chains
    scan_flops = {name for name, item in design["components"].items() if item[0].startswith("SDFH")}
    plain_flops = [name for name, item in design["components"].items()
                   if re.match(r"^DFF", item[0])]
    if plain_flops:
        fail("%d flops are not scan flops, such as %s" % (len(plain_flops), plain_flops[0]))
    chained = set()
    for scan_in, scan_out in targets["scan_chains"]:
        chain, complete = trace_chain(design, scan_in, scan_out)
        print("scan chain %s to %s: %d flops" % (scan_in, scan_out, len(chain)))
        if not complete:
            fail("scan chain from %s does not reach %s (stops after %d flops)" % (scan_in, scan_out,
                                                                               len(chain)))
        elif re.search(r"stage1", chain[-1]):
            fail("scan chain %s ends on a synchronizer's first stage" % scan_in)
        chained.update(chain)
    # spare flops stay off the chains until an ECO uses them
    spares = {name for name in scan_flops if name.startswith("spare_")}
    if spares:
        print("%d spare scan flops, on no chain" % len(spares))
    if scan_flops - chained - spares:
        fail("%d scan flops are on no chain" % len(scan_flops - chained - spares))

    if failures:
        print("%s: %d floorplan or scan targets missed" % (arguments.level, len(failures)))
        return 1
    print("%s: floorplan and scan targets met" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
