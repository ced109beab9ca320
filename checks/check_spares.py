#!/usr/bin/env python3
# Spare cell check

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Run again inside OpenROAD when this Python has no odb module
try:
    import odb
except ImportError:
    print("check_spares: running under openroad -python", flush=True)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

ROLES = {
    "inv0": "INVx2", "inv1": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2",
    "or2": "OR2x2", "ao21": "AO21x1", "oa21": "OA21x2", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x2", "and4": "AND4x1", "buf": "BUFx4", "flop": "SDFHx1", "gate": "ICGx1",
    "tie0": "TIELOx1", "tie1": "TIELOx1", "tie2": "TIELOx1", "tie3": "TIELOx1",
}
FLAVOUR = "_ASAP7_75t_L"
TIE_LOAD_LIMIT = 12
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MY", "MX", "MXR90", "MYR90")
NAME = re.compile(r"spare_g(\d{3})_(\w+)")
CLOCK_BUFFER_PREFIXES = ("clkbuf_", "clkload", "clock_late")


class Spare:
    def __init__(self, name, master, group, x, y, orient=None):
        self.name = name
        self.master = master
        self.group = group
        self.role = NAME.fullmatch(name).group(2)
        self.x = x
        self.y = y
        self.orient = orient

    def is_tie(self):
        return self.role.startswith("tie")


def read_spares(path, firm=False, tool="check_spares"):
    """Spare list of the build folder, keyed by instance name."""
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"no spare list at {path}")
    print(f"{tool}: reading {path}", flush=True)
    width = 6 if firm else 5
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        where = f"{path}:{number}"
        if len(fields) != width:
            raise ValueError(f"{where}: expected {width} fields, found '{text}'")
        name, master, group = fields[:3]
        match = NAME.fullmatch(name)
        group_match = re.fullmatch(r"g?(\d+)", group)
        if not match or match.group(2) not in ROLES:
            raise ValueError(f"{where}: '{name}' is not a spare name (spare_gNNN_role)")
        if not group_match or int(group_match.group(1)) != int(match.group(1)):
            raise ValueError(f"{where}: group '{group}' does not match {name}")
        try:
            x, y = float(fields[3]), float(fields[4])
        except ValueError:
            raise ValueError(f"{where}: '{fields[3]} {fields[4]}' is no location in um") from None
        orient = fields[5] if firm else None
        if firm and orient not in ORIENTATIONS:
            raise ValueError(f"{where}: '{orient}' is no orientation")
        if name in spares:
            raise ValueError(f"{where}: {name} is listed twice")
        spares[name] = Spare(name, master, int(match.group(1)), x, y, orient)
    if not spares:
        raise ValueError(f"{path} lists no spare")
    return spares


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"check_spares: {name}: FAIL, {summary}")
            for fault in faults[:20]:
                print(f"check_spares:   {fault}")
            if len(faults) > 20:
                print(f"check_spares:   and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"check_spares: {name}: ok, {summary}")
        sys.stdout.flush()


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database at {path}")
    print(f"check_spares: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def signal_iterms(inst, inputs):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isInputSignal() if inputs else iterm.isOutputSignal())]


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# Listed cells
def check_listed(report, block, spares):
    faults = []
    found = {}
    for spare in spares.values():
        expected = ROLES[spare.role] + FLAVOUR
        if spare.master != expected:
            faults.append(f"{spare.name} is listed as {spare.master}, but a {spare.role} is {expected}")
        inst = block.findInst(spare.name)
        if inst is None:
            faults.append(f"{spare.name} is listed but not in the database")
            continue
        if inst.getMaster().getName() != spare.master:
            faults.append(f"{spare.name} is {inst.getMaster().getName()}, listed as {spare.master}")
        found[spare.name] = inst
    report.result("listed cells", faults, f"{len(found)} of {len(spares)} listed spares found with their masters")
    return found


def check_unlisted(report, block, spares):
    extra = [inst.getName() for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getName() not in spares]
    faults = [f"{name} is not in the list" for name in extra]
    report.result("unlisted cells", faults, f"{len(extra)} of the cells named spare_* outside the list")


def check_groups(report, spares):
    roles = defaultdict(list)
    for spare in spares.values():
        roles[spare.group].append(spare.role)
    faults = []
    for group, present in sorted(roles.items()):
        missing = [role for role in ROLES if role not in present]
        if missing:
            faults.append(f"group {group:03d} lacks {' '.join(missing)}")
    report.result("groups", faults,
                  f"{len(roles)} groups of {len(ROLES)} cells ({len(ROLES) - 4} logic cells and 4 ties)")
    return roles


# Tie nets
def check_ties(report, found, spares):
    faults = []
    loads = Counter()
    inputs = 0
    for name, inst in found.items():
        spare = spares[name]
        if spare.is_tie():
            continue
        for iterm in signal_iterms(inst, inputs=True):
            inputs += 1
            net = iterm.getNet()
            if net is None:
                faults.append(f"{pin(iterm)} is not connected")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            tie = drivers[0].getInst().getName() if len(drivers) == 1 else None
            if net.getBTerms() or tie not in spares or not spares[tie].is_tie() \
                    or spares[tie].group != spare.group:
                sources = [pin(other) for other in drivers] + [bterm.getName() for bterm in net.getBTerms()]
                faults.append(f"{pin(iterm)} is on {net.getName()}, driven by {', '.join(sources) or 'nothing'},"
                              f" not by a tie of group {spare.group:03d}")
                continue
            if not re.fullmatch(rf"spare_g{spare.group:03d}_low[0-3]", net.getName()):
                faults.append(f"tie net {net.getName()} of {tie} is not named spare_g{spare.group:03d}_lowN")
            loads[tie] += 1
            outside = [pin(other) for other in net.getITerms()
                       if other.getInst().getName() not in spares
                       or spares[other.getInst().getName()].group != spare.group]
            if outside:
                faults.append(f"tie net {net.getName()} also reaches {', '.join(outside[:3])}")
    for tie, count in loads.items():
        if count > TIE_LOAD_LIMIT:
            faults.append(f"{tie} drives {count} inputs, over {TIE_LOAD_LIMIT}")
    report.result("tie nets", sorted(set(faults), key=faults.index),
                  f"{inputs} spare inputs on {len(loads)} tie cells, at most {max(loads.values(), default=0)}"
                  f" loads a tie (limit {TIE_LOAD_LIMIT})")


# Outputs
def check_outputs(report, found, spares):
    faults = []
    outputs = 0
    for name, inst in found.items():
        if spares[name].is_tie():
            continue
        for iterm in signal_iterms(inst, inputs=False):
            outputs += 1
            net = iterm.getNet()
            if net is None:
                continue
            others = [pin(other) for other in net.getITerms() if other != iterm]
            others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
            if others:
                faults.append(f"{pin(iterm)} drives {net.getName()} to {', '.join(others[:3])}")
    report.result("outputs", faults, f"{outputs} spare outputs, every one unconnected")


# Scan chains
def spare_nets(found):
    nets = {}
    for inst in found.values():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getSigType() not in SUPPLIES:
                nets[net.getName()] = net
    return nets


def check_scan(report, block, found, spares, nets):
    faults = []
    flops = 0
    for name, inst in found.items():
        scan_in = inst.findITerm("SI")
        if scan_in is None:
            continue
        flops += 1
        net = scan_in.getNet()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or driver.getInst().getName() not in spares \
                or not spares[driver.getInst().getName()].is_tie():
            faults.append(f"{pin(scan_in)} is on {net.getName() if net else 'no net'}, not on a tie net")
    working = 0
    for inst in block.getInsts():
        scan_in = inst.findITerm("SI")
        if scan_in is None or inst.getName() in spares:
            continue
        working += 1
        if scan_in.getNet() is not None and scan_in.getNet().getName() in nets:
            faults.append(f"{pin(scan_in)} of a working flop is on the spare net {scan_in.getNet().getName()}")
    report.result("scan chains", faults,
                  f"{flops} spare flops with SI tied, no SI of {working} working flops on a spare net")


# Clock nets
def is_clock_buffer(inst):
    if inst.getName().startswith(CLOCK_BUFFER_PREFIXES):
        return True
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in signal_iterms(inst, inputs=False))


def check_clocks(report, nets):
    faults = []
    for name, net in sorted(nets.items()):
        if net.getSigType() == "CLOCK":
            faults.append(f"{name} is a clock net")
        buffers = [iterm.getInst().getName() for iterm in net.getITerms() if is_clock_buffer(iterm.getInst())]
        if buffers:
            faults.append(f"{name} carries the clock tree cells {', '.join(buffers[:3])}")
    report.result("clock nets", faults, f"{len(nets)} spare nets, none a clock net or on the clock tree")


# Supplies
def check_supplies(report, found):
    faults = []
    pins = 0
    for inst in found.values():
        for iterm in inst.getITerms():
            expected = SUPPLIES.get(iterm.getSigType())
            if expected is None:
                continue
            pins += 1
            net = iterm.getNet()
            if net is None or net.getName() != expected:
                faults.append(f"{pin(iterm)} is on {net.getName() if net else 'no net'}, not {expected}")
    report.result("supplies", faults, f"{pins - len(faults)} of {pins} supply pins on VDD or VSS")


# Dont touch
def check_dont_touch(report, found, spares):
    faults = []
    for name, inst in found.items():
        wanted = spares[name].role != "flop"
        if inst.isDoNotTouch() != wanted:
            faults.append(f"{name} is {'not ' if wanted else ''}dont_touch")
    held = sum(1 for inst in found.values() if inst.isDoNotTouch())
    report.result("dont_touch", faults, f"{held} spares dont_touch, the flops free for the clock tree")


# Placement
def moved(block, inst, spare):
    dbu = block.getDbUnitsPerMicron()
    x, y = inst.getLocation()
    return (x, y) != (round(spare.x * dbu), round(spare.y * dbu))


def check_placed(report, block, found, spares):
    faults = [f"{name} is not placed" for name, inst in found.items() if not inst.isPlaced()]
    shifted = sum(1 for name, inst in found.items() if moved(block, inst, spares[name]))
    report.result("placement", faults, f"{len(found) - len(faults)} spares placed,"
                                       f" {shifted} away from the place they were created at")


def check_firm(report, block, found, spares, firm):
    faults = []
    dbu = block.getDbUnitsPerMicron()
    for name in sorted(set(spares) ^ set(firm)):
        faults.append(f"{name} is in {'the list' if name in spares else 'the firm list'} only")
    for name in sorted(set(spares) & set(firm)):
        if (spares[name].master, spares[name].group) != (firm[name].master, firm[name].group):
            faults.append(f"{name} is {firm[name].master} of group {firm[name].group:03d} in the firm list,"
                          f" {spares[name].master} of group {spares[name].group:03d} in the list")
    shifted = 0
    fixed = 0
    for name, spare in firm.items():
        inst = found.get(name)
        if inst is None:
            continue
        if inst.getPlacementStatus() == "FIRM":
            fixed += 1
        else:
            faults.append(f"{name} is {inst.getPlacementStatus()}, not FIRM")
        x, y = inst.getLocation()
        if moved(block, inst, spare) or inst.getOrient() != spare.orient:
            shifted += 1
            faults.append(f"{name} is at {x / dbu:.3f} {y / dbu:.3f} {inst.getOrient()},"
                          f" listed at {spare.x:.3f} {spare.y:.3f} {spare.orient}")
    report.result("firm places", faults,
                  f"{fixed} of {len(firm)} spares FIRM, {shifted} away from their listed place or orientation")
    return shifted


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a flow database to their list.")
    parser.add_argument("database", help="OpenROAD database, from the scan stage on")
    parser.add_argument("--list", required=True, help="spare list written at creation (spares.txt)")
    parser.add_argument("--firm", help="spare list written after legalization (spares_firm.txt)")
    arguments = parser.parse_args()

    report = Report()
    try:
        spares = read_spares(arguments.list)
        firm = read_spares(arguments.firm, firm=True) if arguments.firm else None
        block = load(arguments.database)
        found = check_listed(report, block, spares)
        check_unlisted(report, block, spares)
        groups = check_groups(report, spares)
        check_ties(report, found, spares)
        check_outputs(report, found, spares)
        nets = spare_nets(found)
        check_scan(report, block, found, spares, nets)
        check_clocks(report, nets)
        check_supplies(report, found)
        check_dont_touch(report, found, spares)
        check_placed(report, block, found, spares)
        shifted = check_firm(report, block, found, spares, firm) if firm else "not checked"
        ties = sum(1 for spare in spares.values() if spare.is_tie())
        print(f"check_spares: {len(groups)} groups, {len(spares)} cells, {ties} ties, moved {shifted}")
    except Exception as error:
        print(f"check_spares: cannot run: {error}")
        report.failed += 1
    print(f"check_spares: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
