"""Floorplan and scan check of a placed partition, run under openroad -python."""

import argparse
import re
import sys

import odb

from floorplan_common import Check, microns, read_settings, supply_pin_layers, wire_layers

DIRECTIONS = {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def check_utilization(check, block, target, tolerance):
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / area(block, core)
    check.result("utilization", abs(percent - target) <= tolerance,
                 f"{percent:.1f}% of the core, target {target}% within {tolerance} points")


def check_pins(check, block, edge, layer, middle_ports):
    die = block.getDieArea()
    wrong = []
    middle = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not sides[edge] or box.getTechLayer().getName() != layer:
            wrong.append(bterm.getName())
        if any(re.match(pattern, bterm.getName()) for pattern in middle_ports):
            middle.append((box.yMin() + box.yMax()) / 2)
    check.result("pin side", not wrong,
                 f"{len(wrong)} ports off the {edge} edge or off {layer}" + (f", such as {wrong[:3]}" if wrong else ""))
    span = (min(middle), max(middle)) if middle else (0, 0)
    low = die.yMin() + die.dy() / 4
    high = die.yMax() - die.dy() / 4
    check.result("pin middle", bool(middle) and span[0] >= low and span[1] <= high,
                 f"request and eviction pins from {microns(block, span[0]):.1f} to {microns(block, span[1]):.1f} um, "
                 f"middle half {microns(block, low):.1f} to {microns(block, high):.1f} um")


def check_macros(check, block, keep_out, halo_x, halo_y):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    turned = [m.getName() for m in macros if m.getOrient() not in DIRECTIONS]
    check.result("orientation", bool(macros) and not turned,
                 f"{len(macros)} macros, {len(turned)} turned off R0, MY, MX or R180")

    # Every pin edge keeps its soft keep-out and faces a channel free of macros
    uncovered = []
    blocked = []
    reach = round(keep_out * block.getDbUnitsPerMicron())
    for macro in macros:
        box = macro.getBBox()
        if DIRECTIONS.get(macro.getOrient()) == "west":
            strip = (box.xMin() - reach, box.xMin())
        else:
            strip = (box.xMax(), box.xMax() + reach)
        if not any(s.xMin() <= strip[0] and s.xMax() >= strip[1] and s.yMin() <= box.yMin() and s.yMax() >= box.yMax()
                   for s in soft):
            uncovered.append(macro.getName())
        for other in macros:
            other_box = other.getBBox()
            if other is not macro and other_box.xMin() < strip[1] and other_box.xMax() > strip[0] \
                    and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
                blocked.append(macro.getName())
    check.result("keep-outs", not uncovered and not blocked,
                 f"{len(macros) - len(uncovered)} of {len(macros)} pin edges keep {keep_out} um free, "
                 f"{len(blocked)} face another macro")

    # No standard cell within the row halo of a macro
    dbu = block.getDbUnitsPerMicron()
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        x0, x1 = box.xMin() - round(halo_x * dbu), box.xMax() + round(halo_x * dbu)
        y0, y1 = box.yMin() - round(halo_y * dbu), box.yMax() + round(halo_y * dbu)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TAPCELL"):
                continue
            cell = inst.getBBox()
            if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                intruders += 1
    check.result("macro halo", intruders == 0, f"{intruders} cells within {halo_x} by {halo_y} um of a macro")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def reach(net):
    """Scan inputs and ports that a net reaches, through buffers only."""
    scan_inputs, ports, pending = [], [], [net]
    while pending:
        net = pending.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif is_buffer(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return scan_inputs, ports


def check_chains(check, block, chains, max_length, clock, sync_pattern):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName()) and not inst.getMaster().getName().startswith("DFFASR")]
    seen = set()
    lengths = []
    faults = []
    for chain in range(chains):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_in is None or port_out is None or port_in.getNet() is None or port_out.getNet() is None:
            faults.append(f"chain {chain} has no ports")
            lengths.append(0)
            continue
        net = port_in.getNet()
        members = []
        while True:
            scan_inputs, ports = reach(net)
            if not scan_inputs and port_out.getName() in ports:
                break
            if len(scan_inputs) != 1:
                faults.append(f"chain {chain} breaks after {len(members)} flops at net {net.getName()}")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                faults.append(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        lengths.append(len(members))
        roots = {clock_root(inst.findITerm("CLK")) for inst in members}
        if roots != {clock}:
            faults.append(f"chain {chain} is clocked from {sorted(map(str, roots))}")
        if members and re.fullmatch(sync_pattern.replace("*", ".*"), members[-1].getName()):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
    missing = scan_flops - seen
    check.result("chains", not faults and not missing and not plain and max(lengths) <= max_length,
                 f"{chains} chains of {lengths} flops (at most {max_length}), {len(missing)} scan flops "
                 f"and {len(plain)} plain flops off the chains" + (f"; {faults[:2]}" if faults else ""))


def check_layers(check, block, settings, top_layer):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    configured = settings.get("MAX_ROUTING_LAYER", "")
    above = 0
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    if box.getTechLayer().getRoutingLevel() > limit:
                        above += 1
            continue
        above += sum(1 for layer in wire_layers(net) if layer.getRoutingLevel() > limit)
    supply_layers = supply_pin_layers(block)
    check.result("layers", configured == top_layer and above == 0 and supply_layers == {top_layer},
                 f"signals routed up to {configured or 'unset'}, {above} shapes above {top_layer}, "
                 f"supply pins on {sorted(supply_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow configuration, later files win")
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--pin-edge", default="west")
    parser.add_argument("--pin-layer", default="M4")
    parser.add_argument("--middle-ports", nargs="*", default=[r"req_", r"evict_"])
    parser.add_argument("--top-layer", default="M6")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    print(f"check_floorplan: {block.getName()} from {args.odb}")

    check = Check()
    check_utilization(check, block, args.utilization, args.tolerance)
    check_pins(check, block, args.pin_edge, args.pin_layer, args.middle_ports)
    check_macros(check, block, float(settings["MACRO_PIN_KEEP_OUT"]),
                 float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    check_chains(check, block, int(settings["SCAN_CHAINS"]), int(settings["SCAN_MAX_LENGTH"]),
                 settings["SCAN_CLOCK"], settings["SCAN_SYNC_FIRST_STAGE"])
    check_layers(check, block, settings, args.top_layer)

    if check.failures:
        print(f"check_floorplan: {check.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: every check passed")


main()
