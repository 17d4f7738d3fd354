#!/usr/bin/env python3
# Muxed video clock finder

import argparse
import re
import sys

MUX_OUTPUT = re.compile(r"u_clocks[./]u_mux[./]u_or$")
OUTPUT_PIN = "Y"


def module_text(path, name):
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"muxsim: no module {name} in {path}")
    return match.group(1)


def instances(body):
    """Cell, instance name and connections of every instance statement"""
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body):
        yield match.group(1), match.group(2).lstrip("\\"), match.group(3)


def connection(pins, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
    return match.group(1).strip() if match else None


def reference(name):
    """A net name as it can follow a hierarchical path"""
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("head", help="placed netlist of mvc_head")
    parser.add_argument("top", help="placed netlist of mvc_top")
    parser.add_argument("--include", required=True, help="probe assignments to write")
    args = parser.parse_args()

    # Find the mux's OR cell and the net on its output
    found = [(cell, name, pins) for cell, name, pins in instances(module_text(args.head, "mvc_head"))
             if MUX_OUTPUT.search(name)]
    if len(found) != 1:
        sys.exit(f"muxsim: {len(found)} instances named like u_clocks/u_mux/u_or in {args.head}, expected one")
    cell, name, pins = found[0]
    net = connection(pins, OUTPUT_PIN)
    if not net:
        sys.exit(f"muxsim: {name} ({cell}) has no connection on pin {OUTPUT_PIN}")
    print(f"muxsim: muxed clock is net {net} on {name}/{OUTPUT_PIN} ({cell})")

    # Find the heads in the top
    heads = sorted((name for cell, name, pins in instances(module_text(args.top, "mvc_top")) if cell == "mvc_head"),
                   key=lambda name: int(re.sub(r"\D", "", name) or -1))
    if len(heads) != 4:
        sys.exit(f"muxsim: {len(heads)} instances of mvc_head in {args.top}, expected four")

    with open(args.include, "w") as probes:
        for index, head in enumerate(heads):
            print(f"muxsim: head {index} is {head}")
            probes.write(f"assign muxed_clock[{index}] = dut.{reference(head)}.{reference(net)};\n")


if __name__ == "__main__":
    main()
