"""Hold cells by the class of their end pins (openroad -python -no_init -exit hold_cells.py DATABASE [--max N])."""
import argparse
import collections
import os
import re
import sys

import odb

CLASSES = [
    "macro write data",
    "macro address and enables",
    "port registers",
    "scan inputs",
    "other",
]

HOLD_NAME = re.compile(r"hold\d+")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)")
DELAY = re.compile(r"HB\w*_ASAP7_75t_(L|R|SL)")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)")
PLAIN_FLOP = re.compile(r"(DFF[HL]Q\w*|ASYNC_DFF\w*)_ASAP7_75t_(L|R|SL)")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)")
SEQUENTIAL = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)\w*_ASAP7_75t_(L|R|SL)")
MACRO_PINS = {"wd_in": "macro write data", "addr_in": "macro address and enables",
              "ce_in": "macro address and enables", "we_in": "macro address and enables"}

# The functional mode holds test_mode and scan_en, and the port budgets apply there, so a register
# that only these reach is not a port register.
NOT_DATA_PORTS = {"core_clk", "apb_clk", "test_mode", "scan_en"}


def stop(message):
    print(f"hold cells: cannot count: {message}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not os.path.isfile(path):
        stop(f"no database at {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"no design in {path}")
    return database.getChip().getBlock()


def is_combinational(inst):
    master = inst.getMaster()
    return (master.getType() == "CORE" and not SEQUENTIAL.fullmatch(master.getName())
            and any(term.isOutputSignal() for term in inst.getITerms()))


def port_cones(block):
    """Input ports, other than clocks and test controls, that reach each net backwards through logic."""
    cones = {}

    def drivers(net):
        for term in net.getITerms():
            if term.isOutputSignal() and is_combinational(term.getInst()):
                for pin in term.getInst().getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        yield pin.getNet()

    def own_ports(net):
        return {plain(re.sub(r"\[\d+\]$", "", port.getName())) for port in net.getBTerms()
                if port.getIoType() == "INPUT"} - NOT_DATA_PORTS

    def cone(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            key = net.getId()
            if key in cones and not expanded:
                continue
            if expanded:
                found = own_ports(net)
                for source in drivers(net):
                    found |= cones.get(source.getId(), set())
                cones[key] = found
                continue
            cones[key] = set()
            stack.append((net, True))
            stack.extend((source, False) for source in drivers(net) if source.getId() not in cones)
        return cones[start.getId()]

    return cone


def endpoint_class(term, port_cone):
    """Class of one pin at the end of a chain, or None for a pin that no rule covers."""
    master = term.getInst().getMaster()
    name = master.getName()
    pin = re.sub(r"\[\d+\]$", "", term.getMTerm().getName())
    if master.isBlock():
        return MACRO_PINS.get(pin)
    if SCAN_FLOP.fullmatch(name) and pin == "SI":
        return "scan inputs"
    if (SCAN_FLOP.fullmatch(name) or PLAIN_FLOP.fullmatch(name)) and pin == "D":
        return "port registers" if port_cone(term.getNet()) else "other"
    if SCAN_FLOP.fullmatch(name) and pin == "SE":
        return "other"
    if CLOCK_GATE.fullmatch(name) and pin in ("ENA", "SE"):
        return "other"
    return None


def follow(cell, port_cone, buffers):
    """Classes and end pins that one hold cell reaches, and whether logic lies on the way."""
    classes = set()
    pins = []
    through_logic = False
    unknown = []
    stack = [cell]
    seen = {cell.getId()}
    while stack:
        inst = stack.pop()
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        for output in outputs:
            net = output.getNet()
            sinks = [term for term in net.getITerms() if term.isInputSignal()] if net else []
            ports = list(net.getBTerms()) if net else []
            if not sinks and not ports:
                unknown.append(f"{plain(inst.getName())}/{output.getMTerm().getName()} drives nothing")
            for port in ports:
                if port.getIoType() == "OUTPUT":
                    classes.add("other")
                    pins.append(("other", plain(port.getName())))
                else:
                    unknown.append(f"port {plain(port.getName())}")
            for sink in sinks:
                target = sink.getInst()
                master = target.getMaster().getName()
                if BUFFER.fullmatch(master) or is_combinational(target):
                    through_logic |= not BUFFER.fullmatch(master)
                    if BUFFER.fullmatch(master) and not HOLD_NAME.fullmatch(target.getName()):
                        buffers[re.sub(r"\d+$", "", plain(target.getName()))].add(target.getId())
                    if target.getId() not in seen:
                        seen.add(target.getId())
                        stack.append(target)
                    continue
                found = endpoint_class(sink, port_cone)
                where = f"{plain(target.getName())}/{sink.getMTerm().getName()} ({master})"
                if found is None:
                    unknown.append(where)
                else:
                    classes.add(found)
                    pins.append((found, where))
    return classes, pins, through_logic, unknown


def main():
    parser = argparse.ArgumentParser(prog="hold_cells.py")
    parser.add_argument("database")
    parser.add_argument("--max", type=int, help="exit 1 when the count is above this")
    arguments = parser.parse_args()
    block = load(arguments.database)
    dbu = block.getDbUnitsPerMicron()

    # design census
    # Sign-off's placed_cells and cell_area_um2 leave out macros, fill and taps.
    logic_cells = 0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu**2
        logic_cells += 1

    # hold cells
    # The hold repair names its buffers hold<N> at every stage, the ECO rounds included. A delay
    # cell under another name would be a hold fix that this count cannot see, so it stops the count.
    holds = [inst for inst in block.getInsts() if HOLD_NAME.fullmatch(inst.getName())]
    if not holds:
        stop("no cell named hold<N>")
    odd = [inst.getName() for inst in holds if not BUFFER.fullmatch(inst.getMaster().getName())]
    if odd:
        stop(f"{len(odd)} hold<N> cells are not buffers, e.g. {odd[0]}")
    stray = [inst.getName() for inst in block.getInsts()
             if DELAY.fullmatch(inst.getMaster().getName()) and not HOLD_NAME.fullmatch(inst.getName())]
    if stray:
        stop(f"{len(stray)} delay cells not named hold<N>, e.g. {plain(stray[0])}")

    # classes
    port_cone = port_cones(block)
    cells = collections.Counter()
    area = collections.Counter()
    pins = collections.defaultdict(set)
    shared = collections.Counter()
    masters = collections.Counter()
    through_logic = 0
    buffers = collections.defaultdict(set)
    places = collections.defaultdict(collections.Counter)
    unknown = []
    for cell in holds:
        reached, reached_pins, logic, missing = follow(cell, port_cone, buffers)
        if missing:
            unknown.extend(f"{cell.getName()}: {where}" for where in missing)
            continue
        chosen = next(name for name in CLASSES if name in reached)
        cells[chosen] += 1
        master = cell.getMaster()
        area[chosen] += master.getWidth() * master.getHeight() / dbu**2
        masters[re.sub(r"_ASAP7_75t_", " ", master.getName())] += 1
        for name, where in reached_pins:
            pins[name].add(where)
        stems = {re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*| \(.*", "", where.split("/")[0]))
                 for name, where in reached_pins if name == chosen}
        for stem in stems:
            places[chosen][stem] += 1
        if len(reached) > 1:
            shared[" and ".join(name for name in CLASSES if name in reached)] += 1
        through_logic += logic
    if unknown:
        for line in unknown[:10]:
            print(f"unclassified  {line}")
        stop(f"{len(unknown)} pins at the end of hold chains fit no class")

    # table
    total = len(holds)
    total_area = sum(area.values())
    print(f"{'class':<28}{'cells':>7}{'area (um2)':>12}{'end pins':>10}")
    for name in CLASSES:
        print(f"{name:<28}{cells[name]:>7}{area[name]:>12.1f}{len(pins[name]):>10}")
    print(f"{'total':<28}{total:>7}{total_area:>12.1f}")
    print()
    print("cells: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    for name in CLASSES:
        ends = places[name].most_common(5)
        print(f"{name}, by end: " + ", ".join(f"{stem} {count}" for stem, count in ends))
    print(f"through logic: {through_logic} hold cells reach their end pins through logic")
    print("other buffers behind hold cells: " + ", ".join(
        f"{name}<N> {len(ids)}" for name, ids in sorted(buffers.items(), key=lambda item: -len(item[1]))))
    for names, count in shared.most_common():
        reach = "cell reaches" if count == 1 else "cells reach"
        print(f"shared: {count} hold {reach} {names}, counted in the first")
    print(f"design: {logic_cells} cells, {cell_area:.1f} um2 of standard cells; the hold cells are "
          f"{100.0 * total / logic_cells:.1f}% of the cells and "
          f"{100.0 * total_area / cell_area:.1f}% of the area")
    print(f"hold cells: {total}")
    if arguments.max is not None and total > arguments.max:
        print(f"FAIL  {total} hold cells, more than {arguments.max}")
        sys.exit(1)


main()
