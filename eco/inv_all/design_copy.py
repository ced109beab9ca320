#!/usr/bin/env python3
# Point a patched copy's design.json into the copy

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design_path = copy / "design.json"
design = json.loads(design_path.read_text())

# Prefix the RTL and bench files with the copy's folder
prefix = copy.as_posix().rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
for name in design["files"] + design["bench"]["files"]:
    if not Path(name).is_file():
        sys.exit(f"design_copy: {name} is missing")

design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"design_copy: {design_path} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files")
