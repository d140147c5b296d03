#!/usr/bin/env python3
# ECO boundary pins
#
# The ECO of release 1.1 taps signals of the release-1.0 netlist and rewires
# some of its pins. Synthesis gives the nets between modules generated names,
# so each signal is named here by its module port, found in the hierarchical
# netlist, and written out as the cell pins of the flat netlist that drive
# it and that read it. Cell names of the flat netlist are kept in the layout.

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rdata_out"}


def fail(message):
    print(f"eco_boundary: FAIL {message}")
    sys.exit(1)


def expand(expression, widths):
    """Return the bit nets of a connection expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        size, value = expression.split("'")
        base = 2 if value[0] == "b" else 16
        number = int(value[1:], base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        fail(f"unparsed connection {expression!r}")
    name = match.group(1).strip()
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(5)) if match.group(5) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def parse_modules(path):
    """Read the hierarchical netlist: ports, bus widths and instances."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        widths = {}
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                       body, re.M):
            for signal in declaration.group(5).split(","):
                signal = signal.strip()
                if declaration.group(2):
                    widths[signal] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    directions[signal] = declaration.group(1)
        instances = []
        for instance in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\(\s*$(.*?)^\s*\);", body, re.S | re.M):
            connections = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*$|\s*$)", instance.group(3), re.S | re.M):
                connections[pin.group(1)] = expand(pin.group(2), widths)
            instances.append((instance.group(1), instance.group(2).strip(), connections))
        modules[name] = {"widths": widths, "directions": directions, "instances": instances}
    return modules


def flat_name(path, local):
    """Name of a module-local net or cell in the flat netlist."""
    if local.startswith("1'b"):
        return local
    local = local[1:] if local.startswith("\\") else local
    return f"{path}.{local}" if path else local


class Design:
    def __init__(self, hierarchy, top):
        self.modules = parse_modules(hierarchy)
        if top not in self.modules:
            fail(f"no module {top} in {hierarchy}")
        self.top = top

    def module_of(self, path):
        module = self.top
        for part in [p for p in path.split(".") if p]:
            found = [m for m, n, _ in self.modules[module]["instances"] if n == part]
            if not found:
                fail(f"no instance {part} in module {module}")
            module = found[0]
        return module

    def connection(self, path, port):
        """Flat net names of an instance's port bits, least significant first."""
        parent_path, _, name = path.rpartition(".")
        parent = self.module_of(parent_path)
        for module, instance, connections in self.modules[parent]["instances"]:
            if instance == name:
                if port not in connections:
                    fail(f"{path} has no connection on {port}")
                return [self.resolve(parent_path, bit) for bit in reversed(connections[port])]
        fail(f"no instance {path}")

    def resolve(self, path, local):
        """Follow a net up through module ports to the name that the flat netlist uses."""
        base = re.sub(r"\[\d+\]$", "", local)
        module = self.module_of(path)
        if path and base in self.modules[module]["directions"]:
            index = re.search(r"\[(\d+)\]$", local)
            bits = self.connection(path, base)
            if index:
                high, low = self.modules[module]["widths"][base]
                offset = int(index.group(1)) - min(high, low)
                return bits[offset]
            return bits[0]
        return flat_name(path, local)


def parse_flat(path):
    """Drivers and readers of each net of the flat netlist."""
    text = open(path).read()
    drivers, readers, masters = {}, {}, {}
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\(\s*$(.*?)^\s*\);", text, re.S | re.M):
        master, name = instance.group(1), instance.group(2).strip().lstrip("\\")
        if master in ("module", "input", "output", "wire"):
            continue
        masters[name] = master
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*$|\s*$)", instance.group(3), re.S | re.M):
            nets = expand(pin.group(2).replace("\\", "\\"), {})
            for index, net in enumerate(reversed(nets)):
                net = net.lstrip("\\").strip()
                pin_name = pin.group(1) if len(nets) == 1 else f"{pin.group(1)}[{index}]"
                if pin.group(1) in OUTPUT_PINS:
                    drivers[net] = (name, pin_name)
                else:
                    readers.setdefault(net, []).append((name, pin_name))
    return drivers, readers, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--signals", required=True, help="file of: key instance port bit [reader prefix]")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = Design(args.hierarchy, "kapuas_isq")
    drivers, readers, _ = parse_flat(args.flat)
    lines = ["# Generated by flow/eco_boundary.py from the release-1.0 netlists"]
    count = 0
    for line in open(args.signals):
        line = line.split("#")[0].split()
        if not line:
            continue
        key, instance, port, bit = line[:4]
        prefix = line[4] if len(line) > 4 else None
        if instance == "-":
            net = port if bit == "-" else f"{port}[{bit}]"
        else:
            bits = design.connection(instance, port)
            net = bits[0 if bit == "-" else int(bit)]
        driver = drivers.get(net)
        if driver is None:
            driver = ("port", net)
        sinks = readers.get(net, [])
        if not sinks:
            fail(f"{key}: net {net} has no reader")
        if prefix:
            outside = [pin for pin in sinks if not pin[0].startswith(prefix + ".")]
            if outside:
                fail(f"{key}: net {net} is also read outside {prefix}, by {outside[0][0]}")
        lines.append(f"dict set eco_boundary {key} driver {{{driver[0]} {driver[1]}}}")
        lines.append(f"dict set eco_boundary {key} net {{{net}}}")
        lines.append(f"dict set eco_boundary {key} readers {{{' '.join('{%s %s}' % pin for pin in sinks)}}}")
        lines.append(f"dict set eco_boundary {key} rewire {1 if prefix else 0}")
        action = f"all its readers move, {len(sinks)} in the netlist" if prefix else f"{len(sinks)} readers"
        print(f"eco_boundary: {key} is net {net}, driven by {driver[0]}/{driver[1]}, {action}")
        count += 1
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"eco_boundary: {count} signals written to {args.output}")


if __name__ == "__main__":
    main()
