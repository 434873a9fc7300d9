#!/usr/bin/env python3
"""Count a level's cells by where they came from, from its final DEF and its synthesized netlist."""

import argparse
import collections
import json
import re
import sys

# instance name prefixes of the cells that the flow adds
ADDED_CLASSES = [
    ("physical", "filler", r"FILLER_"),
    ("physical", "end cap", r"PHY_EDGE_ROW_"),
    ("physical", "tap", r"TAP_"),
    ("physical", "spare", r"spare_"),
    ("clock", "clock tree", r"(clkbuf_|clkload|cts_|clock_|early_gate)"),
    ("repair", "hold", r"hold(_port)?\d"),
    ("repair", "setup", r"(rebuffer|split|remap|clone|gate_clone)\d"),
    ("repair", "slew and load", r"(load_slew|max_length|wire|fanout|max_cap)\d"),
    ("repair", "port buffer", r"(input|output)\d"),
    ("repair", "scan", r"scan_"),
]

# buses of the top, by the partition pin or port that an added cell serves
BUS_GROUPS = [
    ("crossbar", r"xb_"),
    ("deal", r"deal_"),
    ("merge", r"res_"),
    ("lookup and answer", r"(lkp_|ver_)"),
    ("table port", r"(tbl_|mc_tbl_)"),
    ("controller port", r"mc_"),
    ("register port", r"axi_|reg_clk_out"),
    ("key and configuration", r"(key|cfg_)"),
    ("resets", r"\w*rst"),
    ("scan", r"(scan_|test_mode)"),
    ("status", r"stat_"),
]


def classify(name):
    for group, kind, pattern in ADDED_CLASSES:
        if re.match(pattern, name):
            return group, kind
    return "logic", "logic"


def read_def(path):
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS") or stripped.startswith("SPECIALNETS"):
                section = "nets" if stripped.startswith("NETS") else "special"
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section not in ("components", "nets"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if section == "components":
                components[fields[1]] = fields[2]
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields))
                nets.append((fields[1], pins))
    return components, nets


def synthesized_cells(path):
    count = 0
    cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                count += 1
    return count


# units of the top, by the register names that an added cell lies between
UNIT_GROUPS = [
    ("crossbar", r"u_xbar_stage"),
    ("deal", r"u_dealer"),
    ("merge", r"u_merge"),
    ("table port", r"u_table_port"),
    ("controller port", r"u_intake"),
    ("register port", r"u_regs"),
    ("control", r"u_control"),
    ("clocks and resets", r"u_clocks"),
]


def unit_of(instance):
    for group, pattern in UNIT_GROUPS:
        if re.match(pattern, instance):
            return group
    return None


def bus_of(pin_name):
    base = re.sub(r"\[\d+\]$", "", pin_name)
    for group, pattern in BUS_GROUPS:
        if re.match(pattern, base):
            return group
    return None


def attribute(components, nets, partitions):
    """Group the added repair cells of a level by the bus that they serve."""
    added = {name for name in components if classify(name)[0] == "repair"}
    by_instance = collections.defaultdict(list)
    for net, pins in nets:
        for instance, _ in pins:
            if instance in added:
                by_instance[instance].append(net)
    pins_of_net = {net: pins for net, pins in nets}
    seen = set()
    result = collections.Counter()
    for start in sorted(added):
        if start in seen:
            continue
        cluster, endpoints, units, queue = {start}, set(), set(), [start]
        while queue:
            instance = queue.pop()
            for net in by_instance[instance]:
                for other, pin in pins_of_net[net]:
                    if other in added and other not in cluster:
                        cluster.add(other)
                        queue.append(other)
                    elif other == "PIN":
                        endpoints.add(("port", pin))
                    elif other in partitions:
                        endpoints.add((other, pin))
                    else:
                        units.add(unit_of(other))
        seen |= cluster
        buses = sorted({bus_of(pin) for _, pin in endpoints} - {None})
        inside = sorted(units - {None})
        if buses:
            label = " + ".join(buses)
        elif inside:
            label = "inside: " + " + ".join(inside)
        else:
            label = "inside: unnamed logic"
        for instance in cluster:
            result[(classify(instance)[1], label)] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--partition", action="append", default=[], help="instance of a partition block")
    parser.add_argument("--json")
    parser.add_argument("--max-hold", type=int, help="bound on the hold repair cells")
    parser.add_argument("--max-placed", type=int, help="bound on the placed cells as sign-off counts them")
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    if not components:
        print(f"FAIL cell_census: no COMPONENTS in {args.def_path}")
        return 1
    kinds = collections.Counter(classify(name)[1] for name in components)
    blocks = sum(1 for name in args.partition if name in components)
    counts = {
        "synthesized": synthesized_cells(args.netlist) - blocks,
        "placed logic": kinds["logic"] - blocks,
        "setup repair": kinds["setup"],
        "slew and load repair": kinds["slew and load"],
        "port buffers": kinds["port buffer"],
        "hold repair": kinds["hold"],
        "clock tree": kinds["clock tree"],
        "scan": kinds["scan"],
        "taps": kinds["tap"],
        "end caps": kinds["end cap"],
        "spares": kinds["spare"],
        "fillers": kinds["filler"],
    }
    counts["placed, without fillers"] = len(components) - blocks - kinds["filler"]
    # as the sign-off counts placed cells: without fillers, taps and end caps
    counts["placed, as sign-off counts"] = counts["placed, without fillers"] - kinds["tap"] - kinds["end cap"]
    for key, value in counts.items():
        print(f"{key:28s} {value:8d}")
    report = {"counts": counts}
    if args.partition:
        buses = attribute(components, nets, set(args.partition))
        print()
        print(f"{'added cells by bus':40s} {'kind':16s} {'cells':>8s}")
        for (kind, label), value in sorted(buses.items(), key=lambda item: -item[1]):
            print(f"{label:40s} {kind:16s} {value:8d}")
        report["by_bus"] = [{"kind": kind, "bus": label, "cells": value} for (kind, label), value in buses.items()]
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    status = 0
    for name, bound, value in (("hold repair", args.max_hold, counts["hold repair"]),
                               ("placed, as sign-off counts", args.max_placed, counts["placed, as sign-off counts"])):
        if bound is None:
            continue
        if value > bound:
            print(f"FAIL cell_census: {name} {value} over its bound of {bound}")
            status = 1
        else:
            print(f"PASS cell_census: {name} {value} within its bound of {bound}")
    return status


if __name__ == "__main__":
    sys.exit(main())
