#!/usr/bin/env python3
"""Scan shift simulation of a level's placed netlist: bench and verdict."""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

# Chains of the Floorplan document (Scan): scan input, scan output and the
# clock roots of the flops that belong on it.
CHAINS = {
    "mie_slice": [("scan_in", "scan_out", ["core_clk"])],
    "mie_version": [("scan_in", "scan_out", ["core_clk"])],
    "mie_top": [("scan_in[5]", "scan_out[5]", ["core_clk"]),
                ("scan_in[6]", "scan_out[6]", ["u_clocks.u_clock_mux.u_cell"]),
                ("scan_in[7]", "scan_out[7]", ["xbar_clk"])],
}
CLOCK_PORTS = ["core_clk", "xbar_clk"]
SHIFT_HIGH = ["scan_en", "test_mode"]
RESETS = ["core_rst_n", "reg_rst_n", "xbar_rst_n"]
PARTITIONS = ["mie_slice", "mie_version"]

# Stimulus runs this many cycles past the longest chain that is expected,
# so a chain up to that much longer is still measured.
MARGIN = 200
MIN_COMPARED = 64


def drivers_of(design, outputs):
    driver = {}
    for name, (master, pins) in design.instances.items():
        cell_outputs = outputs.get(netlists.kit_twin(master), set())
        for pin, bits in pins.items():
            if pin in cell_outputs:
                for bit in bits:
                    driver[bit] = (name, master, pin)
    return driver


def loads_of(design):
    loads = {}
    for name, (master, pins) in design.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((name, master, pin))
    return loads


def clock_root(design, driver, net):
    for _ in range(64):
        if design.ports.get(net) == "input":
            return net
        if net not in driver:
            return None
        name, master, pin = driver[net]
        if re.match(r"^(BUF|INV|HB|CKINV)", master):
            net = design.instances[name][1]["A"][0]
        elif master.startswith("ICG"):
            net = design.instances[name][1]["CLK"][0]
        else:
            return name
    return None


def trace_chain(design, driver, loads, scan_in, scan_out):
    """Flops and inverters from a scan input through SI and QN to the scan
    output, as the netlist is wired; complete is False where it stops."""
    out_net = design.assigns.get(scan_out, scan_out)

    def next_stage(net):
        # QN also feeds functional logic, so search behind buffers and
        # inverters (repair may use a clock inverter) for the one scan input
        # or the port
        frontier = [(net, 0)]
        for _ in range(24):
            found = [(name, inverted) for item, inverted in frontier for name, master, pin in loads.get(item, [])
                     if pin == "SI"]
            found += [(None, inverted) for item, inverted in frontier if item == out_net]
            if found:
                return found
            frontier = [(design.instances[name][1]["Y"][0], inverted + master.startswith(("INV", "CKINV")))
                        for item, inverted in frontier for name, master, pin in loads.get(item, [])
                        if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master)]
        return []

    net = scan_in
    flops, inverters, seen = 0, 0, set()
    while True:
        found = next_stage(net)
        if len(found) != 1 or found[0][0] in seen:
            return flops, inverters, False
        name, inverted = found[0]
        inverters += inverted
        if name is None:
            return flops, inverters, True
        seen.add(name)
        flops += 1
        net = design.instances[name][1]["QN"][0]


def write_models(design, outputs, headers, partitions, path):
    """Models for cells of other threshold voltages (the kit ships RVT
    alone) and partitions whose outputs are unknown."""
    lines = []
    masters = sorted({master for master, pins in design.instances.values()})
    for master in masters:
        twin = netlists.kit_twin(master)
        if master in headers or master in partitions or master.startswith("fakeram"):
            continue
        if twin not in headers:
            raise SystemExit("FAIL: no simulation model of %s" % master)
        ports = headers[twin]
        lines.append("module %s (%s);" % (master, ", ".join(ports)))
        for port in ports:
            lines.append("  %s %s;" % ("output" if port in outputs[twin] else "input", port))
        lines.append("  %s twin (%s);" % (twin, ", ".join(".%s(%s)" % (port, port) for port in ports)))
        lines.append("endmodule")
    for name, partition in sorted(partitions.items()):
        lines.append("module %s (%s);" % (name, ", ".join(item[3] for item in partition.port_ranges)))
        for direction, high, low, port in partition.port_ranges:
            width = "[%d:%d] " % (high, low) if high is not None else ""
            lines.append("  %s %s%s;" % (direction, width, port))
            if direction == "output":
                lines.append("  assign %s = 'x;" % port)
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(design, chains, cycles, work):
    ports = []
    for direction, high, low, name in design.port_ranges:
        width = (high - low + 1) if high is not None else 1
        ports.append((direction, name, width))
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    lines.append("  reg clock = 0;")
    lines.append("  integer cycle;")
    lines.append("  reg [%d:0] pattern [0:%d];" % (len(chains) - 1, cycles - 1))
    for direction, name, width in ports:
        kind = "wire" if direction == "output" else "reg"
        lines.append("  %s [%d:0] %s;" % (kind, width - 1, name))
    lines.append("")
    lines.append("  always #5 clock = ~clock;")
    for name in CLOCK_PORTS:
        if any(port[1] == name for port in ports):
            lines.append("  always @(clock) %s = clock;" % name)
    lines.append("")
    lines.append("  %s dut (%s);" % (design.name, ", ".join(".%s(%s)" % (port[1], port[1]) for port in ports)))
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", pattern);')
    for direction, name, width in ports:
        if direction != "input" or name in CLOCK_PORTS:
            continue
        if name in SHIFT_HIGH or name in RESETS:
            lines.append("    %s = '1;" % name)
        else:
            lines.append("    %s = '0;" % name)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clock);")
    lines.append('      $display("O %%0d %s", cycle, %s);' % (" ".join(["%b"] * len(chains)),
                                                           ", ".join(item[1] for item in chains)))
    for index, item in enumerate(chains):
        lines.append("      %s = pattern[cycle][%d];" % (item[0], index))
    lines.append("    end")
    lines.append('    $display("SCAN BENCH END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(work, "bench.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def make_bench(arguments):
    design = netlists.read_netlist(arguments.netlist)
    if design.name != arguments.level:
        raise SystemExit("FAIL: %s holds module %s, not %s" % (arguments.netlist, design.name, arguments.level))
    outputs, headers = netlists.read_cell_models()
    partitions = {}
    for path in arguments.partition:
        partition = netlists.read_netlist(path)
        partitions[partition.name] = partition
    used = {master for master, pins in design.instances.values()}
    for name in PARTITIONS:
        if name in used and name not in partitions:
            raise SystemExit("FAIL: the netlist holds %s and no view of it was given" % name)

    driver = drivers_of(design, outputs)
    loads = loads_of(design)
    chains = CHAINS[arguments.level]

    # flops expected on each chain, by the clock root that feeds them
    expected = {item[0]: 0 for item in chains}
    spares, strays, plain = 0, [], []
    for name, (master, pins) in sorted(design.instances.items()):
        if re.match(r"^DFF", master):
            plain.append(name)
        if not master.startswith("SDFH"):
            continue
        if name.startswith("spare_"):
            spares += 1
            continue
        root = clock_root(design, driver, pins["CLK"][0])
        owner = [item[0] for item in chains if any(root == pattern for pattern in item[2])]
        if owner:
            expected[owner[0]] += 1
        else:
            strays.append("%s (clock from %s)" % (name, root))

    report = {"level": arguments.level, "chains": [], "problems": []}
    if plain:
        report["problems"].append("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
    if strays:
        report["problems"].append("%d scan flops have a clock of no chain, such as %s" % (len(strays), strays[0]))
    for scan_in, scan_out, roots in chains:
        flops, inverters, complete = trace_chain(design, driver, loads, scan_in, scan_out)
        report["chains"].append({"scan_in": scan_in, "scan_out": scan_out, "expected": expected[scan_in],
                                 "traced": flops, "inverters": inverters, "complete": complete,
                                 "inverting": (flops + inverters) % 2 == 1})
    report["spares"] = spares

    os.makedirs(arguments.work, exist_ok=True)
    cycles = max(item["expected"] for item in report["chains"]) + MARGIN
    report["cycles"] = cycles
    generator = random.Random(arguments.seed)
    with open(os.path.join(arguments.work, "stimulus.txt"), "w") as handle:
        for _ in range(cycles):
            handle.write("".join(str(generator.randint(0, 1)) for _ in chains) + "\n")
    write_models(design, outputs, headers, partitions, os.path.join(arguments.work, "models.v"))
    write_bench(design, chains, cycles, arguments.work)
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        for path in sorted(os.listdir(netlists.KIT_MODELS)):
            if re.match(r"asap7sc7p5t_.*\.v$", path) or path == "empty.v":
                handle.write(os.path.join(netlists.KIT_MODELS, path) + "\n")
        for path in arguments.model:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.join(os.path.abspath(arguments.work), "models.v") + "\n")
        handle.write(os.path.abspath(arguments.netlist) + "\n")
        handle.write(os.path.join(os.path.abspath(arguments.work), "bench.sv") + "\n")
    with open(os.path.join(arguments.work, "expected.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print("%s: bench of %d cycles for %d chains in %s, %d spare flops left off the chains"
          % (arguments.level, cycles, len(chains), arguments.work, spares))


def measure(observed, pattern):
    """Delay and inversion at which the output repeats the input for every
    cycle to the end, or None."""
    inverse = pattern.translate(str.maketrans("01", "10"))
    cycles = len(observed)
    for delay in range(1, cycles - MIN_COMPARED + 1):
        tail = observed[delay:]
        if tail == pattern[:cycles - delay]:
            return delay, False
        if tail == inverse[:cycles - delay]:
            return delay, True
    return None


def judge(arguments):
    with open(os.path.join(arguments.work, "expected.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(arguments.work, "stimulus.txt")) as handle:
        stimulus = [line.strip() for line in handle if line.strip()]
    chains = report["chains"]
    observed = [[] for _ in chains]
    ended = False
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("SCAN BENCH END"):
                ended = True
            fields = line.split()
            if len(fields) == len(chains) + 2 and fields[0] == "O":
                if int(fields[1]) != len(observed[0]):
                    print("FAIL: %s: cycle %s out of order in the log" % (report["level"], fields[1]))
                    return 1
                for index, value in enumerate(fields[2:]):
                    observed[index].append(value.lower())
    failures = 0
    for text in report["problems"]:
        print("FAIL: %s: %s" % (report["level"], text))
        failures += 1
    if not ended or len(observed[0]) != report["cycles"]:
        print("FAIL: %s: the simulation ended after %d of %d cycles" % (report["level"], len(observed[0]),
                                                                       report["cycles"]))
        return 1
    for index, chain in enumerate(chains):
        name = "%s: chain %s to %s" % (report["level"], chain["scan_in"], chain["scan_out"])
        # $readmemb puts the last character in bit 0
        pattern = "".join(line[len(chains) - 1 - index] for line in stimulus)
        found = measure("".join(observed[index]), pattern)
        polarity = "inverting" if chain["inverting"] else "not inverting"
        if found is None:
            unknown = sum(value not in "01" for value in observed[index])
            print("FAIL: %s: the pattern never came out whole (%d of %d cycles unknown at the output), "
                  "%d flops expected" % (name, unknown, report["cycles"], chain["expected"]))
            failures += 1
            continue
        delay, inverted = found
        problems = []
        if delay != chain["expected"]:
            problems.append("%s than its %d flops" % ("shorter" if delay < chain["expected"] else "longer",
                                                      chain["expected"]))
        if not chain["complete"]:
            problems.append("the netlist trace stops after %d flops" % chain["traced"])
        elif inverted != chain["inverting"]:
            problems.append("the netlist makes it %s" % polarity)
        verdict = "FAIL" if problems else "PASS"
        print("%s: %s: shifts through %d flops, %s%s" % (verdict, name, delay,
                                                        "inverted" if inverted else "not inverted",
                                                        ", " + ", ".join(problems) if problems else ""))
        failures += bool(problems)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--level", required=True, choices=sorted(CHAINS))
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--partition", action="append", default=[], help="netlist of a partition, for its ports")
    bench.add_argument("--model", action="append", default=[], help="model of a macro")
    bench.add_argument("--work", required=True)
    bench.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        make_bench(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: %s stopped: %s" % (os.path.basename(sys.argv[0]), error))
        sys.exit(1)
