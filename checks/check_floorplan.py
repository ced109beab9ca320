#!/usr/bin/env python3
# Floorplan and flow settings check

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

# Run again inside OpenROAD when this Python has no odb module
try:
    import odb
except ImportError:
    print("check_floorplan: running under openroad -python", flush=True)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

from check_spares import read_spares

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_COUNTS = {"fakeram_256x128": 5, "fakeram7_256x32": 1, "fakeram7_128x64": 2}
MACRO_ORIENTATIONS = ("R0", "MY")
FLUSH_TOLERANCE = 0.1
STACK_GAP = 1.0
PIN_CHANNEL = 10.0
KEEPOUT = 1.0
PIN_LAYER = "M5"
TOP_ROUTING_LAYER = "M7"
STRAP_LIMITS = {"M6": 20.0, "M7": 35.0}
CHAIN_COUNT = 16
CLOCK_PORTS = ("core_clk", "cfg_clk")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"check_floorplan: {name}: FAIL, {summary}")
            for fault in faults[:20]:
                print(f"check_floorplan:   {fault}")
            if len(faults) > 20:
                print(f"check_floorplan:   and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"check_floorplan: {name}: ok, {summary}")
        sys.stdout.flush()


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database at {path}")
    print(f"check_floorplan: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_physical(master):
    kind = master.getType()
    return master.isFiller() or any(kind.startswith(name) for name in PHYSICAL_TYPES)


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# Utilization at the floorplan
def check_utilization(report, block):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    x1, y1, x2, y2 = box_microns(block, block.getCoreArea())
    core_area = (x2 - x1) * (y2 - y1)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}% is outside {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
    report.result("utilization", faults,
                  f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 in a core of {core_area:.0f} um2"
                  f" ({utilization:.2f}%, target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%)")


# Outline
def check_outline(report, block):
    x1, y1, x2, y2 = box_microns(block, block.getDieArea())
    width = x2 - x1
    height = y2 - y1
    aspect = width / height
    faults = []
    if width <= height:
        faults.append(f"the long edges are east and west ({width:.3f} x {height:.3f} um)")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.4f} is not 3:2 within {100 * ASPECT_TOLERANCE:.0f}%")
    report.result("outline", faults, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}")


# Macro row
def pin_side(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
    if not boxes:
        return None
    center = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    box = inst.getBBox()
    return "west" if center - box.xMin() < box.xMax() - center else "east"


def check_macro_row(report, block):
    faults = []
    found = macros(block)
    counts = {}
    for inst in found:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts != MACRO_COUNTS:
        faults.append(f"macros {counts}, expected {MACRO_COUNTS}")

    core = box_microns(block, block.getCoreArea())
    boxes = {inst.getName(): box_microns(block, inst.getBBox()) for inst in found}
    for inst in found:
        name = inst.getName()
        x1, y1, x2, y2 = boxes[name]
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            faults.append(f"{name} is oriented {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            faults.append(f"{name} lies outside the core")

        # Flush with the north edge, or stacked under a macro that is
        above = [other for other, box in boxes.items() if other != name
                 and min(x2, box[2]) - max(x1, box[0]) > 0.5 * (x2 - x1)
                 and 0.0 <= box[1] - y2 <= STACK_GAP]
        if abs(core[3] - y2) > FLUSH_TOLERANCE and not above:
            faults.append(f"{name} ends {core[3] - y2:.3f} um below the north edge and is stacked under no macro")

        # Channel in front of the pins
        side = pin_side(inst)
        if side is None:
            faults.append(f"{name} has no connected signal pin")
            continue
        free = x1 - core[0] if side == "west" else core[2] - x2
        for other, box in boxes.items():
            if other == name or min(y2, box[3]) <= max(y1, box[1]):
                continue
            if side == "west" and box[2] <= x1:
                free = min(free, x1 - box[2])
            if side == "east" and box[0] >= x2:
                free = min(free, box[0] - x2)
        if free < PIN_CHANNEL:
            faults.append(f"{name} faces {free:.2f} um of channel on its {side} pin edge")

        for other, box in boxes.items():
            if other != name and min(x2, box[2]) > max(x1, box[0]) and min(y2, box[3]) > max(y1, box[1]):
                faults.append(f"{name} overlaps {other}")
    report.result("macro row", faults,
                  f"{len(found)} macros, orientations {'/'.join(MACRO_ORIENTATIONS)}, flush north or stacked,"
                  f" at least {PIN_CHANNEL:.0f} um in front of the pins")


# Keep-outs
def check_keepouts(report, block):
    dbu = block.getDbUnitsPerMicron()
    ring = round(KEEPOUT * dbu)
    rows = [row.getBBox() for row in block.getRows()]
    row_heights = {row.yMin() for row in rows}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    unplaced = sum(1 for cell in cells if not cell.isPlaced())
    cells = [cell for cell in cells if cell.isPlaced()]

    # Cells stand off the rows until detailed placement, so only a legal placement is searched
    legal = unplaced == 0 and all(cell.getLocation()[1] in row_heights for cell in cells)
    faults = []
    for inst in macros(block):
        name = inst.getName()
        box = inst.getBBox()
        x1, y1, x2, y2 = box.xMin() - ring, box.yMin() - ring, box.xMax() + ring, box.yMax() + ring
        halo = inst.getHalo()
        has_halo = halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= ring
        rows_cut = not any(row.xMin() < x2 and x1 < row.xMax() and row.yMin() < y2 and y1 < row.yMax()
                           for row in rows)
        if not has_halo and not rows_cut:
            faults.append(f"{name} has neither a halo nor cut rows of {KEEPOUT:.1f} um")
        if not legal:
            continue
        for cell in cells:
            other = cell.getBBox()
            if other.xMin() < x2 and x1 < other.xMax() and other.yMin() < y2 and y1 < other.yMax():
                faults.append(f"{cell.getName()} ({cell.getMaster().getName()}) lies in the keep-out of {name}")
    if unplaced:
        searched = f"cells not searched, since {unplaced} are not placed yet"
    elif not legal:
        searched = "cells not searched, since they are not legalized yet"
    else:
        searched = "free of cells"
    report.result("keep-outs", faults, f"{KEEPOUT:.1f} um around every macro, held by a halo or cut rows; {searched}")


# Pins
def read_pin_order(path):
    order = {"south": [], "north": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or fields[0] not in order:
            raise ValueError(f"{path}:{number}: expected 'edge group pin', found '{line}'")
        order[fields[0]].append(fields[2])
    return order


def check_pins(report, block, pin_file):
    order = read_pin_order(pin_file)
    die = box_microns(block, block.getDieArea())
    edges = {"south": die[1], "north": die[3]}
    listed = order["south"] + order["north"]
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    faults = [f"{name} is in {pin_file} but is no port" for name in listed if name not in ports]
    faults += [f"{name} is missing from {pin_file}" for name in ports if name not in listed]
    if len(set(listed)) != len(listed):
        faults.append(f"{pin_file} lists a pin twice")
    layer_faults = []
    for edge, names in order.items():
        previous = None
        for name in names:
            if name not in ports:
                continue
            boxes = [box for pin in ports[name].getBPins() for box in pin.getBoxes()]
            if not boxes:
                faults.append(f"{name} has no pin shape")
                continue
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {PIN_LAYER}:
                layer_faults.append(f"{name} is on {'/'.join(sorted(layers))}, not {PIN_LAYER}")
            x1, y1, x2, y2 = box_microns(block, boxes[0])
            if not y1 <= edges[edge] <= y2:
                faults.append(f"{name} is not on the {edge} edge (y {y1:.3f} to {y2:.3f})")
            center = (x1 + x2) / 2
            if previous is not None and center <= previous[1]:
                faults.append(f"{name} at x {center:.3f} is not east of {previous[0]} at x {previous[1]:.3f}")
            previous = (name, center)
    report.result("pin order", faults,
                  f"{len(order['south'])} south and {len(order['north'])} north pins, west to east as {pin_file}")
    report.result("pin layer", layer_faults, f"{len(ports)} pins on {PIN_LAYER}")


# Routing layers
def routing_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        return None
    return layer.getRoutingLevel()


def read_layer_settings(paths):
    settings = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.split("#", 1)[0]
            for match in re.finditer(r"\b(MAX_ROUTING_LAYER|MAX_CLK_ROUTING_LAYER)\s*[?:]?=\s*(\S+)", text):
                settings.append((f"{path}:{number} {match.group(1)}", match.group(2)))
            for match in re.finditer(r"-(signal|clock)\s+(\w+)-(\w+)", text if "set_routing_layers" in text else ""):
                settings.append((f"{path}:{number} set_routing_layers -{match.group(1)}", match.group(3)))
    return settings


def check_routing_layers(report, block, setting_files):
    tech = block.getDataBase().getTech()
    top = routing_level(tech, TOP_ROUTING_LAYER)
    if top is None:
        raise ValueError(f"the technology has no {TOP_ROUTING_LAYER}")
    faults = []
    above = [layer.getName() for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top]
    if above:
        faults.append(f"the technology has routing layers above {TOP_ROUTING_LAYER}: {' '.join(above)}")

    settings = read_layer_settings(setting_files)
    if not settings:
        faults.append("no file sets MAX_ROUTING_LAYER or set_routing_layers")
    for where, name in settings:
        level = routing_level(tech, name)
        if level is None:
            faults.append(f"{where} = {name} is no routing layer of the technology")
        elif level > top:
            faults.append(f"{where} = {name} is above {TOP_ROUTING_LAYER}")
    if block.getMaxRoutingLayer() > top:
        faults.append(f"the database sets the top routing layer to level {block.getMaxRoutingLayer()}")

    # Look for shapes above the top layer
    def high(layer):
        return layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and high(box.getTechLayer()):
                    faults.append(f"{net.getName()} has a strap on {box.getTechLayer().getName()}")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if high(box.getTechLayer()):
                    faults.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    for obstruction in block.getObstructions():
        if high(obstruction.getBBox().getTechLayer()):
            faults.append(f"an obstruction lies on {obstruction.getBBox().getTechLayer().getName()}")
    found = ", ".join(f"{where} = {name}" for where, name in settings)
    report.result("routing layers", faults, f"M1 to {TOP_ROUTING_LAYER} only; settings read: {found or 'none'}")


# Power strap shares
def strap_share(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise ValueError(f"{layer.getName()} has no tracks")
    vertical = layer.getDirection() == "VERTICAL"
    core = block.getCoreArea()
    tracks = grid.getGridX() if vertical else grid.getGridY()
    low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    tracks = [track for track in tracks if low <= track <= high]
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer.getName():
                    continue
                start, end = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                length = (box.yMax() - box.yMin()) if vertical else (box.xMax() - box.xMin())
                if length <= end - start:
                    continue
                reach = layer.getSpacing(end - start, length) + layer.getWidth() // 2
                spans.append((start - reach, end + reach))
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    starts = [start for start, _ in merged]
    lost = 0
    for track in tracks:
        index = bisect.bisect_right(starts, track) - 1
        if index >= 0 and track < merged[index][1] and track > merged[index][0]:
            lost += 1
    return len(spans), len(tracks), lost


def check_straps(report, block):
    tech = block.getDataBase().getTech()
    faults = []
    shares = []
    for name, limit in STRAP_LIMITS.items():
        straps, tracks, lost = strap_share(block, tech.findLayer(name))
        if straps == 0 or tracks == 0:
            faults.append(f"no {name} straps or tracks found")
            continue
        share = 100.0 * lost / tracks
        shares.append(f"{name} {share:.1f}% of {tracks} tracks (limit {limit:.0f}%)")
        if share > limit:
            faults.append(f"{name} straps take {share:.1f}% of the tracks, over {limit:.0f}%")
    report.result("strap shares", faults, ", ".join(shares) or "nothing measured")


# Scan chains
def is_scan_flop(master):
    return master.getName().startswith("SDF")


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def signal_outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def is_repeater(inst):
    master = inst.getMaster()
    return (not master.isBlock() and len(signal_inputs(inst)) == 1 and len(signal_outputs(inst)) == 1
            and master.findMTerm("CLK") is None)


def scan_sinks(net):
    """Scan inputs and scan_out ports that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_repeater(inst):
                pending.append(signal_outputs(inst)[0].getNet())
    return found


def clock_sources(net, cache, trail=()):
    """Input ports that reach a clock net through buffers, multiplexers and clock gates."""
    if net is None or net.getName() in trail:
        return set()
    name = net.getName()
    if name in cache:
        return cache[name]
    ports = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
    driver = net.getFirstOutput()
    if driver is not None:
        inst = driver.getInst()
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None:
            inputs = [iterm.getNet() for iterm in signal_inputs(inst)]
        elif inst.getMaster().getName().startswith("ICG"):
            inputs = [clock_pin.getNet()]
        else:
            inputs = []
        for source in inputs:
            ports |= clock_sources(source, cache, trail + (name,))
    cache[name] = ports
    return ports


def check_chains(report, block, before_scan, spare_list):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    starts = [block.findBTerm(f"scan_in[{index}]") for index in range(CHAIN_COUNT)]
    stitched = any(start is not None and scan_sinks(start.getNet()) for start in starts)
    if not stitched:
        faults = [] if before_scan else ["no scan_in port reaches a scan flop: give the database after chain stitching"]
        report.result("scan chains", faults, f"{len(flops)} scan flops, chains not stitched, so not checked")
        return

    # Spares are created with the chains, so their list is read only now
    spares = read_spares(spare_list, tool="check_floorplan")
    skipped = sum(1 for inst in flops if inst.getName() in spares)
    flops = [inst for inst in flops if inst.getName() not in spares]
    print(f"check_floorplan: {skipped} listed spare flops skipped")
    faults = []
    domains = {}
    cache = {}
    for inst in flops:
        sources = clock_sources(inst.findITerm("CLK").getNet(), cache) & set(CLOCK_PORTS)
        if len(sources) != 1:
            faults.append(f"{inst.getName()} is clocked by {sorted(sources) or 'no clock port'}")
        domains[inst.getName()] = "/".join(sorted(sources))

    chained = set()
    lengths = []
    for index, start in enumerate(starts):
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{index}] drives nothing")
            continue
        net = start.getNet()
        members = []
        while True:
            sinks = scan_sinks(net)
            if not sinks:
                faults.append(f"chain {index} stops after {len(members)} flops without reaching scan_out[{index}]")
                break
            if len(sinks) > 1:
                names = [sink.getName() for _, sink in sinks]
                faults.append(f"chain {index} forks into {len(sinks)} scan inputs after {len(members)} flops: {names[:4]}")
                break
            kind, sink = sinks[0]
            if kind == "port":
                if sink.getName() != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {sink.getName()}")
                shared = [bterm.getName() for bterm in sink.getNet().getBTerms() if bterm.getName() != sink.getName()]
                if shared:
                    faults.append(f"{sink.getName()} shares its net with other ports: {shared[:3]}")
                break
            if sink.getName() in chained:
                faults.append(f"chain {index} loops back to {sink.getName()}")
                break
            chained.add(sink.getName())
            members.append(sink.getName())
            output = sink.findITerm("QN") or sink.findITerm("Q")
            net = output.getNet()
        clocks = {domains[name] for name in members}
        if len(clocks) > 1:
            faults.append(f"chain {index} crosses clock domains: {sorted(clocks)}")
        lengths.append(f"{index}:{'/'.join(sorted(clocks)) or '-'}:{len(members)}")
    unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")
    report.result("scan chains", faults,
                  f"{CHAIN_COUNT} chains expected, {len(flops)} scan flops and {skipped} spare flops skipped;"
                  f" chain:clock:length {' '.join(lengths)}")


def default_pin_file():
    for name in ("iommu_pins.txt", "iommu_pins.csv"):
        if (ROOT / "flow" / name).is_file():
            return ROOT / "flow" / name
    return ROOT / "flow" / "iommu_pins.txt"


def default_settings():
    files = sorted((ROOT / "flow").glob("*.mk")) + sorted((ROOT / "flow").glob("*.tcl"))
    platform = ROOT / "build" / "platform" / "asap7_m7" / "config.mk"
    return files + ([platform] if platform.is_file() else [])


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, the placed design and the flow's settings.")
    parser.add_argument("--floorplan", default=ROOT / "build/flow/2_floorplan.odb", help="floorplan database")
    parser.add_argument("placed", nargs="?", default=ROOT / "build/flow/5_2_scan_chains.odb",
                        help="placed database, after the scan chains are stitched")
    parser.add_argument("--pins", default=None, help="pin order file")
    parser.add_argument("--settings", nargs="+", default=None, help="flow settings files")
    parser.add_argument("--before-scan", action="store_true", help="accept a database without scan flops")
    parser.add_argument("--spares", help="spare list (default: spares.txt beside the placed database)")
    arguments = parser.parse_args()
    spare_list = arguments.spares or Path(arguments.placed).parent / "spares.txt"

    report = Report()
    try:
        _, floorplan = load(arguments.floorplan)
        check_utilization(report, floorplan)
        _, placed = load(arguments.placed)
        check_outline(report, placed)
        check_macro_row(report, placed)
        check_keepouts(report, placed)
        pin_file = Path(arguments.pins) if arguments.pins else default_pin_file()
        print(f"check_floorplan: reading {pin_file}")
        check_pins(report, placed, pin_file)
        settings = [Path(path) for path in arguments.settings] if arguments.settings else default_settings()
        print(f"check_floorplan: reading settings {' '.join(str(path) for path in settings)}")
        check_routing_layers(report, placed, settings)
        check_straps(report, placed)
        check_chains(report, placed, arguments.before_scan, spare_list)
    except Exception as error:
        print(f"check_floorplan: cannot run: {error}")
        report.failed += 1
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
