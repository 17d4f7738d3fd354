#!/usr/bin/env python3
# Floorplan, threshold and layer targets of the routed levels

import argparse
import glob
import os
import re
import sys
import time

START_UTILIZATION = 58.0
START_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 28.0
HEADS = 4
TOP_LAYERS = {"mvc_head": 6, "mvc_top": 7}
SUPPLY_LAYERS = {"mvc_head": 6, "mvc_top": 9}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


def stamp(path):
    print("targets: reading %s of %s" % (path, time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))))


# Sizes of the standard cells and macros in the LEF files, in microns
def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return found.group(1) if found else ""


# Rows, components and the layers of the routing in a DEF file
def read_def(path):
    stamp(path)
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"rows": 0.0, "row_height": None, "components": []}
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        count_x, count_y, step_x = int(match.group(4)), int(match.group(5)), int(match.group(6))
        design["rows"] += count_x * count_y * step_x / dbu
    place = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"^\s*-\s+(\S+)\s+(\S+)", statement, re.M)
        if not match:
            continue
        at = place.search(statement)
        x, y, orient = (int(at.group(1)) / dbu, int(at.group(2)) / dbu, at.group(3)) if at else (None, None, None)
        design["components"].append((match.group(1), match.group(2), x, y, orient))
    design["signal_layers"] = layers_of(section(text, "NETS"))
    design["supply_layers"] = layers_of(section(text, "SPECIALNETS"))
    design["pin_layers"] = set()
    for statement in section(text, "PINS").split(";"):
        layers = set(int(layer) for layer in re.findall(r"\+\s+LAYER\s+M(\d+)", statement))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            design["supply_layers"] |= layers
        else:
            design["pin_layers"] |= layers
    return design


# Metal layers that wires and vias touch, by number
def layers_of(text):
    layers = set(int(layer) for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+M(\d+)", text))
    for lower, upper in set(re.findall(r"\bVIA(\d)(\d)\b", text)):
        layers.update((int(lower), int(upper)))
    return layers


def utilization(design, sizes, row_height):
    cell_area = 0.0
    for _, master, _, _, _ in design["components"]:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if height <= row_height + 0.01:
            cell_area += width * height
    return 100.0 * cell_area / (design["rows"] * row_height)


# Logic cells of a netlist by threshold, from the master's suffix
def count_thresholds(path):
    stamp(path)
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(\S+)_ASAP7_75t_(R|L|SL)\s", line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the routed levels to the floorplan, threshold and layer targets.")
    parser.add_argument("--head-floorplan", required=True)
    parser.add_argument("--head-def", required=True)
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--head-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--head-lef", required=True)
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*.lef")))
                           + sorted(glob.glob(os.path.join(platform, "fake*.lef"))) + [arguments.head_lef])
    row_height = 0.27
    check = Check()

    # Utilization of each level at the floorplan and after routing
    for level, start, final in (("mvc_head", arguments.head_floorplan, arguments.head_def),
                                ("mvc_top", arguments.top_floorplan, arguments.top_def)):
        first = utilization(read_def(start), sizes, row_height)
        routed = read_def(final)
        last = utilization(routed, sizes, row_height)
        if level == "mvc_head":
            check.expect(abs(first - START_UTILIZATION) <= START_TOLERANCE,
                         "%s utilization at the floorplan %.1f%% (target %.0f%% within %.0f points), %.1f%% routed"
                         % (level, first, START_UTILIZATION, START_TOLERANCE, last))
        else:
            print("note %s utilization of its rows %.1f%% at the floorplan, %.1f%% routed (no target)" % (level, first, last))

        # Routing layers of the level
        top_layer = max(routed["signal_layers"] | routed["pin_layers"], default=0)
        check.expect(top_layer and top_layer <= TOP_LAYERS[level],
                     "%s signal wires and pins on M%s (up to M%d)" % (
                         level, " M".join(str(layer) for layer in sorted(routed["signal_layers"] | routed["pin_layers"])),
                         TOP_LAYERS[level]))
        supply_top = max(routed["supply_layers"], default=0)
        check.expect(supply_top and supply_top <= SUPPLY_LAYERS[level],
                     "%s supply wires on M%s (up to M%d)" % (
                         level, " M".join(str(layer) for layer in sorted(routed["supply_layers"])), SUPPLY_LAYERS[level]))
        if level == "mvc_top":
            heads = sorted((component for component in routed["components"] if component[1] == "mvc_head"),
                           key=lambda component: component[2])

    # Channels between the heads, west to east
    width = sizes["mvc_head"][0]
    channels = [heads[index + 1][2] - (heads[index][2] + width) for index in range(len(heads) - 1)]
    check.expect(len(heads) == HEADS and all(0.0 <= channel < CHANNEL_LIMIT for channel in channels),
                 "%d heads, channels between them %s um (under %.0f um)" % (
                     len(heads), " ".join("%.2f" % channel for channel in channels) or "none", CHANNEL_LIMIT))

    # Share of SLVT cells per level and for the whole design, each head counted four times
    head = count_thresholds(arguments.head_netlist)
    top = count_thresholds(arguments.top_netlist)
    for level, counts in (("mvc_head", head), ("mvc_top", top)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 100.0
        check.expect(total and share <= SLVT_LIMIT, "%s SLVT %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d; at most %.0f%%)" % (
            level, share, total, counts["R"], counts["L"], counts["SL"], SLVT_LIMIT))
    slvt = top["SL"] + HEADS * head["SL"]
    total = sum(top.values()) + HEADS * sum(head.values())
    share = 100.0 * slvt / total if total else 100.0
    check.expect(total and share <= SLVT_LIMIT, "whole design SLVT %.1f%% of %d cells (%d SLVT, heads counted %d times)" % (
        share, total, slvt, HEADS))

    print("targets: %s, %d failed" % ("FAIL" if check.failures else "PASS", check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
