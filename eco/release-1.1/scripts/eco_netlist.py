#!/usr/bin/env python3
"""Functional patch of a routed netlist.

The new synthesized netlist and the routed one are simulated on the same random values of
every register output and input port (scan_en and test_mode held at 0), many patterns at once.
A register input whose values differ between the two has new logic, and is fed in the routed
design by a copy of its cone from the new netlist. The copy stops at any net whose values the
routed design already has, and takes that net (or its complement, through an inverter) instead.
Equal values are no proof, so the patched netlist must then be proved equal to the new one.
The result is a script of database edits for the layout tool.
"""
import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
DRIVE = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = {"CLK"}


def read_output_pins(lib_dir):
    """Output pins of every cell, from the kit's Liberty files."""
    outputs = defaultdict(set)
    for path in sorted(Path(lib_dir).glob("*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


class Netlist:
    """A flat structural Verilog netlist: instances, their pin nets, and the ports."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        """Split on semicolons that lie outside escaped names."""
        start = 0
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if character == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def read_statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = []
            if match:
                high, low, names_text = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in names_text.split(","):
                    name = self.name(name)
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{name}[{bit}]")
            else:
                names = [self.name(name) for name in rest.split(",")]
            if keyword == "input":
                self.inputs.update(names)
            elif keyword == "output":
                self.outputs.update(names)
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            self.aliases[self.net(left)] = self.net(right)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco-netlist: cannot read the statement '{statement[:120]}'")
        cell_type, instance, connections = match.group(1), self.name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections, flags=re.S):
            net = net.strip()
            if net:
                pins[pin] = self.net(net)
        self.cells[instance] = cell_type
        self.pins[instance] = pins

    def net(self, text):
        text = text.strip()
        if re.fullmatch(r"\d+'[bh][01]", text):
            return "const:" + text[-1]
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self, outputs):
        """Driver and loads of every net."""
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            cell_outputs = outputs.get(self.cells[instance])
            if cell_outputs is None:
                raise SystemExit(f"eco-netlist: no Liberty cell {self.cells[instance]} for {instance}")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in cell_outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for net in self.inputs:
            self.driver[net] = ("port", net)

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance]))


def base_type(cell_type):
    match = DRIVE.match(cell_type)
    return match.group(1) if match else cell_type


def read_functions(lib_dir):
    """Boolean function of every combinational output pin, from the kit's Liberty files."""
    functions = {}
    for path in sorted(Path(lib_dir).glob("*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    functions[(cell, pin)] = match.group(1)
    return functions


class Simulation:
    """Values of every net on random patterns of the registers and ports."""

    def __init__(self, netlist, outputs, functions, width, held):
        self.netlist = netlist
        self.outputs = outputs
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.compiled = {}
        self.functions = functions
        self.values = {}

    def leaf(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        value = 0
        for block in range((self.width + 255) // 256):
            digest = hashlib.sha256(f"{key}/{block}".encode()).digest()
            value |= int.from_bytes(digest, "little") << (256 * block)
        return value & self.mask

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None or re.search(r"\bIQN?\b", text):
                self.compiled[key] = None
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"\b1\b", "M", expression)
                names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"M"})
                body = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "M" else f"v['{m.group(1)}']",
                              expression)
                self.compiled[key] = (names, compile(body, f"{cell_type}.{pin}", "eval"))
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const:"):
                values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                values[current] = self.leaf("port:" + current)
                stack.pop()
                continue
            cell_type = self.netlist.cells[instance]
            compiled = None if self.netlist.sequential(instance) else self.function(cell_type, pin)
            if compiled is None:
                values[current] = self.leaf(f"reg:{instance}:{pin}")
                stack.pop()
                continue
            names, code = compiled
            pins = self.netlist.pins[instance]
            missing = [pins[name] for name in names if pins.get(name) not in values]
            if any(name not in pins for name in names):
                raise SystemExit(f"eco-netlist: {instance} ({cell_type}) has no net on an input of {pin}")
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: values[pins[name]] for name in names}
            values[current] = eval(code, {"M": self.mask}, {"v": inputs}) & self.mask
            stack.pop()
        return values[net]


def tcl_name(name):
    if re.search(r"[{}\\\s]", name):
        raise SystemExit(f"eco-netlist: name {name} cannot be quoted")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    args = parser.parse_args()

    outputs = read_output_pins(args.lib_dir)
    functions = read_functions(args.lib_dir)
    new = Netlist(args.new_synth)
    routed = Netlist(args.routed)
    for netlist in (new, routed):
        netlist.index(outputs)
    print(f"eco-netlist: new netlist {len(new.cells)} cells, routed {len(routed.cells)}")

    held = {}
    for word in args.hold:
        port, value = word.split("=")
        held["port:" + port] = int(value)
    new_values = Simulation(new, outputs, functions, args.patterns, held)
    routed_values = Simulation(routed, outputs, functions, args.patterns, held)
    mask = new_values.mask

    # Compare the register inputs and output ports of both netlists
    new_registers = {i for i in new.cells if new.sequential(i)}
    routed_registers = {i for i in routed.cells if routed.sequential(i)}
    added = sorted(new_registers - routed_registers)
    changed_pins = []
    for instance in sorted(new_registers & routed_registers):
        for pin, net in sorted(new.pins[instance].items()):
            if pin in outputs[new.cells[instance]] or pin in CLOCK_PINS:
                continue
            routed_net = routed.pins[instance].get(pin)
            if routed_net is None:
                raise SystemExit(f"eco-netlist: register {instance} has no pin {pin} in the routed design")
            if new_values.of(net) != routed_values.of(routed_net):
                changed_pins.append((instance, pin))
    changed_ports = [port for port in sorted(new.outputs)
                     if new_values.of(new.resolve(port)) != routed_values.of(routed.resolve(port))
                     and not port.startswith("scan_out")]
    if changed_ports:
        raise SystemExit(f"eco-netlist: output ports with new logic, not handled: {changed_ports[:5]}")

    # Nets of the routed design by their values, leaving out values too rare to tell functions apart
    def telling(value):
        ones = bin(value).count("1")
        return 16 <= ones <= args.patterns - 16

    by_value = {}
    for net in sorted(routed.driver):
        instance, pin = routed.driver[net]
        if instance != "port" and routed.cells[instance].startswith(("TAPCELL", "FILLER")):
            continue
        value = routed_values.of(net)
        if telling(value):
            by_value.setdefault(value, net)

    # Register outputs in the routed design
    routed_output = {}
    for net, (instance, pin) in routed.driver.items():
        if instance != "port":
            routed_output[(instance, pin)] = net

    lines = []
    created_cells = []
    created_nets = []
    realized = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def add_cell(cell_type, connections):
        cell = fresh("cell")
        lines.append(f"eco_cell {tcl_name(cell)} {cell_type}")
        created_cells.append((cell, cell_type))
        for pin, net in connections:
            lines.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}")
        return cell

    def add_net():
        net = fresh("net")
        lines.append(f"eco_net {tcl_name(net)}")
        created_nets.append(net)
        return net

    inverted = {}

    def realize(net):
        """The routed design's net for a net of the new netlist, with new cells where none exists."""
        order = [net]
        while order:
            current = order[-1]
            if current in realized:
                order.pop()
                continue
            if current.startswith("const:"):
                tie_net = add_net()
                if current.endswith("1"):
                    add_cell("TIEHIx1_ASAP7_75t_R", [("H", tie_net)])
                else:
                    add_cell("TIELOx1_ASAP7_75t_R", [("L", tie_net)])
                realized[current] = tie_net
                order.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco-netlist: net {current} of the new netlist has no driver")
            instance, pin = driver
            if instance == "port":
                realized[current] = current
                order.pop()
                continue
            if new.sequential(instance):
                key = (instance, pin)
                if instance in routed_registers:
                    if key not in routed_output:
                        raise SystemExit(f"eco-netlist: register {instance} pin {pin} drives nothing in the routed design")
                    realized[current] = routed_output[key]
                else:
                    realized[current] = added_output[key]
                order.pop()
                continue
            value = new_values.of(current)
            if value in by_value:
                realized[current] = by_value[value]
                order.pop()
                continue
            if (value ^ mask) in by_value:
                source = by_value[value ^ mask]
                if source not in inverted:
                    inverted_net = add_net()
                    add_cell("INVx1_ASAP7_75t_R", [("A", source), ("Y", inverted_net)])
                    inverted[source] = inverted_net
                realized[current] = inverted[source]
                order.pop()
                continue
            cell_type = new.cells[instance]
            inputs = [(p, n) for p, n in sorted(new.pins[instance].items()) if p not in outputs[cell_type]]
            missing = [n for _, n in inputs if n not in realized]
            if missing:
                order.extend(missing)
                continue
            connections = [(input_pin, realized[input_net]) for input_pin, input_net in inputs]
            for output_pin, output_net in sorted(new.pins[instance].items()):
                if output_pin in outputs[cell_type]:
                    routed_net = add_net()
                    connections.append((output_pin, routed_net))
                    realized[output_net] = routed_net
            add_cell(cell_type, connections)
            order.pop()
        return realized[net]

    # Create the new registers first, with their output nets, so that cones can reach them
    added_output = {}
    for instance in added:
        cell_type = new.cells[instance]
        lines.append(f"eco_cell {tcl_name(instance)} {cell_type}")
        created_cells.append((instance, cell_type))
        for pin, net in sorted(new.pins[instance].items()):
            if pin in outputs[cell_type]:
                routed_net = add_net()
                lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(routed_net)}")
                added_output[(instance, pin)] = routed_net

    # Feed each changed register pin from its new cone
    for instance, pin in changed_pins:
        net = realize(new.pins[instance][pin])
        lines.append(f"eco_rewire {tcl_name(instance)} {pin} {tcl_name(net)}")

    # Connect the new registers; a clock pin takes the leaf clock net of the register nearest in name on the same clock
    for instance in added:
        cell_type = new.cells[instance]
        for pin, net in sorted(new.pins[instance].items()):
            if pin in outputs[cell_type]:
                continue
            if pin in CLOCK_PINS:
                clock_value = new_values.of(net)
                peers = [other for other in new_registers & routed_registers
                         if "CLK" in new.pins[other] and new_values.of(new.pins[other]["CLK"]) == clock_value]
                if not peers:
                    raise SystemExit(f"eco-netlist: no register shares the clock of {instance}")
                peer = min(peers, key=lambda other: (-len(os.path.commonprefix([other, instance])), other))
                lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(routed.pins[peer]['CLK'])}")
                lines.append(f"eco_near {tcl_name(instance)} {tcl_name(peer)}")
                continue
            lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(realize(net))}")

    # Write the edits and the report
    Path(args.tcl).write_text(
        "# Generated by scripts/eco_netlist.py from the new synthesized netlist and the routed one; do not edit\n"
        + "\n".join(lines) + "\n")
    types = defaultdict(int)
    for _, cell_type in created_cells:
        types[cell_type] += 1
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/eco_netlist.py\n")
        report.write(f"patterns {args.patterns}\n")
        report.write(f"changed register pins {len(changed_pins)}\n")
        report.write(f"added registers {len(added)}\n")
        report.write(f"new cells {len(created_cells)}\n")
        report.write(f"new nets {len(created_nets)}\n")
        for instance in added:
            report.write(f"added register {instance} {new.cells[instance]}\n")
        for instance, pin in changed_pins:
            report.write(f"changed {instance} {pin}\n")
        for cell_type, count in sorted(types.items()):
            report.write(f"new cell type {cell_type} {count}\n")
    print(f"eco-netlist: {len(changed_pins)} register pins with new logic, {len(added)} new registers, "
          f"{len(created_cells)} new cells, {len(created_nets)} new nets")


if __name__ == "__main__":
    sys.exit(main())
