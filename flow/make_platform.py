#!/usr/bin/env python3
# Reduced ASAP7 platform

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# V9 and Pad sit on top of M9. Left in place they would turn into a cut from
# M7 to Pad, so they go with M9.
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")

# The openlane folder configures another flow and keeps its layer lists in
# quoted Tcl strings that do not survive line removal, so it is left out.
SKIPPED_FOLDERS = ("openlane",)

REPOSITORY = Path(__file__).resolve().parent.parent
LAYER_WORD = re.compile(r"(?<![\w.])(%s)(?![\w])" % "|".join(REMOVED_LAYERS))


def names_removed_layer(text):
    return LAYER_WORD.search(text) is not None


def reduce_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while not re.match(r"^END\s+%s\s*$" % re.escape(name), lines[end]):
            end += 1
        block = lines[index:end + 1]
        if name in REMOVED_LAYERS or names_removed_layer("".join(block[1:-1])):
            removed.append("%s %s" % (kind, name))
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept), removed


def drop_lines(text):
    kept = []
    removed = []
    for line in text.splitlines(keepends=True):
        if names_removed_layer(line):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def reduce_klayout_tech(text):
    removed = []

    def strip_map(match):
        entries = match.group(2).split(";")
        kept = []
        for entry in entries:
            name = entry.strip().strip("'").split(":")[0].strip()
            if name.split(".")[0] in REMOVED_LAYERS:
                removed.append(entry.strip())
            else:
                kept.append(entry)
        return match.group(1) + ";".join(kept) + match.group(3)

    text = re.sub(r"(<layer-map>layer_map\()(.*?)(\)</layer-map>)",
                  strip_map, text)
    lines = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and names_removed_layer(line):
            removed.append(line.strip())
        else:
            lines.append(line)
    return "".join(lines), removed


def reduce_klayout_properties(text):
    removed = []

    def check(match):
        name = re.search(r"<name>(.*?)</name>", match.group(0))
        if name and names_removed_layer(name.group(1)):
            removed.append(name.group(1).strip())
            return ""
        return match.group(0)

    text = re.sub(r" <properties>\n.*?</properties>\n", check, text,
                  flags=re.DOTALL)
    return text, removed


def is_removal_of(new, old):
    position = 0
    for character in new:
        position = old.find(character, position)
        if position < 0:
            return False
        position += 1
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", default=str(
        REPOSITORY / "build" / "platform" / "asap7_m7"))
    arguments = parser.parse_args()
    source = Path(arguments.source)
    target = Path(arguments.target)

    if not (source / "config.mk").is_file():
        sys.exit("make_platform: no ASAP7 platform at %s" % source)

    # Copy the kit platform
    print("make_platform: copying %s to %s" % (source, target))
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False,
                    ignore=shutil.ignore_patterns(*SKIPPED_FOLDERS))
    for folder in SKIPPED_FOLDERS:
        print("make_platform: left out %s/" % folder)

    # Edit the files that name the upper layers
    editors = {
        "lef/asap7_tech_1x_201209.lef": reduce_tech_lef,
        "setRC.tcl": drop_lines,
        "openRoad/make_tracks.tcl": drop_lines,
        "KLayout/asap7.lyt": reduce_klayout_tech,
        "KLayout/asap7.lyp": reduce_klayout_properties,
    }
    for name, editor in editors.items():
        path = target / name
        original = path.read_text()
        text, removed = editor(original)
        if not is_removal_of(text, original):
            sys.exit("make_platform: %s: edit is not a pure removal" % name)
        path.write_text(text)
        print("make_platform: %s: removed %d items" % (name, len(removed)))
        for item in removed:
            print("    %s" % item)

    # Check that only the rule decks still name the layers
    decks = {"drc/asap7.lydrc", "rcx_patterns.rules"}
    leftovers = []
    for path in sorted(target.rglob("*")):
        relative = str(path.relative_to(target))
        if not path.is_file() or relative in decks:
            continue
        if path.suffix in (".gds", ".gz", ".lib"):
            continue
        if relative.startswith("lib/") or relative.startswith("gds/"):
            continue
        if names_removed_layer(path.read_text(errors="replace")):
            leftovers.append(relative)
    lef_layers = [line for line in
                  (target / "lef/asap7_tech_1x_201209.lef").read_text().splitlines()
                  if re.match(r"^\s*LAYER\s", line) and names_removed_layer(line)]
    if lef_layers or leftovers:
        for item in lef_layers + leftovers:
            print("make_platform: still names a removed layer: %s" % item)
        sys.exit(1)
    print("make_platform: kept unchanged: %s" % ", ".join(sorted(decks)))
    print("make_platform: wrote %s" % target)


if __name__ == "__main__":
    main()
