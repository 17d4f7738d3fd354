#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import os
import re
import sys


# Settings of the flow, as plain Tcl assignments
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+([A-Z_0-9]+)\s+(\{[^}]*\}|\S+)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                value = match.group(2)
                if value.startswith("{"):
                    value = value[1:-1] if "(" in value else value[1:-1].split()
                settings[match.group(1)] = value
    return settings


# Sizes of every macro in the LEF files, in microns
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


def plain(name):
    return name.replace("\\", "")


# Die, rows, components, pins and nets of a DEF file
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))

    def section(name):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        component = {"master": match.group(2), "x": 0.0, "y": 0.0, "orient": "N", "status": "UNPLACED"}
        if place:
            component.update({"status": place.group(1), "x": int(place.group(2)) / dbu,
                              "y": int(place.group(3)) / dbu, "orient": place.group(4)})
        design["components"][match.group(1)] = component
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        }
    for statement in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][match.group(1)] = terms
    for layer in re.findall(r"(?:ROUTED|FIXED|NEW)\s+(M\d)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


# Bounding box of a placed component, orientation included
def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(pin, die):
    tolerance = 0.2
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    return "inside"


def matching_pins(design, patterns):
    return [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def check_pin_side(check, design, patterns, edge, span=None, label=None):
    names = matching_pins(design, patterns)
    wrong = []
    for name in names:
        pin = design["pins"][name]
        if pin["x"] is None or pin_edge(pin, design["die"]) != edge:
            wrong.append(name)
        elif span and not (span[0] - 0.01 <= (pin["x"] if edge in ("north", "south") else pin["y"]) <= span[1] + 0.01):
            wrong.append(name)
    where = edge if not span else "%s %.1f-%.1f um" % (edge, span[0], span[1])
    check.expect(names and not wrong, "%s: %d pins on the %s edge%s" % (
        label or " ".join(patterns), len(names) - len(wrong), where,
        "" if not wrong else ", %d elsewhere (%s)" % (len(wrong), " ".join(wrong[:4]))))


# Standard-cell utilization of the rows
def check_utilization(check, design, sizes, target):
    row_area = 0.0
    for row in design["rows"]:
        row_area += (row[2] - row[0]) * 0.27
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        if height < 1.0:
            cell_area += width * height
    utilization = 100.0 * cell_area / row_area
    check.expect(abs(utilization - target) <= 3.0,
                 "utilization at the floorplan %.1f%% (target %s%%, cells %.0f um2, rows %.0f um2)" % (
                     utilization, target, cell_area, row_area))


# Every placed standard cell and row stays out of the macros and their halos
def check_halos(check, design, sizes, halo_x, halo_y):
    macros = [(name, component_box(component, sizes)) for name, component in design["components"].items()
              if component["master"] in sizes and sizes[component["master"]][1] > 1.0]
    keepouts = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)) for name, box in macros]
    intruders = 0
    for component in design["components"].values():
        if (component["master"] not in sizes or sizes[component["master"]][1] > 1.0
                or component["status"] == "UNPLACED"):
            continue
        box = component_box(component, sizes)
        if any(overlaps(box, keepout) for _, keepout in keepouts):
            intruders += 1
    rows_in = 0
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + 0.27)
        if any(overlaps(box, keepout) for _, keepout in keepouts):
            rows_in += 1
    check.expect(intruders == 0 and rows_in == 0,
                 "halos of %.1f x %.1f um around %d macros hold no cells (%d) and no rows (%d)" % (
                     halo_x, halo_y, len(macros), intruders, rows_in))


# Follow each chain from scan_in[k] through scan flops and lockup latches to scan_out[k], across repair buffers
def check_chains(check, design, chain_count, in_port, out_port, enable_port, sync_pattern, scan_prefix):
    components = design["components"]
    loads = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            loads.setdefault(net, []).append((component, pin))
            net_of[(component, pin)] = net

    def is_buffer(component):
        return re.match(r"(BUF|INV|HB)", components.get(component, {}).get("master", "")) is not None

    # Nets reached from a net through buffers and inverters
    def spread(net):
        reached = [net]
        index = 0
        while index < len(reached):
            for component, pin in loads.get(reached[index], []):
                if pin == "A" and is_buffer(component):
                    output = net_of.get((component, "Y"))
                    if output and output not in reached:
                        reached.append(output)
            index += 1
        return reached

    scan_flops = {name for name, component in components.items() if component["master"].startswith(scan_prefix)}
    if not any((name, "SI") in net_of for name in scan_flops):
        check.expect(False, "scan chains: no scan input is connected yet")
        return
    enable_nets = set(spread(design["pins"].get(enable_port, {}).get("net")))
    unenabled = [name for name in scan_flops if net_of.get((name, "SE")) not in enable_nets]
    check.expect(not unenabled, "scan enable reaches %d of %d scan flops" % (
        len(scan_flops) - len(unenabled), len(scan_flops)))
    seen = set()
    for index in range(chain_count):
        start = design["pins"].get("%s[%d]" % (in_port, index))
        end = design["pins"].get("%s[%d]" % (out_port, index))
        if not start or not end:
            check.expect(False, "scan chain %d: ports missing" % index)
            continue
        net = start["net"]
        length = 0
        lockups = 0
        last = None
        ok = False
        while net:
            reached = spread(net)
            elements = [(component, pin) for other in reached for component, pin in loads.get(other, [])
                        if (pin == "SI" and component in scan_flops)
                        or (pin == "D" and components.get(component, {}).get("master", "").startswith("DLL"))]
            if not elements and end["net"] in reached:
                ok = True
                break
            if len(elements) != 1 or elements[0][0] in seen:
                break
            component, pin = elements[0]
            seen.add(component)
            if pin == "D":
                lockups += 1
                net = net_of.get((component, "Q"))
            else:
                length += 1
                last = component
                net = net_of.get((component, "QN"))
        check.expect(ok and length > 0, "scan chain %d: %d flops and %d lockup latches from %s[%d] to %s[%d]" % (
            index, length, lockups, in_port, index, out_port, index))
        if last:
            check.expect(not re.search(sync_pattern, plain(last)),
                         "scan chain %d does not end on a synchroniser's first stage (%s)" % (index, plain(last)))
    missing = scan_flops - seen
    check.expect(not missing, "every scan flop is on a chain (%d left out)" % len(missing))


def check_head(check, settings, floorplan, placed, sizes):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M6", "signal routing ends at M6 (%s)" % settings.get("MAX_ROUTING_LAYER"))
    check.expect(settings.get("PDN_TOP_LAYER") == "M6", "power grid ends at M6 (%s)" % settings.get("PDN_TOP_LAYER"))
    check.expect(settings.get("CORE_UTILIZATION") == "58", "start utilization set to 58%% (%s)" % settings.get("CORE_UTILIZATION"))
    if floorplan:
        check_utilization(check, floorplan, sizes, 58.0)
        high = sorted(floorplan["special_layers"])[-1] if floorplan["special_layers"] else None
        check.expect(high == "M6", "highest power layer is M6 (%s)" % high)
    design = placed or floorplan
    check_pin_side(check, design, settings["PIN_GROUPS_SOUTH"], "south", label="video outputs")
    for group in settings["PIN_GROUPS_NORTH"]:
        check_pin_side(check, design, [group], "north")
    layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] == "SIGNAL"}
    check.expect(layers <= {"M2", "M3", "M4", "M5", "M6"}, "pins on %s" % " ".join(sorted(layers)))
    macros = [name for name, component in design["components"].items()
              if component["master"] in sizes and sizes[component["master"]][1] > 1.0]
    check.expect(not macros, "no macros in the head (%d)" % len(macros))
    if placed:
        check_chains(check, placed, int(settings["SCAN_CHAIN_COUNT"]), settings["SCAN_IN_PORT"],
                     settings["SCAN_OUT_PORT"], settings["SCAN_ENABLE_PORT"], settings["SCAN_SYNC_FIRST_STAGE"], "SDF")


def check_top(check, settings, floorplan, placed, sizes):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing ends at M7 (%s)" % settings.get("MAX_ROUTING_LAYER"))
    design = placed or floorplan
    if floorplan:
        high = sorted(floorplan["special_layers"])[-1] if floorplan["special_layers"] else None
        check.expect(high == "M9", "power grid reaches M9 (%s)" % high)
    components = design["components"]
    by_master = {}
    for name, component in components.items():
        by_master.setdefault(component["master"], []).append(name)

    # Heads on the south edge, west to east in name order, with narrow channels
    heads = sorted(by_master.get(settings["HEAD_CELL"], []), key=lambda name: plain(name))
    check.expect(len(heads) == 4, "four heads (%d)" % len(heads))
    boxes = [component_box(components[name], sizes) for name in heads]
    core_bottom = min(row[1] for row in design["rows"]) if design["rows"] else None
    lowest = min(box[1] for box in boxes) if boxes else None
    # A band of rows under the heads holds their video port buffers, so they stand up to 10 um above the die's edge.
    check.expect(boxes and all(abs(box[1] - lowest) < 0.01 for box in boxes) and lowest - design["die"][1] < 10.0,
                 "heads side by side on the south edge (lowest at %.2f um)" % (lowest or 0))
    check.expect(all(boxes[i][0] < boxes[i + 1][0] for i in range(len(boxes) - 1)), "heads in name order from west to east")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    check.expect(channels and all(0 <= channel < 12.0 for channel in channels),
                 "channels between heads under 12 um (%s)" % " ".join("%.2f" % channel for channel in channels))

    # Banks as mirrored pairs, banks h and h+4, pins facing a shared channel
    banks = {}
    for name in by_master.get(settings["BANK_CELL"], []):
        numbers = re.findall(r"\[(\d+)\\?\]", name)
        if numbers:
            banks[int(numbers[-1])] = name
    check.expect(sorted(banks) == list(range(8)), "eight line-buffer banks (%d)" % len(banks))
    for pair in range(4):
        if pair not in banks or pair + 4 not in banks:
            continue
        west = components[banks[pair]]
        east = components[banks[pair + 4]]
        west_box = component_box(west, sizes)
        east_box = component_box(east, sizes)
        channel = east_box[0] - west_box[2]
        check.expect(west["orient"] == "FN" and east["orient"] == "N" and abs(west["y"] - east["y"]) < 0.01
                     and channel >= float(settings["PAIR_CHANNEL_MIN"]) - 0.01,
                     "bank pair %d: bank %d mirrored (%s) and bank %d upright (%s), pins facing a %.2f um channel" % (
                         pair, pair, west["orient"], pair + 4, east["orient"], channel))

    # West column: the font on the west edge, pins facing east, with the stores
    for master in (settings["FONT_CELL"], settings["LABEL_CELL"], settings["DESC_CELL"]):
        for name in by_master.get(master, []):
            box = component_box(components[name], sizes)
            check.expect(box[2] < min(component_box(components[bank], sizes)[0] for bank in banks.values()),
                         "%s lies in the west column (x %.2f to %.2f um)" % (plain(name), box[0], box[2]))
    core_left = design["die"][0] + float(settings["CORE_MARGIN"])
    for name in by_master.get(settings["FONT_CELL"], []):
        box = component_box(components[name], sizes)
        check.expect(components[name]["orient"] == "FN" and abs(box[0] - core_left) < 0.1,
                     "font mirrored against the west core edge, pins facing east (%s at %.2f um)" % (
                         components[name]["orient"], box[0]))

    check_halos(check, design, sizes, float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"]))

    # Pin sides by interface
    die = design["die"]
    strip = float(settings["NORTH_STRIP_HEIGHT"])
    core_top = max(row[1] for row in design["rows"]) + 0.27 if design["rows"] else die[3]
    check_pin_side(check, design, settings["PIN_NORTH"], "north", label="ingress, clocks and test")
    check_pin_side(check, design, settings["PIN_STRIP_WEST"], "west", span=(core_top - strip, core_top))
    check_pin_side(check, design, settings["PIN_EAST"], "east", span=(core_top - strip, core_top))
    check_pin_side(check, design, settings["PIN_WEST"], "west")
    for index, (name, box) in enumerate(zip(heads, boxes)):
        check_pin_side(check, design, ["video%d_*" % index], "south", span=(box[0], box[2]))
    layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] == "SIGNAL"}
    check.expect(layers <= {"M2", "M3", "M4", "M5", "M6", "M7"}, "pins on %s" % " ".join(sorted(layers)))
    if placed:
        check_chains(check, placed, int(settings["SCAN_CHAIN_COUNT"]), settings["SCAN_IN_PORT"],
                     settings["SCAN_OUT_PORT"], settings["SCAN_ENABLE_PORT"], settings["SCAN_SYNC_FIRST_STAGE"], "SDF")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's layout to its floorplan and scan plan.")
    parser.add_argument("level", choices=["mvc_head", "mvc_top"])
    parser.add_argument("--floorplan", help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--settings", help="flow settings, by default the level's")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (the head's abstract at the top)")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = read_settings(arguments.settings or os.path.join(root, "flow", arguments.level, "settings.tcl"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*.lef")))
                           + sorted(glob.glob(os.path.join(platform, "fake*.lef"))) + arguments.lef)
    print("check: reading layouts of %s" % arguments.level)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
    placed = read_def(arguments.placed) if arguments.placed else None
    if not floorplan and not placed:
        parser.error("give --floorplan, --placed or both")
    check = Check()
    if arguments.level == "mvc_head":
        check_head(check, settings, floorplan, placed, sizes)
    else:
        check_top(check, settings, floorplan, placed, sizes)
    print("check: %s, %d failed" % ("FAIL" if check.failures else "PASS", check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
