#!/usr/bin/env python3
# Cell count, threshold voltage and scan check

import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# Run again inside OpenROAD when this Python has no odb module
try:
    import odb
except ImportError:
    print("check_cells: running under openroad -python", flush=True)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

from check_spares import read_spares

ROOT = Path(__file__).resolve().parent.parent

SIZE_MARGIN = 10.0
SLVT_LIMIT = 25.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"check_cells: {name}: FAIL, {summary}")
            for fault in faults[:20]:
                print(f"check_cells:   {fault}")
            if len(faults) > 20:
                print(f"check_cells:   and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"check_cells: {name}: ok, {summary}")
        sys.stdout.flush()


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database at {path}")
    print(f"check_cells: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def planned_size(path):
    print(f"check_cells: reading {path}")
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    planned = limits.get("cells")
    if not isinstance(planned, int) or planned <= 0:
        raise ValueError(f"{path} gives no planned cell count (cells = N)")
    return planned


def printable(inst):
    return inst.getName().replace("\\", "")


# Cell classes
def is_physical(master):
    return master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(PHYSICAL_NAMES)


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.getName().endswith(suffix):
            return name
    return "other"


def is_storage(master):
    # Skip clock gates, which have CLK too
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and "GCLK" not in names


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SI", "SE"} <= names


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


# Size
def check_size(report, cells, planned, spares):
    working = [inst for inst in cells if inst.getName() not in spares]
    placed = [inst for inst in working if inst.isPlaced()]
    limit = planned * (1 + SIZE_MARGIN / 100)
    excess = 100.0 * (len(placed) - planned) / planned
    faults = []
    if len(placed) > limit:
        faults.append(f"{len(placed)} placed standard cells, over {limit:.0f} ({SIZE_MARGIN:.0f}% above {planned})")
    unplaced = [printable(inst) for inst in working if not inst.isPlaced()]
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, such as {', '.join(unplaced[:3])}")

    # Hold the spares to their list
    found = {inst.getName(): inst for inst in cells if inst.getName() in spares}
    missing = [name for name in spares if name not in found]
    if missing:
        faults.append(f"{len(missing)} listed spares are not in the database, such as {', '.join(missing[:3])}")
    loose = [name for name, inst in found.items() if not inst.isPlaced()]
    if loose:
        faults.append(f"{len(loose)} spares are not placed, such as {', '.join(loose[:3])}")
    extra = [printable(inst) for inst in working if inst.getName().startswith("spare_")]
    if extra:
        faults.append(f"{len(extra)} cells named spare_* are not in the spare list, such as {', '.join(extra[:3])}")
    spare_count = len(found) - len(loose)
    report.result("size", faults,
                  f"{len(placed)} placed standard cells against {planned} planned ({excess:+.1f}%, limit +{SIZE_MARGIN:.0f}%),"
                  f" {spare_count} placed spares of {len(spares)} listed, {len(placed) + spare_count} in all")


# Threshold voltage
def check_flavours(report, cells, spares):
    counts = Counter(flavour(inst.getMaster()) for inst in cells)
    total = len(cells)
    if total == 0:
        report.result("threshold voltage", ["no standard cell"], "nothing to count")
        return
    shares = {name: 100.0 * counts[name] / total for name in ("SLVT", "LVT", "RVT", "other")}
    faults = []
    if shares["SLVT"] > SLVT_LIMIT:
        faults.append(f"SLVT share {shares['SLVT']:.1f}% is over {SLVT_LIMIT:.0f}%")
    summary = ", ".join(f"{name} {counts[name]} ({share:.1f}%)" for name, share in shares.items()
                        if counts[name] or name != "other")
    working = [inst for inst in cells if inst.getName() not in spares]
    slvt = sum(1 for inst in working if flavour(inst.getMaster()) == "SLVT")
    share = 100.0 * slvt / len(working) if working else 0.0
    report.result("threshold voltage", faults,
                  f"{summary} of {total} with the spares, SLVT {share:.1f}% of {len(working)} without them,"
                  f" SLVT limit {SLVT_LIMIT:.0f}%")


# Scan flops
def chained_flops(block):
    """Scan flops reached from the scan_in ports through SI pins and repeaters."""
    starts = [bterm.getNet() for bterm in block.getBTerms()
              if bterm.getName().startswith("scan_in[") and bterm.getNet() is not None]
    reached = set()
    seen = set()
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SI":
                reached.add(inst.getName())
                pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
            elif is_repeater(inst):
                pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
    return len(starts), reached


def check_scan(report, block, cells, spares):
    storage = [inst for inst in cells if is_storage(inst.getMaster())]
    skipped = sum(1 for inst in storage if inst.getName() in spares)
    print(f"check_cells: {skipped} listed spare flops skipped")
    storage = [inst for inst in storage if inst.getName() not in spares]
    scan = [inst for inst in storage if is_scan_flop(inst.getMaster())]
    plain = [inst for inst in storage if not is_scan_flop(inst.getMaster())]
    ports, reached = chained_flops(block)
    faults = []
    if ports == 0:
        faults.append("no scan_in port drives a net")
    if plain:
        masters = Counter(inst.getMaster().getName() for inst in plain)
        faults.append(f"{len(plain)} flip-flops or latches without scan: "
                      + ", ".join(f"{count} {name}" for name, count in masters.most_common()))
        faults.extend(f"not a scan flop: {printable(inst)} ({inst.getMaster().getName()})" for inst in plain)
    outside = [printable(inst) for inst in scan if inst.getName() not in reached]
    if outside:
        faults.append(f"{len(outside)} scan flops are on no chain from a scan_in port")
        faults.extend(f"on no chain: {name}" for name in outside)
    report.result("scan flops", faults,
                  f"{len(storage)} flip-flops and latches, {len(scan)} scan flops, "
                  f"{len(reached)} on chains from {ports} scan_in ports, {skipped} spare flops skipped")


def main():
    parser = argparse.ArgumentParser(description="Check the cell count, threshold voltage shares and scan flops.")
    parser.add_argument("database", help="placed OpenROAD database")
    parser.add_argument("--limits", default=ROOT / "signoff/iommu.limits.toml",
                        help="limits file that gives the planned cells")
    parser.add_argument("--spares", help="spare list (default: spares.txt beside the database)")
    arguments = parser.parse_args()
    spare_list = arguments.spares or Path(arguments.database).parent / "spares.txt"

    report = Report()
    try:
        planned = planned_size(arguments.limits)
        spares = read_spares(spare_list, tool="check_cells")
        block = load(arguments.database)
        cells = standard_cells(block)
        check_size(report, cells, planned, spares)
        check_flavours(report, cells, spares)
        check_scan(report, block, cells, spares)
    except Exception as error:
        print(f"check_cells: cannot run: {error}")
        report.failed += 1
    print(f"check_cells: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
