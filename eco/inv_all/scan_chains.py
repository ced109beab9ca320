#!/usr/bin/env python3
# Chain description of the invalidate-all ECO

import json
import sys
from pathlib import Path

start_path, patch_path, output_path = sys.argv[1:4]
description = json.loads(Path(start_path).read_text())

# Find the added scan flops and the start flops whose SI they now drive
added = {}
rewired = {}
for line in Path(patch_path).read_text().splitlines():
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "cell" and words[2].startswith("SDFH"):
        pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
        added[pins["QN"]] = words[1]
    elif words[0] == "rewire" and words[2] == "SI":
        rewired[words[1]] = words[3]

# Put each added flop in front of the flop that it now feeds
placed = 0
for chain in description["chains"]:
    for flop, net in rewired.items():
        if flop in chain["flops"] and net in added:
            index = chain["flops"].index(flop)
            chain["flops"].insert(index, added[net])
            chain["length"] += 1
            chain["inversions"] += 1
            placed += 1
            print(f"scan_chains: chain {chain['index']}: {added[net]} before {flop}, {chain['length']} flops")
if placed != len(added):
    sys.exit(f"scan_chains: placed {placed} of {len(added)} added scan flops")

Path(output_path).write_text(json.dumps(description, indent=1) + "\n")
