#!/usr/bin/env python3
# RTL file list

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = root / "design.json"
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
if not files:
    sys.exit("rtl_files: no RTL files found")
print(" ".join(files))
