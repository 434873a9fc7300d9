#!/usr/bin/env python3
"""Threshold-voltage share, utilization and channel widths of a level's layout."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_OF = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Hold repair needs about 50 ps on every SRAM input, about five BUFx2 cells
# (Floorplan, Sizing).
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
HOLD_BUFFERS_PER_INPUT = 5


def read_def(path):
    design = {"components": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = tuple(numbers[:4])
            elif text.startswith("ROW "):
                fields = text.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                design["rows"].append((x, y, x + count * step))
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    fields = statement.split()
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                    design["components"][fields[1].replace("\\", "")] = (fields[2], location)
                    statement = ""
    if "dbu" not in design or "die" not in design:
        raise SystemExit("FAIL: %s has no units or die area" % path)
    return design


def read_lef(paths):
    """Size of every macro, and the signal inputs of each."""
    sizes, inputs = {}, {}
    for path in paths:
        name = None
        direction_in = False
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                if re.match(r"^\s*PIN\s+", line):
                    direction_in = False
                if re.match(r"^\s*DIRECTION\s+INPUT", line):
                    direction_in = True
                if re.match(r"^\s*USE\s+SIGNAL", line) and direction_in:
                    inputs[name] = inputs.get(name, 0) + 1
    return sizes, inputs


def kit_lefs():
    paths = [path for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) if "tech" not in path]
    if not paths:
        raise SystemExit("FAIL: no LEF in %s" % os.path.join(PLATFORM, "lef"))
    return paths


def core_box(design):
    if not design["rows"]:
        raise SystemExit("FAIL: the DEF has no rows")
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[2] for row in design["rows"])
    # rows are 0.27 um high
    y2 = max(row[1] for row in design["rows"]) + round(0.27 * design["dbu"])
    return x1, y1, x2, y2


def vt_share(arguments):
    design = read_def(arguments.def_file)
    counts = {}
    for name, (master, location) in design["components"].items():
        if PHYSICAL_ONLY.match(master):
            continue
        match = VT_OF.search(master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL: %s: no standard cells in %s" % (arguments.level, arguments.def_file))
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    spread = ", ".join("%s %d" % (vt, counts[vt]) for vt in sorted(counts))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("%s: %s: SLVT share %.1f%% of %d cells (%s), limit %.0f%%" % (verdict, arguments.level, share, total,
                                                                      spread, arguments.limit))
    return 0 if verdict == "PASS" else 1


def utilization(arguments):
    sizes, inputs = read_lef(kit_lefs() + arguments.lef)
    design = read_def(arguments.def_file)
    x1, y1, x2, y2 = core_box(design)
    dbu = design["dbu"]
    core_area = (x2 - x1) * (y2 - y1) / dbu / dbu

    # synthesized netlist, every plain flop at the size of its scan twin
    cell_area = macro_area = hold_area = 0.0
    unknown = set()
    with open(arguments.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
            if twin not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[twin]
            if master in sizes and master.startswith(("fakeram", "mie_")):
                macro_area += width * height
                buffer_width, buffer_height = sizes[HOLD_BUFFER]
                hold_area += inputs.get(master, 0) * HOLD_BUFFERS_PER_INPUT * buffer_width * buffer_height
            else:
                cell_area += width * height
    if unknown:
        print("FAIL: %s: no size for %s" % (arguments.level, ", ".join(sorted(unknown)[:5])))
        return 1
    synthesized = 100.0 * (cell_area + hold_area + macro_area) / core_area

    placed_cells = placed_macros = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(("fakeram", "mie_")):
            placed_macros += width * height
        elif not PHYSICAL_ONLY.match(master):
            placed_cells += width * height
    if unknown:
        print("FAIL: %s: no size for %s in the DEF" % (arguments.level, ", ".join(sorted(unknown)[:5])))
        return 1
    placed = 100.0 * (placed_cells + placed_macros) / core_area

    print("%s: core %.2f x %.2f um (%.0f um2), synthesized cells %.0f um2, hold allowance %.0f um2, macros %.0f um2"
          % (arguments.level, (x2 - x1) / dbu, (y2 - y1) / dbu, core_area, cell_area, hold_area, macro_area))
    print("%s: placed cells %.0f um2, macros %.0f um2, utilization %.1f%% after placement (reported only)"
          % (arguments.level, placed_cells, placed_macros, placed))
    off = synthesized - arguments.target
    verdict = "PASS" if abs(off) <= arguments.tolerance else "FAIL"
    print("%s: %s: utilization %.1f%% from the synthesized netlist, target %.0f%% within %.0f point"
          % (verdict, arguments.level, synthesized, arguments.target, arguments.tolerance))
    return 0 if verdict == "PASS" else 1


def channels(arguments):
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    sizes = {}
    for item in arguments.partition_def:
        name, path = item.split("=", 1)
        partition = read_def(path)
        die = partition["die"]
        sizes[name] = ((die[2] - die[0]) / partition["dbu"], (die[3] - die[1]) / partition["dbu"])
    blocks = []
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            continue
        if location is None:
            print("FAIL: %s is not placed" % name)
            return 1
        x, y, orient = location
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        blocks.append((y / dbu, y / dbu + height, x / dbu, x / dbu + width, name))
    if len(blocks) != arguments.count:
        print("FAIL: %d partition blocks in the top, %d expected" % (len(blocks), arguments.count))
        return 1

    blocks.sort()
    failures = 0
    for below, above in zip(blocks, blocks[1:]):
        if min(below[3], above[3]) - max(below[2], above[2]) <= 0:
            print("FAIL: %s and %s do not share a column, so no channel lies between them" % (below[4], above[4]))
            failures += 1
            continue
        width = above[0] - below[1]
        verdict = "PASS" if width <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print("%s: channel between %s and %s: %.2f um (y %.2f to %.2f), limit %.0f um"
              % (verdict, below[4], above[4], width, below[1], above[0], arguments.limit))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vt = commands.add_parser("vt")
    vt.add_argument("--level", required=True)
    vt.add_argument("--def", dest="def_file", required=True)
    vt.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    util = commands.add_parser("util")
    util.add_argument("--level", required=True)
    util.add_argument("--def", dest="def_file", required=True)
    util.add_argument("--netlist", required=True, help="synthesized netlist")
    util.add_argument("--lef", action="append", default=[])
    util.add_argument("--target", type=float, required=True)
    util.add_argument("--tolerance", type=float, required=True)
    channel = commands.add_parser("channels")
    channel.add_argument("--def", dest="def_file", required=True)
    channel.add_argument("--partition-def", action="append", required=True, help="NAME=DEF of a partition")
    channel.add_argument("--count", type=int, required=True)
    channel.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    handler = {"vt": vt_share, "util": utilization, "channels": channels}[arguments.command]
    return handler(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: %s stopped: %s" % (os.path.basename(sys.argv[0]), error))
        sys.exit(1)
