#!/usr/bin/env python3
# Hand-off views as an integrator reads them

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

LEVELS = ["mvc_head", "mvc_top"]
MODES = ["uhd", "hd", "shift"]
CORNERS = ["ss", "tt", "ff"]
SESSION_SECONDS = 900

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="hand-off folder")
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, with LEVEL/report.json")
parser.add_argument("--pnr", required=True, help="command that runs a timing script")
parser.add_argument("--work", required=True, help="folder for the session logs")
arguments = parser.parse_args()
views = pathlib.Path(arguments.views)
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
results = []


def judge(item, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)


# Check the constraints for helper calls and port budgets without a number
def check_constraints(level):
    for mode in MODES:
        path = views / f"{level}_{mode}.sdc"
        if not path.is_file():
            judge(f"sdc/{level}/{mode}", False, f"{path} is missing")
            continue
        text = path.read_text()
        calls = re.findall(r"^\s*source\s.*$|at_mean_arrival|mean_clock_arrival|clock_arrival::", text, re.M)
        delays = re.findall(r"^set_(?:input|output)_delay .*$", text, re.M)
        unresolved = [line for line in delays if not re.match(r"^set_(input|output)_delay -?[0-9.]+ ", line)]
        judge(f"sdc/{level}/{mode}", not calls and not unresolved and delays,
              f"{len(delays)} port delays, {len(unresolved)} without a number, {len(calls)} helper calls")


# Time each mode and corner in a session of its own, against the level's sign-off figures within 2% of the
# core period
line_pattern = re.compile(r"^views: (\w+) (\w+) (unmatched|unloaded|held|unconstrained|setup) (.*)$", re.M)


def check_timing(level):
    report_path = pathlib.Path(arguments.signoff) / level / "report.json"
    try:
        figures = json.loads(report_path.read_text()).get("figures", {})
    except (OSError, ValueError) as error:
        judge(f"signoff/{level}", False, f"{report_path} can't be read: {error}")
        return
    if "period_ns" not in figures:
        judge(f"signoff/{level}", False, f"no period_ns in {report_path}")
        return
    tolerance = 0.02 * figures["period_ns"] * 1000.0
    print(f"views: {level} tolerance {tolerance:.1f} ps, 2% of the {figures['period_ns']} ns period", flush=True)
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}/{mode}/{corner.upper()}"
            log = work / f"time_{level}_{mode}_{corner}.log"
            print(f"views: timing {name}, log in {log}", flush=True)
            environment = dict(os.environ, VIEWS=str(views), LEVEL=level, MODE=mode, CORNER=corner)
            command = shlex.split(arguments.pnr) + ["tests/handoff/time_views.tcl"]
            try:
                with open(log, "w") as stream:
                    status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                            timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "a time-out"
            found = {kind: value for _, _, kind, value in line_pattern.findall(log.read_text())}
            if status != 0 or len(found) != 5:
                judge(f"timing/{name}", False, f"the session ended with {status} and gave {len(found)} of 5 results")
                continue
            judge(f"objects/{name}", found["unmatched"] == "0", f"{found['unmatched']} unmatched names in the SDC")
            count, _, listed = found["unconstrained"].partition(" ")
            notes = (f"; left out: {found['unloaded'].split()[0]} inputs that drive nothing, "
                     f"{found['held'].split()[0]} held pins")
            judge(f"constrained/{name}", count == "0", f"{count} unconstrained endpoints {listed}".rstrip() + notes)
            setup, hold = (float(value) for value in re.findall(r"-?[0-9.]+", found["setup"]))
            for check, slack in (("setup", setup), ("hold", hold)):
                key = f"{check}_slack_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    judge(f"{check}/{name}", False, f"no {key} in {report_path}")
                    continue
                reference = figures[key] * 1000.0
                judge(f"{check}/{name}", abs(slack - reference) <= tolerance,
                      f"{slack:.1f} ps against sign-off's {reference:.1f} ps")


# Read the abstract, the netlist's ports and the GDS
def read_lef(path, macro):
    pins = {}
    size = None
    pin = None
    layer = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
    return size, pins


def read_ports(path, module):
    text = path.read_text()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    ports = {}
    for direction, left, right, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body.group(1) if body else "", re.M):
        for name in (name.strip() for name in names.split(",")):
            if left:
                low, high = sorted((int(left), int(right)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


def read_gds(path, cell):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.cell(cell)
    if top is None:
        return None, []
    box = top.bbox()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, info.layer, text.x * layout.dbu, text.y * layout.dbu))
    outline = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
    return outline, labels


# A label must lie on a shape of its pin, on the GDS layer of that shape's metal (Mn on layer 10n from M2 up)
def on_pin(label, pins):
    name, layer, x, y = label
    for metal, left, bottom, right, top in pins.get(name, {"rects": []})["rects"]:
        if int(metal[1:]) * 10 == layer and left <= x <= right and bottom <= y <= top:
            return True
    return False


# Compare a level's abstract with its netlist and with its cell in the top's GDS: the top's supply pins lie on M9,
# the head's on the M6 straps that the top's grid joins
def check_abstract(level, supply_layer):
    print(f"views: reading {level}.lef, {level}.v and cell {level} of mvc_top.gds", flush=True)
    size, pins = read_lef(views / f"{level}.lef", level)
    ports = read_ports(views / f"{level}.v", level)
    outline, labels = read_gds(views / "mvc_top.gds", level)

    if size is None or outline is None:
        judge(f"outline/{level}", False, f"no size in {level}.lef ({size}) or no cell {level} in mvc_top.gds ({outline})")
    else:
        matches = max(abs(a - b) for a, b in zip((0.0, 0.0, *size), outline)) <= 0.001
        judge(f"outline/{level}", matches, f"LEF {size[0]} x {size[1]} um, GDS box {outline}")

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = {name: sorted({rect[0] for rect in pin["rects"]}) for name, pin in supplies.items()}
    judge(f"supplies/{level}",
          sorted(supplies) == ["VDD", "VSS"] and all(value == [supply_layer] for value in layers.values()),
          f"supply pins {layers}")

    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals)
                    if directions.get(signals[name]["direction"]) != ports[name])
    judge(f"pins/{level}/netlist", ports and not missing and not extra and not turned,
          f"{len(signals)} signal pins, {len(ports)} ports; missing {missing[:5]}, extra {extra[:5]}, "
          f"other direction {turned[:5]}")

    named = {label[0] for label in labels}
    astray = [label[0] for label in labels if not on_pin(label, pins)]
    judge(f"pins/{level}/gds", named == set(pins) and not astray,
          f"{len(labels)} labels in the GDS for {len(pins)} LEF pins; unlabelled {sorted(set(pins) - named)[:5]}, "
          f"not on their pin {astray[:5]}")


# Compare each timing model's pins with its level's netlist ports, and count the arcs that scan_clk clocks: the
# head's views, which serve every mode, and the top's shift models need them; the top's main models have none,
# since that mode holds scan_clk at 0
def read_model(path):
    pins = {}
    scan_arcs = 0
    pin = None
    for line in path.read_text().splitlines():
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"^\s*direction : (\w+);", line)
        if match and pin is not None:
            pins.setdefault(pin, match.group(1))
        if re.match(r'^\s*related_pin : "scan_clk";', line):
            scan_arcs += 1
    return pins, scan_arcs


def check_models(level, names):
    ports = read_ports(views / f"{level}.v", level)
    for name, shift in names:
        path = views / f"{name}.lib"
        if not path.is_file():
            judge(f"model/{name}", False, f"{path} is missing")
            continue
        pins, scan_arcs = read_model(path)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
        arcs = scan_arcs > 0 if shift else True
        judge(f"model/{name}", ports and not missing and not extra and not turned and arcs,
              f"{len(pins)} pins, {len(ports)} ports; missing {missing[:5]}, extra {extra[:5]}, "
              f"other direction {turned[:5]}; {scan_arcs} arcs clocked by scan_clk")


for level in LEVELS:
    check_constraints(level)
    check_timing(level)
check_abstract("mvc_head", "M6")
check_abstract("mvc_top", "M9")
check_models("mvc_head", [(f"mvc_head_{corner}", True) for corner in CORNERS])
check_models("mvc_top", [(f"mvc_top_{corner}", False) for corner in CORNERS]
             + [(f"mvc_top_shift_{corner}", True) for corner in CORNERS])

failed = results.count(False)
print(f"views: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
