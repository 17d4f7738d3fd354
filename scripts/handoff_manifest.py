#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.rstrip()


# Find the sign-off run of a level and tell whether it judged this layout
def signoff_line(level, folder, source):
    report = folder / level / "report.json"
    if not report.is_file():
        return False, f"{level}: no sign-off run found in {folder / level}"
    data = json.loads(report.read_text())
    date = datetime.datetime.fromtimestamp(report.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    judged = data.get("inputs", {})
    differing = []
    for name in ("final.gds", "final.def"):
        layout = source / name
        recorded = [digest for path, digest in judged.items() if path.endswith(f"{level}/{name}")]
        if not recorded or recorded[0] != sha256(layout):
            differing.append(name)
    if differing:
        return False, f"{level}: none found; the run in {folder / level} ({date}) judged another {' and '.join(differing)}"
    verdict = data.get("verdict", "")
    if verdict == "PASS":
        return True, f"{level}: SIGNOFF PASS, {folder / level}, {date}, on this final.gds and final.def"
    checks = data.get("checks", {})
    failed = [name for name, check in checks.items() if check.get("status") == "fail"]
    # An open check stands on the pending list: name it with the reason of its row
    opened = []
    for name, check in checks.items():
        if check.get("status") == "open":
            reasons = sorted({item.get("pending", "") for item in check.get("items", []) if item.get("pending")})
            opened.append(f"{name} ({'; '.join(reasons) or 'no pending reason in the report'})")
    return False, (f"{level}: no PASS found; the run in {folder / level} ({date}) judged this layout with verdict "
            f"{verdict or 'missing'}, failed: {', '.join(failed) or 'none listed'}, open: {', '.join(opened) or 'none listed'}")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--source", action="append", required=True, help="LEVEL=FOLDER of the finished layout")
parser.add_argument("--constraints", action="append", required=True, help="LEVEL=FOLDER of the SDC read")
parser.add_argument("views", nargs="+")
arguments = parser.parse_args()

# Check that every view is there and not empty
missing = [view for view in arguments.views if not pathlib.Path(view).is_file() or pathlib.Path(view).stat().st_size == 0]
if missing:
    print("handoff: missing or empty: " + " ".join(missing))
    sys.exit(1)

commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no").splitlines()
state = "clean" if not changes else f"not clean, {len(changes)} tracked files modified: " + \
    ", ".join(line[3:] for line in changes)

lines = ["snowfall-mvc hand-off", "",
         f"commit: {commit}", f"tree: {state}",
         "constraints: " + ", ".join(pair.replace("=", " from ", 1) for pair in arguments.constraints), "", "sign-off:"]
unsigned = []
for pair in arguments.source:
    level, folder = pair.split("=", 1)
    signed, line = signoff_line(level, pathlib.Path(arguments.signoff), pathlib.Path(folder))
    lines.append("  " + line)
    if not signed:
        unsigned.append(level)

lines += ["", "files (sha256, bytes, name):"]
for view in sorted(arguments.views):
    path = pathlib.Path(view)
    lines.append(f"  {sha256(path)}  {path.stat().st_size:>11}  {path.name}")

pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines[2:7 + len(arguments.source)]))
print(f"handoff: {len(arguments.views)} views listed in {arguments.out}")

# Fail where a level has no passing sign-off run on these layouts, since the hand-off is only of signed-off layouts
if unsigned:
    print("handoff: FAIL, no SIGNOFF PASS on the finished layout of " + ", ".join(unsigned))
    sys.exit(1)
