"""Count the hold repair cells of a routed level by path class.

Run with openroad -python. Reads one level's database, finds the cells that
timing repair put in for hold (instances whose leaf name is hold<N>), joins each run of
them into the chain that one net's loads were moved behind, and sorts each
chain by the pins at its two ends:

  scan       the chain ends on a scan flop's SI pin, driven by a flop's output
  macro      the chain starts at a macro's or a bank copy's output, or ends on
             one's input
  input      the chain is driven from an input port, through at most the port's
             own buffer, or its driver's nearest start point is an input port
  output     the chain ends on an output port
  functional everything else: register to register through logic

For a chain driven by logic, the driver's fan-in is searched backwards,
breadth first through combinational cells, and the nearest start point (a
register, macro or port) names the class. That is a structural stand-in for
the shortest path, not a timing report.

Writes a table of every hold cell (instance, class, master, area) and prints
a summary by class. Exits non-zero when the database has no hold cell or a
chain cannot be classified.
"""

import argparse
import collections
import re
import sys

import odb

HOLD_NAME = re.compile(r"^hold\d+$")


def is_register(inst):
    master = inst.getMaster()
    return any(mterm.getName() in ("CLK",) for mterm in master.getMTerms()) and not master.isBlock()


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def input_port(net):
    return any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms())


def output_port(net):
    return any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms())


def is_hold(inst):
    return bool(HOLD_NAME.match(inst.getName().rsplit("/", 1)[-1]))


def nearest_start(net, limit=4000):
    """Breadth-first search backwards from a net to the nearest start point."""
    seen = set()
    queue = collections.deque([net])
    while queue and len(seen) < limit:
        current = queue.popleft()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if input_port(current):
            return "input"
        for driver in drivers(current):
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock():
                return "macro"
            if is_register(inst):
                return "register"
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial():
                    queue.append(iterm.getNet())
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True, help="TSV of every hold cell")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    holds = [inst for inst in block.getInsts() if is_hold(inst)]
    if not holds:
        print(f"hold_cells: FAIL {arguments.level}: no hold cell in {arguments.odb}")
        return 1

    # Find the chain heads: hold cells whose input is not driven by a hold cell
    def input_net(inst):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    klass = {}
    problems = []
    for inst in holds:
        net = input_net(inst)
        source = [d.getInst() for d in drivers(net)] if net is not None else []
        if source and is_hold(source[0]):
            continue
        # Walk the tree of hold cells below this head
        members = []
        sinks = []
        stack = [inst]
        while stack:
            cell = stack.pop()
            members.append(cell)
            out = output_net(cell)
            if out is None:
                continue
            if output_port(out):
                sinks.append(("port", None))
            for iterm in out.getITerms():
                if iterm.isInputSignal():
                    load = iterm.getInst()
                    if is_hold(load):
                        stack.append(load)
                    else:
                        sinks.append((iterm.getMTerm().getName(), load))
        # The chain's driver
        if net is None:
            problems.append(f"{inst.getName()} has no input net")
            continue
        driver = drivers(net)
        driver_inst = driver[0].getInst() if driver else None
        if any(load is not None and load.getMaster().isBlock() for _, load in sinks) or (
                driver_inst is not None and driver_inst.getMaster().isBlock()):
            name = "macro"
        elif input_port(net):
            name = "input"
        elif any(kind == "port" for kind, _ in sinks):
            name = "output"
        elif driver_inst is not None and all(kind == "SI" for kind, _ in sinks):
            if is_register(driver_inst):
                name = "scan"
            else:
                # The first flop of a chain, behind the scan port's buffer
                name = "input" if nearest_start(net) == "input" else "scan"
        else:
            start = nearest_start(net)
            name = {"input": "input", "macro": "macro", "register": "functional"}.get(start)
            if name is None:
                problems.append(f"{inst.getName()}: no start point found behind net {net.getName()}")
                continue
        for member in members:
            klass[member.getName()] = name

    unclassified = [inst.getName() for inst in holds if inst.getName() not in klass]
    if unclassified:
        problems.append(f"{len(unclassified)} hold cells in no chain, e.g. {unclassified[:3]}")
    for problem in problems:
        print(f"hold_cells: FAIL {arguments.level}: {problem}")
    if problems:
        return 1

    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.Counter()
    with open(arguments.table, "w") as table:
        table.write("level\tinstance\tclass\tmaster\tarea_um2\n")
        for inst in sorted(holds, key=lambda i: i.getName()):
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / dbu / dbu
            name = klass[inst.getName()]
            counts[name] += 1
            areas[name] += area
            masters[master.getName()] += 1
            table.write(f"{arguments.level}\t{inst.getName()}\t{name}\t{master.getName()}\t{area:.5f}\n")
    total = sum(areas.values())
    for name in ("scan", "functional", "input", "output", "macro"):
        print(f"hold_cells: {arguments.level} {name:<10} {counts[name]:6d} cells {areas[name]:9.2f} um2")
    print(f"hold_cells: {arguments.level} {'all':<10} {sum(counts.values()):6d} cells {total:9.2f} um2; "
          + ", ".join(f"{m} {c}" for m, c in masters.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
