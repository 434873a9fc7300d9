"""Reading of the flat gate netlists that the router writes, and the kit's cell models."""

import glob
import os
import re

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}        # port bit: "input" or "output"
        self.port_ranges = []  # (direction, msb, lsb or None, name), in file order
        self.instances = {}    # name: (master, {pin: [net bits]})
        self.assigns = {}      # left bit: right bit


def strip_escape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [item.strip() for item in text.split(";")]


def expand_bits(expression, buses):
    """Net bits of a connection: a net, a bus, a bit or part select, a
    concatenation or a constant, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand_bits(part, buses))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            digits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                             for digit in digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit.lower() for digit in digits]
    if expression.startswith("\\"):
        return [expression[1:]]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if expression in buses:
        high, low = buses[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
    return [expression]


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    """The first module of a flat netlist."""
    with open(path) as handle:
        statements = split_statements(handle.read())
    netlist = Netlist()
    buses = {}
    for statement in statements:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            if netlist.name is not None:
                break
            netlist.name = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
            continue
        if head == "endmodule":
            break
        if head in ("input", "output", "inout", "wire"):
            declaration = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = strip_escape(name)
                if high is not None:
                    buses[name] = (int(high), int(low))
                if direction == "wire":
                    continue
                netlist.port_ranges.append((direction, high and int(high), low and int(low), name))
                for bit in expand_bits(name, buses):
                    netlist.ports[bit] = direction
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for left_bit, right_bit in zip(expand_bits(left, buses), expand_bits(right, buses)):
                netlist.assigns[left_bit] = right_bit
            continue
        match = re.match(r"([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("unread statement in %s: %s" % (path, statement[:120]))
        master, name, body = match.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = expand_bits(connection, buses) if connection.strip() else []
        netlist.instances[strip_escape(name)] = (master, pins)
    if netlist.name is None:
        raise ValueError("no module in %s" % path)
    return netlist


def read_cell_models():
    """Output pins of every cell model in the kit's Verilog, by module."""
    outputs = {}
    headers = {}
    for path in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v"))) + \
            [os.path.join(KIT_MODELS, "empty.v")]:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"^module\s+(.*?)^endmodule", text, flags=re.S | re.M):
            name = re.match(r"(\w+)", body).group(1)
            ports = re.match(r"\w+\s*(?:\((.*?)\))?\s*;", body, flags=re.S).group(1) or ""
            headers[name] = [item.strip() for item in ports.split(",") if item.strip()]
            outputs[name] = set()
            for names in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
                outputs[name].update(item.strip() for item in names.split(","))
    return outputs, headers


def kit_twin(master):
    """The RVT model that stands for a cell of another threshold voltage."""
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)
