"""Floorplan, pin and scan targets (openroad -python -no_init -exit check_floorplan.py FLOORPLAN PLACED)."""
import argparse
import re
import sys

import odb
from database_check import check, load, misses

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
MACRO = "fakeram7_256x256"
CHANNEL_UM = 22.0
GAP_UM = 4.0
HALO_UM = 2.0
NARROW_UM = 14.0
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 17
ORIENTATION = {
    "lo": ["MY", "R0", "MY", "R0"],
    "hi": ["R180", "MX", "R180", "MX"],
}
PIN_FACING = ["east", "west", "east", "west"]
CONTROL_FACING = {"lo": "north", "hi": "south"}


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu**2


def utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts())
    return 100.0 * used / core_area


def port_edge(name):
    if name.startswith("req_"):
        return "west"
    if name.startswith("wb_"):
        return "north"
    if name.startswith("opnd_"):
        return "east"
    return "south"


def pin_side(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def mterm_side(inst, name):
    """Edge of the placed macro that holds pin NAME, from the LEF and the orientation."""
    master = inst.getMaster()
    pin = master.findMTerm(name).getBBox()
    x = (pin.xMin() + pin.xMax()) / 2
    y = (pin.yMin() + pin.yMax()) / 2
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        return f"nowhere known ({orient})"
    if orient in ("MY", "R180"):
        x = master.getWidth() - x
    if orient in ("MX", "R180"):
        y = master.getHeight() - y
    if name == "clk":
        return "north" if y > master.getHeight() / 2 else "south"
    return "east" if x > master.getWidth() / 2 else "west"


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_outline(block, dbu):
    die = block.getDieArea()
    value = utilization(block, dbu)
    check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {value:.1f}% (target {UTILIZATION}% +-{UTILIZATION_TOLERANCE})")
    aspect = die.dy() / die.dx()
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, height over width {aspect:.3f} "
          f"(target {ASPECT}, long side north to south)")


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        match = re.fullmatch(r"u_bank([0-3])\.u_sram_(lo|hi)\.u_macro", inst.getName())
        check(match is not None, f"macro {inst.getName()} follows the bank naming")
        if match:
            macros[(match.group(2), int(match.group(1)))] = inst
    check(len(macros) == 8, f"{len(macros)} of 8 register file macros found")
    return macros


def check_macros(block, dbu, macros):
    core = block.getCoreArea()
    for (half, bank), inst in sorted(macros.items()):
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        orient = inst.getOrient()
        check(orient == ORIENTATION[half][bank], f"{name} orientation {orient} (expected {ORIENTATION[half][bank]})")
        side = mterm_side(inst, "rd_out[0]")
        check(side == PIN_FACING[bank], f"{name} pins face {side} (expected {PIN_FACING[bank]})")
        side = mterm_side(inst, "clk")
        check(side == CONTROL_FACING[half],
              f"{name} control pins face {side} (expected {CONTROL_FACING[half]}, the center channel)")
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        check(inside, f"{name} lies inside the core")

    if len(macros) != 8:
        return
    south = {macros[("lo", bank)].getBBox().yMin() for bank in range(4)}
    north = {macros[("hi", bank)].getBBox().yMin() for bank in range(4)}
    check(len(south) == 1 and len(north) == 1 and max(south) < min(north),
          "lo macros form the south row and hi macros the north row")
    for half in ("lo", "hi"):
        boxes = [macros[(half, bank)].getBBox() for bank in range(4)]
        spaces = [(boxes[bank + 1].xMin() - boxes[bank].xMax()) / dbu for bank in range(3)]
        expected = [CHANNEL_UM, GAP_UM, CHANNEL_UM]
        check(all(abs(space - want) <= 0.1 for space, want in zip(spaces, expected)),
              f"{half} row spacing {', '.join(f'{space:.2f}' for space in spaces)} um "
              f"(channel A, gap, channel B: {CHANNEL_UM}, {GAP_UM}, {CHANNEL_UM})")
        check(abs(boxes[0].xMin() - core.xMin()) <= 1, f"{half} row starts at the west core edge")
        east_band = (core.xMax() - boxes[3].xMax()) / dbu
        total = (sum(box.getDX() for box in boxes) / dbu + sum(spaces) + east_band)
        check(abs(total - core.dx() / dbu) < 0.01 and east_band >= 30.0,
              f"{half} row sum {total:.2f} um with an east band of {east_band:.2f} um, core width {core.dx() / dbu:.2f} um")


def check_keepouts(block, dbu, macros, label):
    halo = round(HALO_UM * dbu)
    narrow = NARROW_UM * dbu
    rows = [row.getBBox() for row in block.getRows()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in macros.values():
        box = inst.getBBox()
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        check(inst.getHalo() is not None, f"{label}: {inst.getName()} has a halo")
        check(not any(overlaps(row, keepout) for row in rows),
              f"{label}: no row within {HALO_UM} um of {inst.getName()}")
        intruders = [cell.getName() for cell in cells if overlaps(cell.getBBox(), keepout)]
        check(not intruders, f"{label}: no cell within {HALO_UM} um of {inst.getName()}"
              + (f" ({len(intruders)}, e.g. {intruders[0]})" if intruders else ""))
    boxes = [inst.getBBox() for inst in macros.values()]
    for a in boxes:
        for b in boxes:
            beside = b.xMin() >= a.xMax() and b.yMin() < a.yMax() and b.yMax() > a.yMin()
            if not beside:
                continue
            between = [other for other in boxes if other.xMin() >= a.xMax() and other.xMax() <= b.xMin()
                       and other.yMin() < a.yMax() and other.yMax() > a.yMin()]
            space = b.xMin() - a.xMax()
            if between or not 0 < space < narrow:
                continue
            gap = odb.Rect(a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
            covered = any(blk.xMin() <= gap.xMin() and blk.xMax() >= gap.xMax()
                          and blk.yMin() <= gap.yMin() and blk.yMax() >= gap.yMax() for blk in blockages)
            check(covered, f"{label}: gap of {space / dbu:.2f} um at x {a.xMax() / dbu:.2f}, "
                  f"y {a.yMin() / dbu:.2f} is blocked")


def check_pins(block, dbu, macros):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = bterm.getBBox()
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED") or box.dx() == 0:
            unplaced.append(name)
            continue
        if pin_side(box, die) != port_edge(name) and bterm.getSigType() not in ("POWER", "GROUND"):
            wrong.append(f"{name} on {pin_side(box, die)}")
    check(not unplaced, f"every port has a pin ({len(unplaced)} without" + (f", e.g. {unplaced[0]})" if unplaced else ")"))
    check(not wrong, "every port on its edge: requests west, writeback north, operands east, the rest south"
          + (f" ({len(wrong)} wrong, e.g. {wrong[0]})" if wrong else ""))

    middle = (die.yMin() + die.yMax()) / 2
    misplaced = []
    for operand in ("opnd_src0", "opnd_src1", "opnd_src2"):
        for bit in range(512):
            bterm = block.findBTerm(f"{operand}[{bit}]")
            if bterm is None:
                misplaced.append(f"{operand}[{bit}] missing")
                continue
            y = (bterm.getBBox().yMin() + bterm.getBBox().yMax()) / 2
            if (bit // 32 < 8) != (y < middle):
                misplaced.append(f"{operand}[{bit}]")
    check(not misplaced, "operand lanes 0 to 7 in the south half of the east edge, 8 to 15 in the north half"
          + (f" ({len(misplaced)} not, e.g. {misplaced[0]})" if misplaced else ""))

    if len(macros) == 8:
        low = max(macros[("lo", bank)].getBBox().yMax() for bank in range(4))
        high = min(macros[("hi", bank)].getBBox().yMin() for bank in range(4))
        outside = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("req_")
                   and not low <= bterm.getBBox().yMin() <= high]
        check(not outside, "request pins at the center channel's height"
              + (f" ({len(outside)} not, e.g. {outside[0]})" if outside else ""))
        gap = (macros[("lo", 1)].getBBox().xMax() + macros[("lo", 2)].getBBox().xMin()) / 2
        control = ["wb_valid", "wb_ready"] + [f"wb_warp[{bit}]" for bit in range(4)] + [f"wb_reg[{bit}]" for bit in range(6)]
        far = []
        for name in control:
            bterm = block.findBTerm(name)
            if bterm is None or abs((bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 - gap) > 5.0 * dbu:
                far.append(name)
        check(not far, "writeback control pins within 5 um of the gap between banks 1 and 2, over the write queues"
              + (f" ({len(far)} not, e.g. {far[0]})" if far else ""))
    clock = block.findBTerm("core_clk")
    if clock is not None:
        offset = abs((clock.getBBox().xMin() + clock.getBBox().xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / dbu
        check(offset <= 5.0, f"core_clk {offset:.2f} um from the middle of the south edge")


def check_layers(database, block, label):
    tech = database.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    highest = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(highest) if highest > 0 else None
    check(layer is not None and layer.getRoutingLevel() <= top.getRoutingLevel(),
          f"{label}: signal routing layers end at {layer.getName() if layer else 'an unset layer'} (at most {TOP_SIGNAL_LAYER})")
    highest = block.getMaxLayerForClock()
    layer = tech.findRoutingLayer(highest) if highest > 0 else None
    check(layer is not None and layer.getRoutingLevel() <= top.getRoutingLevel(),
          f"{label}: clock routing layers end at {layer.getName() if layer else 'an unset layer'} (at most {TOP_SIGNAL_LAYER})")
    above = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                    above.add(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                above.add(net.getName())
                break
    check(not above, f"{label}: no signal pin or wire above {TOP_SIGNAL_LAYER}"
          + (f" ({len(above)}, e.g. {sorted(above)[0]})" if above else ""))


def follow(net):
    """Scan flop or scan output reached from NET through buffers and inverters."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                return bterm
        for sink in net.getITerms():
            if not sink.isInputSignal():
                continue
            if sink.getMTerm().getName() == "SI":
                return sink.getInst()
            if re.match(r"(BUF|INV|HB)", sink.getInst().getMaster().getName()):
                pending.extend(term.getNet() for term in sink.getInst().getITerms() if term.isOutputSignal())
    return None


def source_of(net):
    """Port or cell output that drives NET, seen through buffers, inverters and clock gates."""
    for _ in range(100):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|HB|CKINV)", master):
            net = next(term.getNet() for term in inst.getITerms() if term.isInputSignal())
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return drivers[0]
    return None


def clock_of(flop):
    source = source_of(flop.findITerm("CLK").getNet())
    return source.getName() if isinstance(source, odb.dbBTerm) else None


def spare_flop(inst):
    """A spare group's flop: named as one, D and CLK on a net that only a tie cell drives, QN open."""
    if not re.fullmatch(r"spare_\d+_\d+_dff", inst.getName()):
        return False
    tie = inst.findITerm("D").getNet()
    clock = inst.findITerm("CLK").getNet()
    if tie is None or clock is None or clock.getId() != tie.getId() or tie.getBTerms():
        return False
    drivers = [term for term in tie.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("TIELO"):
        return False
    output = inst.findITerm("QN").getNet()
    return output is None or (len(output.getITerms()) == 1 and not output.getBTerms())


def check_scan(block, require, spread):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    # Spare flops stay out of the chains. Any other flop, or a spare flop wired into the logic,
    # is a flop outside the chains.
    plain = []
    spares = 0
    for inst in block.getInsts():
        if re.match(r"DFF", inst.getMaster().getName()):
            if spare_flop(inst):
                spares += 1
            else:
                plain.append(inst.getName())
    check(not plain, "every flop is a scan flop" + (f" ({len(plain)} not, e.g. {plain[0]})" if plain else "")
          + f", {spares} tied-off spare flops apart")
    enable = block.findBTerm("scan_en")
    enable_net = enable.getNet() if enable else None
    loose = [flop.getName() for flop in flops if flop.findITerm("SE").getNet() is None]
    check(not loose, "every scan flop has its scan enable connected"
          + (f" ({len(loose)} open, e.g. {loose[0]})" if loose else ""))
    stitched = [flop for flop in flops if flop.findITerm("SI").getNet() is not None]
    if not stitched:
        message = "scan chains are not stitched yet (stitching follows global placement)"
        if require:
            check(False, message)
        else:
            print("skip  " + message)
        return
    visited = set()
    lengths = []
    clocks = {}
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        current = follow(port.getNet()) if port else None
        length = 0
        last = None
        clock = "core_clk" if chain < 16 else "apb_clk"
        foreign = 0
        while current is not None and not isinstance(current, odb.dbBTerm):
            if current.getName() in visited:
                break
            visited.add(current.getName())
            clocks[current.getName()] = clock_of(current)
            foreign += clocks[current.getName()] != clock
            length += 1
            last = current
            current = follow(current.findITerm("QN").getNet())
        check(foreign == 0, f"chain {chain}: every flop on {clock} ({foreign} not)")
        if last is not None:
            source = source_of(last.findITerm("D").getNet())
            first_stage = (isinstance(source, odb.dbBTerm) or source is None
                           or (source.getMTerm().getName() == "QN" and clock_of(source.getInst()) != clock))
            check(not first_stage, f"chain {chain}: last flop {last.getName()} is no synchronizer's first stage")
        end = current.getName() if isinstance(current, odb.dbBTerm) else None
        check(end == f"scan_out[{chain}]", f"chain {chain}: scan_in[{chain}] through {length} flops to {end}")
        lengths.append(length)
    check(len(visited) == len(flops), f"chains hold {len(visited)} of {len(flops)} scan flops")
    core = lengths[:16]
    if core:
        check(max(core) - min(core) <= spread,
              f"core_clk chain lengths differ by {max(core) - min(core)} (at most {spread}), "
              f"{min(core)} to {max(core)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("--require-scan", action="store_true")
    # Release 1.1 adds its 20 flops to the two chains nearest to them (doc/spec.rst, Scan).
    parser.add_argument("--chain-spread", type=int, default=1)
    arguments = parser.parse_args()

    floorplan_db, floorplan = load(arguments.floorplan)
    placed_db, placed = load(arguments.placed)
    dbu = placed.getDbUnitsPerMicron()

    check_outline(floorplan, dbu)
    for label, database, block in (("floorplan", floorplan_db, floorplan), ("placed", placed_db, placed)):
        macros = find_macros(block)
        check_macros(block, dbu, macros)
        check_keepouts(block, dbu, macros, label)
        check_layers(database, block, label)
    check_pins(placed, dbu, find_macros(placed))
    check_scan(placed, arguments.require_scan, arguments.chain_spread)

    if misses:
        print(f"FAIL  {len(misses)} floorplan target(s) missed")
        sys.exit(1)
    print("PASS  floorplan targets met")


main()
