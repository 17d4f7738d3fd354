#!/usr/bin/env python3
"""Design files of the ECO, written from the patched copies with their paths moved into the copy."""
import json
import os
import sys
from pathlib import Path

source_dir = Path(sys.argv[1])
out_dir = Path(sys.argv[2])
copied = ("rtl/", "tb/", "sim/", "model/")


def moved(path):
    # An include folder is named without its slash ("tb"), and must move as well
    if isinstance(path, str) and (path.startswith(copied) or f"{path}/" in copied):
        return f"{source_dir}/{path}"
    return path


def move_paths(section, keys):
    for key in keys:
        value = section.get(key)
        if isinstance(value, list):
            section[key] = [moved(item) for item in value]
        elif isinstance(value, str):
            section[key] = moved(value)


for name, target in (("design.json", "design.json"), ("designs/mvc_head.json", "mvc_head.json")):
    design = json.loads((source_dir / name).read_text())
    move_paths(design, ("files", "inc", "model"))
    move_paths(design["bench"], ("files", "inc", "data"))
    for macro in design.get("macros") or []:
        move_paths(macro, ("model",))
    text = json.dumps(design, indent=2) + "\n"
    path = out_dir / target
    if not path.exists() or path.read_text() != text:
        scratch = path.with_name(f"{path.name}.{os.getpid()}")
        scratch.write_text(text)
        os.replace(scratch, path)
    print(f"eco: {path} names {len(design['files'])} design files and {len(design['bench']['files'])} bench files")
