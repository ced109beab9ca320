#!/usr/bin/env python3
# Upper layer check

import argparse
import os
import re
import sys
from pathlib import Path

FORBIDDEN = ("M8", "M9", "V7", "V8")


def kit_gds_numbers(technology):
    text = Path(technology).read_text()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>",
                      text, re.DOTALL)
    if not match:
        raise RuntimeError("no LEF/DEF layer map in %s" % technology)
    numbers = {}
    for entry in match.group(1).split(";"):
        name, _, source = entry.strip().strip("'").partition(":")
        name = name.strip()
        if name in FORBIDDEN:
            numbers[int(source.strip().split("/")[0])] = name
    missing = set(FORBIDDEN) - set(numbers.values())
    if missing:
        raise RuntimeError("%s maps no GDS layer for %s"
                           % (technology, " ".join(sorted(missing))))
    return numbers


def check_lef(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*END\s+LIBRARY", text, re.MULTILINE) or \
            not re.search(r"^\s*(LAYER|MACRO)\s", text, re.MULTILINE):
        print("check_layers: %s has no layers or macros, or no END LIBRARY" % path)
        return None
    found = {}
    owner = "LIBRARY"
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "PIN") and len(words) > 1:
            if words[0] != "LAYER" or len(words) == 2 or words[2] != ";":
                owner = "%s %s" % (words[0], words[1])
        if words[0] == "LAYER" and len(words) > 1 and words[1] in FORBIDDEN:
            found.setdefault(words[1], []).append("line %d (%s)" % (number, owner))
    for name in FORBIDDEN:
        places = found.get(name, [])
        print("check_layers: %s: %d references%s" % (
            name, len(places), ": " + ", ".join(places[:4]) if places else ""))
    return sum(len(places) for places in found.values())


def check_gds(path, technology):
    try:
        import klayout.db as db
    except ImportError:
        print("check_layers: the klayout module is missing, use $PYTHON_EXE")
        return None
    numbers = kit_gds_numbers(technology)
    layout = db.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        print("check_layers: %s holds no cell" % path)
        return None
    counts = dict.fromkeys(FORBIDDEN, 0)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = 0
        for cell in layout.each_cell():
            shapes += cell.shapes(index).size()
        counts[numbers[info.layer]] += shapes
        print("check_layers: %s (%d/%d): %d shapes" % (
            numbers[info.layer], info.layer, info.datatype, shapes))
    for name in FORBIDDEN:
        print("check_layers: %s: %d shapes in all" % (name, counts[name]))
    return sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--technology", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms", "asap7", "KLayout", "asap7.lyt"))
    arguments = parser.parse_args()

    failed = False
    for name in arguments.files:
        path = Path(name)
        print("check_layers: reading %s" % path)
        try:
            if path.suffix.lower() == ".lef":
                count = check_lef(path)
            elif path.suffix.lower() in (".gds", ".gds2", ".gdsii"):
                count = check_gds(path, arguments.technology)
            else:
                print("check_layers: %s is neither LEF nor GDS" % path)
                count = None
        except (OSError, RuntimeError, UnicodeDecodeError) as error:
            print("check_layers: %s" % error)
            count = None
        if count is None:
            print("check_layers: FAIL %s could not be checked" % path)
            failed = True
        elif count:
            print("check_layers: FAIL %s has %d shapes or references on %s"
                  % (path, count, ", ".join(FORBIDDEN)))
            failed = True
        else:
            print("check_layers: PASS %s" % path)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
