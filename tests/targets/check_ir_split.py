#!/usr/bin/env python3
# Split of the static IR drop between the levels

import argparse
import json
import os
import re
import sys
import time

TOP_LIMIT = 2.0
HEAD_LIMIT = 1.0
RAIL_LIMIT = 3.0


# Drop of each rail in percent, from the items of a sign-off report's ir check
def read_drops(level, path):
    if not os.path.isfile(path):
        print("FAIL %s: no sign-off report at %s" % (level, path))
        return None
    print("ir split: reading %s of %s" % (path, time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))))
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        print("FAIL %s: the report has no ir check (not run: %s)" % (level, "ir" in report.get("not_run", [])))
        return None
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if item["status"] == "error" or not value:
            print("FAIL %s %s: no drop in the report (%s)" % (level, rail, item.get("text", "")))
            return None
        drops[rail] = float(value.group(1))
    if not drops:
        print("FAIL %s: the ir check names no rail (status %s)" % (level, check.get("status")))
        return None
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - max(drops.values())) > 1e-3:
        print("FAIL %s: the figure ir_drop_pct (%s) is not the worst rail's drop" % (level, figure))
        return None
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold each level's static IR drop to its share of the rail's budget.")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--head", required=True, help="sign-off report of the head")
    arguments = parser.parse_args()
    failures = 0
    top = read_drops("mvc_top", arguments.top)
    head = read_drops("mvc_head", arguments.head)
    if top is None or head is None:
        print("ir split: FAIL, a level's drop is missing")
        return 1

    # Judge each rail at each level and the sum along the path to a head's cells
    for rail in sorted(set(top) | set(head)):
        if rail not in top or rail not in head:
            print("FAIL %s: measured only in %s" % (rail, "mvc_top" if rail in top else "mvc_head"))
            failures += 1
            continue
        total = top[rail] + head[rail]
        for ok, text in ((top[rail] <= TOP_LIMIT, "%s at the top %.3f%% (at most %.0f%%)" % (rail, top[rail], TOP_LIMIT)),
                         (head[rail] <= HEAD_LIMIT, "%s in each head %.3f%% (at most %.0f%%)" % (rail, head[rail], HEAD_LIMIT)),
                         (total <= RAIL_LIMIT, "%s top and head together %.3f%% (at most %.0f%%)" % (rail, total, RAIL_LIMIT))):
            print(("PASS " if ok else "FAIL ") + text)
            failures += not ok
    print("ir split: %s, %d failed" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
