#!/usr/bin/env python3
# Flat slack against each level's own figures

import glob
import json
import os
import re
import sys


def signoff_figures(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return json.load(stream).get("figures", {})


# Worst setup and hold slack over every mode and corner, from the last figures of the flow's finishing log
def flow_figures(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        text = stream.read()
    setup = re.findall(r"^worst slack max (-?[0-9.]+)", text, re.M)
    hold = re.findall(r"^worst slack min (-?[0-9.]+)", text, re.M)
    if not setup or not hold:
        return None
    return {"setup": float(setup[-1]), "hold": float(hold[-1])}


def own(found, check, mode, corner):
    if found is None:
        return "no report"
    value = found.get("%s_slack_%s_%s_ns" % (check, mode, corner))
    return "%.1f" % (1000 * value) if value is not None else "no figure"


def main():
    work, top_report, head_report, top_log, head_log = sys.argv[1:6]
    top = signoff_figures(top_report)
    head = signoff_figures(head_report)
    rows = {}
    for path in sorted(glob.glob(os.path.join(work, "*.tsv"))):
        with open(path) as stream:
            for line in stream:
                check, mode, corner, kind, slack, _ = line.rstrip("\n").split("\t")
                rows.setdefault((check, mode, corner), {})[kind] = slack

    # Each mode and corner against the sign-off figures
    print("flat timing: slack in ps, flat against each level's own sign-off")
    print("%-6s %-6s %-6s %9s %11s %11s %9s %9s %9s" % (
        "check", "mode", "corner", "flat", "head flat", "head own", "across", "top flat", "top own"))
    for (check, mode, corner), kinds in sorted(rows.items()):
        tag = {"slow": "SS", "fast": "FF"}[corner]
        print("%-6s %-6s %-6s %9s %11s %11s %9s %9s %9s" % (
            check, mode, corner, kinds.get("all", "-"), kinds.get("inside a head", "-"), own(head, check, mode, tag),
            kinds.get("across a head's edge", "-"), kinds.get("top", "-"), own(top, check, mode, tag)))

    # Worst over every mode and corner against the flow's own last figures
    print("flat timing: worst slack in ps over every mode and corner, flat against the flow's own figures")
    for level, kind, log in (("mvc_head", "inside a head", head_log), ("mvc_top", "top", top_log)):
        flow = flow_figures(log)
        for check in ("setup", "hold"):
            flat = [float(kinds[kind]) for (name, _, _), kinds in rows.items() if name == check and kind in kinds]
            print("  %-8s %-5s flat %9s   flow %9s" % (level, check, "%.1f" % min(flat) if flat else "-",
                                                     "%.1f" % flow[check] if flow else "no log"))


if __name__ == "__main__":
    main()
