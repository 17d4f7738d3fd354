#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    # Net of an alias class, resolved through assign statements
    def net(self, name):
        root = name
        while root in self.aliases:
            root = self.aliases[root]
        while name != root:
            self.aliases[name], name = root, self.aliases[name]
        return root

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.aliases[first] = second


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Bits of a connection, most significant first; constants are kept as None
def expand(tokens, widths):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            size = int(token.split("'")[0])
            bits.extend([None] * size)
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append("%s[%d]" % (name, high))
                index += 4
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def read_netlist(path, modules):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(plain(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if width and name != ",":
                    module.widths[plain(name)] = width
            continue
        if keyword == "assign":
            split = tokens.index("=")
            left = expand(tokens[1:split], module.widths)
            right = expand(tokens[split + 1:], module.widths)
            for first, second in zip(left, right):
                if first and second:
                    module.join(first, second)
            continue
        if len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 2 < len(tokens):
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(tokens):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = tokens[start:end]
                    index = end + 1
                else:
                    index += 1
            module.instances[plain(tokens[1])] = (tokens[0], pins)


class TraceError(Exception):
    pass


# Pins on each net of one module
class Level:
    def __init__(self, module, modules):
        self.module = module
        self.pins_on = {}
        self.net_of = {}
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, tokens in pins.items():
                bits = expand(tokens, module.widths)
                if child and pin in child.widths:
                    high, low = child.widths[pin]
                    step = -1 if high >= low else 1
                    names = ["%s[%d]" % (pin, bit) for bit in range(high, low + step, step)]
                else:
                    names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, i) for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = module.net(net)
                    self.net_of[(name, pin_bit)] = net
                    self.pins_on.setdefault(net, []).append((name, pin_bit))

    def cell(self, instance):
        return self.module.instances[instance][0]

    # Nets reached from a net through buffers and inverters, with their inversion
    def spread(self, net):
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.pins_on.get(current, []):
                if pin != "A" or not PASS_THROUGH.match(self.cell(instance)):
                    continue
                output = self.net_of.get((instance, "Y"))
                if output is None:
                    continue
                parity = reached[current] ^ (1 if INVERTING.match(self.cell(instance)) else 0)
                if output in reached:
                    if reached[output] != parity:
                        raise TraceError("net %s is reached both true and inverted" % output)
                    continue
                reached[output] = parity
                queue.append(output)
        return reached


# Walk one chain from a port bit to a port bit of a level, entering blocks at their scan ports
def trace(levels, module_name, in_bit, out_bit, visited, path=""):
    level = levels[module_name]
    module = level.module
    net = module.net(in_bit)
    end = module.net(out_bit)
    flops = []
    lockups = 0
    parity = 0
    while True:
        reached = level.spread(net)
        elements = []
        for other, other_parity in reached.items():
            for instance, pin in level.pins_on.get(other, []):
                cell = level.cell(instance)
                if ((pin == "SI" and SCAN_FLOP.match(cell)) or (pin == "D" and LOCKUP_LATCH.match(cell))
                        or (cell in levels and pin.startswith("scan_in["))):
                    elements.append((instance, pin, other_parity))
        if not elements and end in reached:
            return flops, lockups, parity ^ reached[end]
        if not elements:
            raise TraceError("%s: chain from %s stops at net %s after %d flops" % (module_name, in_bit, net, len(flops)))
        if len(elements) > 1:
            names = ", ".join("%s/%s" % (instance, pin) for instance, pin, _ in elements[:4])
            raise TraceError("%s: chain from %s branches at net %s to %s" % (module_name, in_bit, net, names))
        instance, pin, step_parity = elements[0]
        key = (path + instance, pin)
        if key in visited:
            raise TraceError("%s: chain from %s comes back to %s" % (module_name, in_bit, path + instance))
        visited.add(key)
        parity ^= step_parity
        cell = level.cell(instance)
        if cell in levels:
            bit = pin[len("scan_in"):]
            inner_flops, inner_lockups, inner_parity = trace(levels, cell, "scan_in" + bit, "scan_out" + bit, visited,
                                                          path + instance + "/")
            flops.extend("%s/%s" % (instance, flop) for flop in inner_flops)
            lockups += inner_lockups
            parity ^= inner_parity
            net = level.net_of.get((instance, "scan_out" + bit))
        elif pin == "D":
            lockups += 1
            net = level.net_of.get((instance, "Q"))
        else:
            flops.append(instance)
            parity ^= 1
            net = level.net_of.get((instance, "QN"))
        if net is None:
            raise TraceError("%s: %s drives nothing" % (module_name, instance))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths.")
    parser.add_argument("top", help="module whose scan ports are shifted")
    parser.add_argument("netlists", nargs="+", help="netlists of the top and of any block that it holds")
    parser.add_argument("--package", required=True, help="SystemVerilog package of chain lengths for the testbench")
    parser.add_argument("--listing", help="flops of every chain in shift order")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print("trace: reading %s" % path)
        read_netlist(path, modules)
    if arguments.top not in modules:
        print("trace: no module %s in the netlists" % arguments.top)
        return 1
    levels = {name: Level(module, modules) for name, module in modules.items()}

    top = modules[arguments.top]
    high, low = top.widths.get("scan_in", (-1, 0))
    chain_count = high - low + 1
    if chain_count < 1 or top.widths.get("scan_out") != top.widths.get("scan_in"):
        print("trace: %s has no matching scan_in and scan_out buses" % arguments.top)
        return 1

    # Trace every chain, even after a failure
    visited = set()
    chains = []
    failures = 0
    for index in range(chain_count):
        try:
            flops, lockups, inverts = trace(levels, arguments.top, "scan_in[%d]" % index, "scan_out[%d]" % index, visited)
            chains.append((flops, lockups, inverts))
            print("trace: chain %d has %d flops and %d lockup latches, %s" % (
                index, len(flops), lockups, "inverting" if inverts else "not inverting"))
        except TraceError as error:
            chains.append(None)
            failures += 1
            print("trace: chain %d FAIL: %s" % (index, error))

    # Count scan flops in every level that no chain passes
    def scan_flops(module_name):
        count = 0
        for cell, _ in modules[module_name].instances.values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in modules:
                count += scan_flops(cell)
        return count

    total = scan_flops(arguments.top)
    on_chains = sum(len(chain[0]) for chain in chains if chain)
    print("trace: %d of %d scan flops are on a chain" % (on_chains, total))
    if on_chains != total:
        failures += 1
        print("trace: FAIL: %d scan flops are on no chain" % (total - on_chains))

    # Write the chains for the testbench
    lengths = ", ".join(str(len(chain[0]) if chain else 0) for chain in chains)
    inverts = ", ".join(str(chain[2] if chain else 0) for chain in chains)
    lockups = ", ".join(str(chain[1] if chain else 0) for chain in chains)
    traced = ", ".join("1" if chain else "0" for chain in chains)
    with open(arguments.package, "w") as stream:
        stream.write("// Scan chains of %s\n" % arguments.top)
        stream.write("package scan_chains_pkg;\n")
        stream.write("  localparam int CHAIN_COUNT = %d;\n" % chain_count)
        stream.write("  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % lengths)
        stream.write("  localparam int CHAIN_LOCKUPS [CHAIN_COUNT] = '{%s};\n" % lockups)
        stream.write("  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{%s};\n" % inverts)
        stream.write("  localparam bit CHAIN_TRACED [CHAIN_COUNT] = '{%s};\n" % traced)
        stream.write("endpackage\n")
    if arguments.listing:
        with open(arguments.listing, "w") as stream:
            for index, chain in enumerate(chains):
                for flop in chain[0] if chain else []:
                    stream.write("%d %s\n" % (index, flop))

    print("trace: %s, %d chains, %d failed" % ("FAIL" if failures else "PASS", chain_count, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
