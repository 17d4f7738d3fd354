#!/usr/bin/env python3
# Path and cell records of the routed levels

import argparse
import collections
import csv
import hashlib
import json
import pathlib
import re
import sys

# Cells of the layout by master, and cells added by each flow stage by the names it gives
LAYOUT_CLASSES = [
    ("fill and decap", r"^(FILLER|DECAP)"),
    ("taps", r"^TAPCELL"),
    ("macros", r"^(mvc_head|fakeram|fakeregfile)"),
]
FLOW_CLASSES = [
    ("hold buffers", r"^hold\d+$"),
    ("repeaters and timing buffers", r"^(rebuffer|load_slew|max_length|max_cap|fanout|wire|split|clone)\d+$"),
    ("clock tree cells", r"^(clkbuf_|clkload|clock_leaf_|clock_macro_|clone_\d+_|clkgate_enable|[A-Za-z_]*clk[A-Za-z_]*_pad_)"),
    ("port buffers", r"^(input|output)\d+$"),
    ("tie cells", None),
]


def classify(name, master, synthesized):
    for label, pattern in LAYOUT_CLASSES:
        if re.search(pattern, master):
            return label
    if name in synthesized or name.startswith("scan_lockup_"):
        return "logic"
    for label, pattern in FLOW_CLASSES:
        if pattern and re.search(pattern, name):
            return label
    # Tie cells are named after their loads, so they are known by master
    if re.search(r"^TIE(HI|LO)", master):
        return "tie cells"
    return "other"


def def_components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        sys.exit(f"records: no components in {path}")
    return cells


def netlist_cells(path):
    pattern = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s+\($")
    names = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        sys.exit(f"records: no cells in {path}")
    return names


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--paths", nargs="+", required=True, help="TSV files of the timing sessions")
parser.add_argument("--cells", action="append", required=True, help="LEVEL=ROUTED_DEF:SYNTH_NETLIST")
parser.add_argument("--signoff", action="append", required=True, help="LEVEL=REPORT of the run whose parasitics were read")
arguments = parser.parse_args()

# Fail where the sign-off parasitics belong to another layout than the routed DEF
layouts = dict(pair.split("=", 1) for pair in arguments.cells)
for pair in arguments.signoff:
    level, report = pair.split("=", 1)
    routed_def = layouts[level].split(":")[0]
    judged = [digest for name, digest in json.loads(pathlib.Path(report).read_text())["inputs"].items()
              if name.endswith(f"{level}/final.def")]
    digest = hashlib.sha256(pathlib.Path(routed_def).read_bytes()).hexdigest()
    if judged != [digest]:
        sys.exit(f"records: the sign-off run of {report} extracted another layout than {routed_def}")
    print(f"records: the sign-off parasitics of {level} belong to {routed_def}")

lines = ["Worst paths and cells of the routed levels", "=" * 42, "",
         "Slacks are in ps, timed by the router's timer on the routed databases with the sign-off parasitics.",
         "Where a port budget counts from a register's clock pin, this timer takes that register's early arrival",
         "for setup, and sign-off its late one, so output paths can read worse here than in sign-off's reports.", ""]

# Tabulate the paths of each level, check, mode and corner
groups = collections.OrderedDict()
for path in arguments.paths:
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if len(rows) != 10 or any(len(row) != 10 for row in rows):
        sys.exit(f"records: {path} holds {len(rows)} paths, not 10 complete lines")
    level, check, mode, corner = rows[0][:4]
    groups[(level, check, mode, corner)] = rows
for (level, check, mode, corner), rows in groups.items():
    title = f"{level}, {check} at {corner.upper()} in {mode}"
    lines += [title, "-" * len(title), ""]
    lines += table(["rank", "slack", "start unit", "startpoint", "end unit", "endpoint"],
                   [[row[4], row[5], row[7], row[6], row[9], row[8]] for row in rows])
    print(f"records: {title}, worst {rows[0][5]} ps")

# Count the cells of each routed level by the stage that placed them, against its synthesized netlist
for pair in arguments.cells:
    level, files = pair.split("=", 1)
    routed_def, synth_netlist = files.split(":")
    routed = def_components(routed_def)
    synthesized = netlist_cells(synth_netlist)
    counts = collections.Counter()
    others = []
    for name, master in routed.items():
        label = classify(name, master, synthesized)
        counts[label] += 1
        if label == "other":
            others.append(name)
    macros = [name for name, master in synthesized.items() if re.search(LAYOUT_CLASSES[2][1], master)]
    cells = [name for name in synthesized if name not in macros]
    kept = sum(1 for name in cells if name in routed)
    title = f"Cells of {level}"
    lines += [title, "-" * len(title), ""]
    labels = [label for label, _ in FLOW_CLASSES] + ["logic"] + (["other"] if counts["other"] else [])
    rows = [[label, counts[label]] for label in labels]
    placed = sum(count for label, count in rows)
    rows += [["standard cells, without taps and fill", placed], ["macros", counts["macros"]],
             ["taps", counts["taps"]], ["fill and decap", counts["fill and decap"]]]
    lines += table(["class", "cells"], rows)
    lines += [f"Synthesis gave {len(cells)} standard cells and {len(macros)} macros. Of these cells, {kept} stand "
              f"in the routed netlist under their own names, and {len(cells) - kept} were removed. Logic counts "
              f"them with the scan lockup latches, which the scan stage adds.", ""]
    if others:
        lines += ["Cells of no known class: " + ", ".join(sorted(others)[:10]), ""]
    print(f"records: {level} {placed} standard cells against {len(cells)} after synthesis, "
          + ", ".join(f"{label} {count}" for label, count in rows[:len(labels)]))

pathlib.Path(arguments.out).write_text("\n".join(lines))
print(f"records: wrote {arguments.out}")
