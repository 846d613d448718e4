# Detailed route of the timing ECO's nets, with every other routed net held
#
#   FLOW_BUILD=... THREADS=... openroad -python -exit flow/eco_route.py
#
# Reads 6_eco_repaired.odb and the lists that flow/eco.tcl wrote (reports/6_eco_nets.txt, the nets
# whose wires the repair removed, and reports/6_eco_cells.txt, the cells it added, resized or
# moved), and writes 6_eco_routed.odb.
#
# The detailed router works on the whole die in every pass, whatever it has to route: on this
# design a pass took half an hour for 32 nets (run route-3's ECO), and nets that the ECO had not
# touched stopped it with DRT-1231 once it ripped them up. Here every routed net that is not to be
# routed is held for the router's run: it gets a copy of its wires as special wires and is made
# special, and the router reads those as fixed shapes of another net and never rips them up. Its
# own wires are detached from it for the router's run, since the router's write-back destroys a
# special net's regular wires and write_db leaves them out; hold, route and release therefore
# happen in this one session, and each held net's wires are compared after the router with a
# digest taken before.
#
# Nets with wires within HALO of a changed cell on M1 to M3 are routed again too, not held, since
# a held wire there can block the new pins (run route-3's ECO: a held port net beside a new hold
# buffer left a short that no pass could mend).
#
# The copy follows the router's reading of regular wires: a segment has the layer's width (the
# wrong-way width across the layer's direction, the rule's width under a non-default rule) and
# extends by half the layer's width past an end without an explicit extension; a patch (RECT) is
# relative to the point before it; a via stands at the point before it.
import hashlib
import os
import sys

import odb
from openroad import Design, Tech

BUILD = os.environ.get("FLOW_BUILD", "")
FLOW = os.path.dirname(os.path.abspath(__file__))
PROPERTY = "eco_held"
SHAPE_TYPE = "STRIPE"  # any type but NONE: the router then takes the box as it is
RAW_RECT = 14  # opcode of a patch in a wire's raw entries
HALO = 500  # database units (nm): nets this close to a changed cell are routed again
HALO_LAYERS = ("M1", "M2", "M3")


def fail(message):
    print(f"eco route: {message}", flush=True)
    sys.exit(1)


def wire_boxes(net):
    """Boxes of a net's wires: (layer, x1, y1, x2, y2, direction or None) and (via, x, y)."""
    wire = net.getWire()
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    rects, vias = [], []
    # The decoder gives no patch's box to Python: patches are read from the raw entries, in order
    # (an entry of opcode RECT holds x1 and three operand entries y1, x2 and y2).
    patches = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == RAW_RECT]
    layer = None
    rule = None  # dbTechNonDefaultRule of the current path, if any
    point = None  # (x, y, ext or None)
    virtual = False
    op = dec.next()
    while op != dec.END_DECODE:
        if op in (dec.PATH, dec.JUNCTION, dec.SHORT, dec.VWIRE):
            layer = dec.getLayer()
            rule = None
            point = None
            virtual = op == dec.VWIRE
        elif op == dec.RULE:
            rule = dec.getRule().getNonDefaultRule()
        elif op in (dec.POINT, dec.POINT_EXT):
            if op == dec.POINT:
                x, y = dec.getPoint()
                ext = None
            else:
                x, y, ext = dec.getPoint_ext()
            if point is not None and not virtual:
                rects.append(segment(layer, rule, point, (x, y, ext)))
            point = (x, y, ext)
        elif op in (dec.VIA, dec.TECH_VIA):
            if point is None:
                fail(f"net {net.getName()}: via without a point")
            via = dec.getVia() if op == dec.VIA else dec.getTechVia()
            vias.append((via, point[0], point[1]))
            layer = dec.getLayer()
            # the next segment starts at the via with the default extension
            point = (point[0], point[1], None)
        elif op == dec.RECT:
            if point is None:
                fail(f"net {net.getName()}: patch without a point")
            if not patches:
                fail(f"net {net.getName()}: more patches decoded than stored")
            i = patches.pop(0)
            dx1, dy1, dx2, dy2 = (wire.getData(i + k) for k in range(4))
            x, y = point[0], point[1]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, None))
        elif op in (dec.ITERM, dec.BTERM):
            pass
        else:
            fail(f"net {net.getName()}: unknown wire opcode {op}")
        op = dec.next()
    if patches:
        fail(f"net {net.getName()}: stored patches left undecoded")
    return rects, vias


def segment(layer, rule, p0, p1):
    horizontal = p0[1] == p1[1] and (p0[0] != p1[0] or layer.getDirection() == "HORIZONTAL")
    if not horizontal and p0[0] != p1[0]:
        fail(f"diagonal segment on {layer.getName()}")
    preferred = layer.getDirection() == ("HORIZONTAL" if horizontal else "VERTICAL")
    width = layer.getWidth() if preferred else layer.getWrongWayWidth()
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            width = layer_rule.getWidth()
    default_ext = layer.getWidth() // 2
    (a, b) = (p0, p1) if (p0[0], p0[1]) <= (p1[0], p1[1]) else (p1, p0)
    ea = default_ext if a[2] is None else a[2]
    eb = default_ext if b[2] is None else b[2]
    half = width // 2
    if horizontal:
        return (layer, a[0] - ea, a[1] - half, b[0] + eb, a[1] + width - half, "HORIZONTAL")
    return (layer, a[0] - half, a[1] - ea, a[0] + width - half, b[1] + eb, "VERTICAL")


def digest(rects, vias):
    h = hashlib.sha256()
    for r in rects:
        h.update(repr((r[0].getName(),) + r[1:]).encode())
    for v in vias:
        h.update(repr((v[0].getName(), v[1], v[2])).encode())
    return h.hexdigest()


def read_list(name):
    path = os.path.join(BUILD, "reports", name)
    if not os.path.exists(path):
        fail(f"no list {path}")
    return [w for w in open(path).read().split() if w]


def main():
    if not BUILD:
        fail("FLOW_BUILD is not set")
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(BUILD, "6_eco_repaired.odb"))
    block = design.getBlock()
    out = os.path.join(BUILD, "6_eco_routed.odb")

    to_route = set(read_list("6_eco_nets.txt"))
    cells = read_list("6_eco_cells.txt")
    if not to_route:
        print("eco route: no net to route", flush=True)
        design.writeDb(out)
        return
    for name in to_route:
        net = block.findNet(name)
        if net is None:
            fail(f"listed net {name} is not in the database")
        if net.getWire() is not None:
            fail(f"listed net {name} still has wires")

    # halo boxes of the changed cells, bucketed on a coarse grid
    step = 10000
    buckets = {}
    for name in cells:
        inst = block.findInst(name)
        if inst is None:
            fail(f"listed cell {name} is not in the database")
        bb = inst.getBBox()
        box = (bb.xMin() - HALO, bb.yMin() - HALO, bb.xMax() + HALO, bb.yMax() + HALO)
        for gx in range(box[0] // step, box[2] // step + 1):
            for gy in range(box[1] // step, box[3] // step + 1):
                buckets.setdefault((gx, gy), []).append(box)

    def near_cell(rects, vias):
        for layer, x1, y1, x2, y2, _ in rects:
            if layer.getName() not in HALO_LAYERS:
                continue
            for gx in range(x1 // step, x2 // step + 1):
                for gy in range(y1 // step, y2 // step + 1):
                    for b in buckets.get((gx, gy), ()):
                        if x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2:
                            return True
        return False

    held = {}
    guides = {}
    near = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in to_route:
            continue
        rects, vias = wire_boxes(net)
        if near_cell(rects, vias):
            odb.dbWire_destroy(net.getWire())
            near.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2, direction in rects:
            if direction is None:
                # A special box runs along its direction with an even width across it.
                if (y2 - y1) % 2 == 0:
                    direction = "HORIZONTAL"
                elif (x2 - x1) % 2 == 0:
                    direction = "VERTICAL"
                else:
                    fail(f"net {net.getName()}: patch {(x1, y1, x2, y2)} odd both ways")
            sdir = odb.dbSBox.HORIZONTAL if direction == "HORIZONTAL" else odb.dbSBox.VERTICAL
            width = (y2 - y1) if direction == "HORIZONTAL" else (x2 - x1)
            if odb.dbSBox_create(swire, layer, x1, y1, x2, y2, SHAPE_TYPE, sdir, width) is None:
                fail(f"net {net.getName()}: special box {layer.getName()} {(x1, y1, x2, y2)} "
                     "not created")
        for via, x, y in vias:
            if odb.dbSBox_create(swire, via, x, y, SHAPE_TYPE) is None:
                fail(f"net {net.getName()}: special via not created")
        # The router reads every net's global-route guides and stops at guides of a net whose
        # pins it skips, as it does a special net's: a held net keeps none during the run. They
        # are put back on release, since a later ECO round may route the net again from them
        # (without, the router left 20 such nets unrouted in a second round of run route-4).
        guides[net.getName()] = [
            (g.getLayer(), g.getViaLayer(), (g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(),
             g.getBox().yMax()), g.isCongested(), g.isConnectedToTerm(), g.isJumper())
            for g in net.getGuides()]
        net.clearGuides()
        net.setSpecial()
        # The router's write-back destroys a special net's regular wires (run route-3's ECO), so
        # they are detached from the net for its run and attached again after it.
        wire = net.getWire()
        wire.detach()
        held[net.getName()] = (digest(rects, vias), wire)
        shapes += len(rects) + len(vias)

    # The pin-access catalog of the main route stands beside the new cells, which have none; the
    # router's write-back then crashed in dbITerm::setAccessPoint. The catalog is cleared, so that
    # the router computes pin access afresh for the pins it routes.
    catalog = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for lib in design.getDb().getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for idx in range(catalog):
                        mpin.clearPinAccess(idx)
    print(f"eco route: {len(to_route)} nets of the repair and {len(near)} nets near its "
          f"{len(cells)} cells to route; {len(held)} nets held ({shapes} shapes); pin-access "
          f"catalog of {catalog} entries cleared", flush=True)
    with open(os.path.join(BUILD, "reports", "6_eco_near_nets.txt"), "w") as f:
        f.write("\n".join(sorted(near)) + "\n")

    design.evalTclString(f"source {os.path.join(FLOW, 'eco_route.tcl')}")

    # release
    changed = 0
    for name, (before, wire) in held.items():
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            fail(f"held net {name} got regular wires from the router")
        wire.attach(net)
        if net.getWire() is None:
            fail(f"held net {name} lost its wires")
        for layer, via_layer, box, congested, term, jumper in guides[name]:
            guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(*box), congested)
            if guide is None:
                fail(f"held net {name}: guide not restored")
            guide.setIsConnectedToTerm(term)
            guide.setIsJumper(jumper)
        if digest(*wire_boxes(net)) != before:
            print(f"eco route: held net {name} has changed wires", flush=True)
            changed += 1
    print(f"eco route: {len(held)} nets released, {changed} with changed wires", flush=True)
    if changed:
        fail("the router changed held nets")
    design.writeDb(out + ".partial")
    os.replace(out + ".partial", out)


main()
