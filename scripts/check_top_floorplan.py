"""Floorplan check of the placed or routed top level, run under openroad -python."""

import argparse
import os
import re
import sys

import odb

from floorplan_common import Check, microns, read_settings, supply_pin_layers, wire_layers

PORT_EDGES = {"north": [r"ing_", r"egr_", r"clk$", r"rst_n$"], "south": [r"apb_", r"scan_", r"pclk$", r"presetn$"]}
LINK_PORTS = [r"ing_", r"egr_"]


def say(text):
    print(f"check_top_floorplan: {text}", flush=True)


def note(name, detail):
    print(f"INFO  {name:<14} {detail}")


def matches(name, patterns):
    return any(re.match(pattern, name) for pattern in patterns)


def find_banks(check, block, master):
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == master}
    expected = [f"u_bank{index}" for index in range(4)]
    named = sorted(found) == expected
    check.result("banks", named, f"{len(found)} instances of {master}: {', '.join(sorted(found)) or 'none'}")
    return [found[name] for name in expected] if named else None


def is_east(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    return box.xMin() + box.xMax() > die.xMin() + die.xMax()


def is_south(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    return box.yMin() + box.yMax() < die.yMin() + die.yMax()


def check_places(check, block, banks):
    misplaced = []
    turned = []
    for index, inst in enumerate(banks):
        east = bool(index & 1)
        south = bool(index & 2)
        if is_east(block, inst) != east or is_south(block, inst) != south:
            misplaced.append(inst.getName())
        if inst.getOrient() != ("R0" if east else "MY"):
            turned.append(f"{inst.getName()} {inst.getOrient()}")
    check.result("places", not misplaced,
                 f"{4 - len(misplaced)} of 4 banks in their quarter (bit 0 east, bit 1 south)"
                 + (f", misplaced {misplaced}" if misplaced else ""))
    check.result("orientation", not turned,
                 "east banks R0, west banks MY" + (f", but {turned}" if turned else ""))


def spine_span(banks):
    west = max(banks[0].getBBox().xMax(), banks[2].getBBox().xMax())
    east = min(banks[1].getBBox().xMin(), banks[3].getBBox().xMin())
    return west, east


def check_pin_edges(check, block, banks, spine):
    faults = []
    for index, inst in enumerate(banks):
        box = inst.getBBox()
        east = bool(index & 1)
        inner = box.xMin() if east else box.xMax()
        side = spine[1] if east else spine[0]
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        off = [pin for pin in pins if (pin.xMin() if east else pin.xMax()) != inner]
        if not pins or off:
            faults.append(f"{inst.getName()} has {len(off)} of {len(pins)} pins off its spine-facing edge")
        if inner != side:
            faults.append(f"{inst.getName()} stands {microns(block, abs(inner - side)):.3f} um clear of the spine")
    check.result("pin edges", not faults,
                 "every bank's pins on the edge that abuts the spine" if not faults else "; ".join(faults))


def check_channels(check, block, banks, limit):
    widths = {}
    for side, north, south in (("west", banks[0], banks[2]), ("east", banks[1], banks[3])):
        widths[side] = microns(block, north.getBBox().yMin() - south.getBBox().yMax())
    passed = all(0 <= width <= limit for width in widths.values())
    check.result("channels", passed,
                 f"west {widths['west']:.3f} um, east {widths['east']:.3f} um between the north and south banks, "
                 f"at most {limit:g} um")


def check_overlap(check, block, banks):
    core = block.getCoreArea()
    pairs = []
    for first in range(4):
        for second in range(first + 1, 4):
            one = banks[first].getBBox()
            other = banks[second].getBBox()
            if one.xMin() < other.xMax() and other.xMin() < one.xMax() \
                    and one.yMin() < other.yMax() and other.yMin() < one.yMax():
                pairs.append(f"{banks[first].getName()} and {banks[second].getName()}")
    outside = [inst.getName() for inst in banks
               if inst.getBBox().xMin() < core.xMin() or inst.getBBox().xMax() > core.xMax()
               or inst.getBBox().yMin() < core.yMin() or inst.getBBox().yMax() > core.yMax()]
    check.result("overlap", not pairs and not outside,
                 f"{len(pairs)} overlapping pairs, {len(outside)} banks outside the core"
                 + (f": {pairs + outside}" if pairs or outside else ""))


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


def check_ports(check, block, spine):
    die = block.getDieArea()
    wrong = {"north": [], "south": []}
    counts = {"north": 0, "south": 0}
    stray = []
    links = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        edge = next((edge for edge, patterns in PORT_EDGES.items() if matches(name, patterns)), None)
        if edge is None:
            stray.append(name)
            continue
        counts[edge] += 1
        on_edge = box is not None and (box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin())
        if not on_edge:
            wrong[edge].append(name)
        if matches(name, LINK_PORTS) and box is not None:
            links.append(box)

    for edge, patterns in PORT_EDGES.items():
        names = wrong[edge]
        groups = ", ".join(pattern.rstrip("$") if pattern.endswith("$") else pattern + "*" for pattern in patterns)
        check.result(f"{edge} pins", counts[edge] > 0 and not names,
                     f"{counts[edge] - len(names)} of {counts[edge]} ports ({groups}) on the {edge} edge"
                     + (f", off it {names[:3]}" if names else ""))
    check.result("other pins", not stray,
                 f"{len(stray)} signal ports in neither group" + (f", such as {stray[:3]}" if stray else ""))

    # Allow one pin pitch (two tracks of the coarser link layer, 0.128 um on
    # M7) between the middle of the link span and the middle of the die. The
    # two links start on different tracks on either side of clk and rst_n.
    if spine is None:
        check.result("link span", False, "not checked, because the spine is unknown")
        return
    if not links:
        check.result("link span", False, "no link port is placed")
        return
    tech = block.getDataBase().getTech()
    pitch = max(2 * tech.findLayer(name).getPitch() for name in {box.getTechLayer().getName() for box in links})
    left = min(box.xMin() for box in links)
    right = max(box.xMax() for box in links)
    offset = (left + right) / 2 - (die.xMin() + die.xMax()) / 2
    inside = left >= spine[0] and right <= spine[1]
    check.result("link span", inside and abs(offset) <= pitch,
                 f"{len(links)} link ports from {microns(block, left):.3f} to {microns(block, right):.3f} um, "
                 f"spine {microns(block, spine[0]):.3f} to {microns(block, spine[1]):.3f} um, "
                 f"middle {microns(block, offset):+.3f} um off the die's middle, "
                 f"at most {microns(block, pitch):.3f} um")


def check_layers(check, block, settings, top_layer, supply_layer, routed):
    configured = settings.get("MAX_ROUTING_LAYER", "")
    check.result("routing layer", configured == top_layer,
                 f"MAX_ROUTING_LAYER is {configured or 'unset'}, signals must stop at {top_layer}")

    limit = block.getDataBase().getTech().findLayer(top_layer).getRoutingLevel()
    wired = 0
    above = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        wired += 1
        above += sum(1 for layer in wire_layers(net) if layer.getRoutingLevel() > limit)
    if wired:
        check.result("wire layers", above == 0, f"{wired} routed signal nets, {above} shapes above {top_layer}")
    elif routed:
        check.result("wire layers", False, "no signal net has a wire, but a routed database was named")
    else:
        print(f"SKIP  {'wire layers':<14} no signal net has a wire yet, so only the setting was checked")

    layers = supply_pin_layers(block)
    supplies = {bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() in ("POWER", "GROUND") and bterm.getBPins()}
    check.result("supply pins", bool(supplies) and layers == {supply_layer},
                 f"{', '.join(sorted(supplies)) or 'no supply'} pins on {sorted(layers)}, expected {supply_layer}")
    return bool(wired)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow configuration, later files win")
    parser.add_argument("--master", default="scu_bank")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between banks, um")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--routed", action="store_true", help="fail when no signal net is routed")
    args = parser.parse_args()

    # Read the settings and the database
    settings = read_settings(args.settings)
    if not os.path.isfile(args.odb):
        raise OSError(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{args.odb} holds no design")
    block = db.getChip().getBlock()
    say(f"{block.getName()} from {args.odb}")

    die = block.getDieArea()
    core = block.getCoreArea()
    note("outline", f"die {microns(block, die.dx()):.3f} by {microns(block, die.dy()):.3f} um, "
                    f"core from y {microns(block, core.yMin()):.3f} to {microns(block, core.yMax()):.3f} um")

    # Banks and spine
    check = Check()
    banks = find_banks(check, block, args.master)
    spine = None
    if banks is None:
        for name in ("places", "orientation", "pin edges", "channels", "overlap"):
            check.result(name, False, "not checked, because the four banks are not all present")
    else:
        check_places(check, block, banks)
        spine = spine_span(banks)
        note("spine", f"{microns(block, spine[1] - spine[0]):.3f} um wide, from {microns(block, spine[0]):.3f} "
                      f"to {microns(block, spine[1]):.3f} um")
        check_pin_edges(check, block, banks, spine)
        check_channels(check, block, banks, args.channel)
        check_overlap(check, block, banks)

    # Ports and layers
    check_ports(check, block, spine)
    wired = check_layers(check, block, settings, args.top_layer, args.supply_layer, args.routed)

    # Verdict
    if check.failures:
        print(f"FAIL top floorplan: {check.failures} of {check.count} checks failed")
        return 1
    unchecked = "" if wired else ", wire layers not checked before routing"
    print(f"PASS top floorplan: {check.count} checks passed{unchecked}")
    return 0


try:
    status = main()
except Exception as error:
    say(f"{type(error).__name__}: {error}")
    print("FAIL top floorplan: the check could not run")
    status = 1
sys.exit(status)
