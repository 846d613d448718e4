"""Spare cell groups (openroad -python -no_init -exit check_spares.py DATABASE); exit 1 on a fault, 2 when it cannot run."""
import os
import re
import statistics
import sys
import traceback

import odb

GROUP = {
    "nand2_0": "NAND2xp33_ASAP7_75t_R",
    "nand2_1": "NAND2xp33_ASAP7_75t_R",
    "nor2_0": "NOR2xp33_ASAP7_75t_R",
    "nor2_1": "NOR2xp33_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "aoi22": "AOI22xp33_ASAP7_75t_R",
    "oai22": "OAI22xp33_ASAP7_75t_R",
    "dff": "DFFHQNx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9_]+)")
PITCH_UM = 30.0
TILE_UM = 30.0
# A tile needs a group when a quarter of it is row area. Smaller slivers at the SRAM halos and
# the core edges are within reach of the groups beside them.
TILE_SHARE = 0.25
SAMPLE_UM = 1.0
SPREAD_UM = 10.0
GRID_TOLERANCE_UM = 2.0
MAGIC = b"EHTABDAN"

faults = []


def fault(message):
    print("MISS  " + message)
    faults.append(message)


def summary(count, message):
    print(("ok    " if count == 0 else "MISS  ") + message
          + (f" ({count} fault{'s' if count > 1 else ''} above)" if count else ""))


def cannot_run(message):
    print(f"ERROR {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        cannot_run(f"no database at {path}")
    # OpenDB aborts the process on a file that is not a database, so the header is looked at first.
    with open(path, "rb") as file:
        if file.read(len(MAGIC)) != MAGIC:
            cannot_run(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        cannot_run(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        cannot_run(f"no design in {path}")
    return database.getChip().getBlock()


def signal_terms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == direction
            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def find_groups(block):
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = NAME.fullmatch(name)
        if match is None or match.group(3) not in GROUP:
            fault(f"{name} does not follow spare_<column>_<row>_<cell> with a known cell")
            continue
        master = inst.getMaster().getName()
        if master != GROUP[match.group(3)]:
            fault(f"{name} is a {master} (expected {GROUP[match.group(3)]})")
        groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = inst
    return groups


def check_group(key, cells):
    """Completeness, tie net, open outputs, dont_touch, supplies and placement status of one group."""
    label = f"spare_{key[0]}_{key[1]}"
    missing = sorted(set(GROUP) - set(cells))
    if missing:
        fault(f"{label} lacks {', '.join(missing)}")
    tie_cell = cells.get("tielo")
    tie = None
    if tie_cell is not None:
        outputs = signal_terms(tie_cell, "OUTPUT")
        tie = outputs[0].getNet() if outputs else None
        if tie is None:
            fault(f"{label}_tielo drives no net")

    # tie net
    inputs = [iterm for kind, inst in cells.items() if kind != "tielo" for iterm in signal_terms(inst, "INPUT")]
    expected = {pin_name(iterm) for iterm in inputs}
    if tie_cell is not None:
        expected |= {pin_name(iterm) for iterm in signal_terms(tie_cell, "OUTPUT")}
    for iterm in inputs:
        net = iterm.getNet()
        if net is None:
            fault(f"{pin_name(iterm)} is open (expected on {label}'s tie net)")
        elif tie is None or net.getId() != tie.getId():
            fault(f"{pin_name(iterm)} is on net {net.getName()}, not on {label}'s tie net")
    if tie is not None:
        others = [pin_name(iterm) for iterm in tie.getITerms() if pin_name(iterm) not in expected]
        others += [f"port {bterm.getName()}" for bterm in tie.getBTerms()]
        if others:
            fault(f"{label}'s tie net {tie.getName()} also reaches {len(others)} other pin(s), e.g. {others[0]}")
        if tie.getSigType() != "SIGNAL" or tie.isSpecial():
            fault(f"{label}'s tie net {tie.getName()} is a {tie.getSigType()} net"
                  + (" (special)" if tie.isSpecial() else ""))
        if not tie.isDoNotTouch():
            fault(f"{label}'s tie net {tie.getName()} is not dont_touch")

    # open outputs
    for kind, inst in cells.items():
        if kind == "tielo":
            continue
        for iterm in signal_terms(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None:
                continue
            others = [pin_name(other) for other in net.getITerms() if other.getId() != iterm.getId()]
            others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
            if others:
                fault(f"{pin_name(iterm)} drives net {net.getName()} with {len(others)} other pin(s), e.g. {others[0]}")

    # cell state
    for kind, inst in cells.items():
        if not inst.isDoNotTouch():
            fault(f"{inst.getName()} is not dont_touch")
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            fault(f"{inst.getName()} is {inst.getPlacementStatus()}, not placed")
        for supply, kind_of_net in (("VDD", "POWER"), ("VSS", "GROUND")):
            iterm = inst.findITerm(supply)
            if iterm is None or iterm.getNet() is None or iterm.getNet().getSigType() != kind_of_net:
                fault(f"{inst.getName()}/{supply} is not on the {kind_of_net.lower()} net")


def check_connections(groups):
    """No spare pin reaches a clock net, a scan pin or any cell outside its group."""
    clock = 0
    scan = 0
    for key, cells in groups.items():
        members = {inst.getId() for inst in cells.values()}
        for inst in cells.values():
            if inst.getMaster().findMTerm("SI") is not None:
                fault(f"{inst.getName()} is a scan flop")
                scan += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                if net.getSigType() == "CLOCK":
                    fault(f"{pin_name(iterm)} is on clock net {net.getName()}")
                    clock += 1
                for other in net.getITerms():
                    if other.getInst().getId() in members:
                        continue
                    if other.getMTerm().getName() in ("SI", "SE") or other.getMTerm().getSigType() == "CLOCK":
                        fault(f"{pin_name(iterm)} reaches {pin_name(other)}")
                        scan += 1
                for bterm in net.getBTerms():
                    if bterm.getName().startswith(("scan_", "core_clk", "apb_clk")):
                        fault(f"{pin_name(iterm)} reaches port {bterm.getName()}")
                        scan += 1
    return clock, scan


def row_spans(block):
    """Row boxes by their lower edge: {y: [(x_min, x_max, y_max), ...]}."""
    spans = {}
    for row in block.getRows():
        box = row.getBBox()
        spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), box.yMax()))
    return spans


def group_centres(groups):
    centres = {}
    for key, cells in groups.items():
        points = [centre(inst) for inst in cells.values()]
        centres[key] = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))
    return centres


def check_places(block, dbu, groups, spans, centres):
    """Every spare on a row and near its group's centre, and every group inside its own grid cell
    (the core cut into as many equal columns and rows as the names count), within GRID_TOLERANCE_UM."""
    count = 0
    for key, cells in groups.items():
        for inst in cells.values():
            box = inst.getBBox()
            if not any(low <= box.xMin() and box.xMax() <= high and box.yMax() <= top
                       for low, high, top in spans.get(box.yMin(), [])):
                fault(f"{inst.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um is not on a row")
                count += 1
            x, y = centre(inst)
            distance = (abs(x - centres[key][0]) + abs(y - centres[key][1])) / dbu
            if distance > SPREAD_UM:
                fault(f"{inst.getName()} lies {distance:.1f} um from its group's centre (at most {SPREAD_UM:.0f} um)")
                count += 1
    core = block.getCoreArea()
    width = core.dx() / (max(key[0] for key in groups) + 1)
    height = core.dy() / (max(key[1] for key in groups) + 1)
    tolerance = GRID_TOLERANCE_UM * dbu
    for (column, row), (x, y) in sorted(centres.items()):
        west = core.xMin() + column * width
        south = core.yMin() + row * height
        if not (west - tolerance <= x <= west + width + tolerance and south - tolerance <= y <= south + height + tolerance):
            fault(f"spare_{column}_{row} at ({x / dbu:.2f}, {y / dbu:.2f}) um lies outside its grid cell "
                  f"({west / dbu:.2f}, {south / dbu:.2f}) to ({(west + width) / dbu:.2f}, {(south + height) / dbu:.2f}) um")
            count += 1
    return count, width / dbu, height / dbu


def check_pitch(centres, dbu):
    """Gap between neighbouring group columns, the median over the grid rows of the distance between
    their groups in that row, at most PITCH_UM; the same for rows."""
    widest = {}
    for axis, label, other in ((0, "column", "row"), (1, "row", "column")):
        order = sorted({key[axis] for key in centres})
        gaps = []
        for first, second in zip(order, order[1:]):
            distances = []
            for key, point in centres.items():
                if key[axis] != first:
                    continue
                partner = (second, key[1]) if axis == 0 else (key[0], second)
                if partner in centres:
                    distances.append(centres[partner][axis] - point[axis])
            if not distances:
                fault(f"no grid {other} holds groups of both {label}s {first} and {second}")
                continue
            gap = statistics.median(distances) / dbu
            gaps.append(gap)
            if gap <= 0 or gap > PITCH_UM:
                fault(f"group {label}s {first} and {second} lie {gap:.2f} um apart "
                      f"(0 to {PITCH_UM:.0f} um, increasing with the index)")
        widest[label] = max(gaps) if gaps else float("inf")
        if len(order) < 2:
            fault(f"fewer than two group {label}s")
    return widest


def check_cover(block, dbu, spans, group_centre):
    """Every tile of TILE_UM from the core's south-west corner with TILE_SHARE of row area holds a group's centre."""
    core = block.getCoreArea()
    tile = TILE_UM * dbu
    needed = 0
    uncovered = 0
    x = core.xMin()
    while x < core.xMax():
        y = core.yMin()
        east = min(x + tile, core.xMax())
        while y < core.yMax():
            north = min(y + tile, core.yMax())
            area = 0
            for bottom, segments in spans.items():
                for low, high, top in segments:
                    width = min(high, east) - max(low, x)
                    height = min(top, north) - max(bottom, y)
                    if width > 0 and height > 0:
                        area += width * height
            if area >= TILE_SHARE * tile * tile:
                needed += 1
                if not any(x <= cx < east and y <= cy < north for cx, cy in group_centre.values()):
                    uncovered += 1
                    fault(f"tile at ({x / dbu:.2f}, {y / dbu:.2f}) um with {area / dbu**2:.0f} um2 of rows holds no group")
            y = north
        x = east
    return needed, uncovered


def farthest_row_point(dbu, spans, group_centre):
    """Largest Manhattan distance from a row point, sampled every SAMPLE_UM, to the nearest group centre."""
    step = SAMPLE_UM * dbu
    worst = 0.0
    centres = list(group_centre.values())
    next_y = None
    for bottom in sorted(spans):
        if next_y is not None and bottom < next_y:
            continue
        next_y = bottom + step
        for low, high, _ in spans[bottom]:
            x = low
            while x <= high:
                worst = max(worst, min(abs(x - cx) + abs(bottom - cy) for cx, cy in centres))
                x += step
    return worst / dbu


def main():
    if len(sys.argv) != 2:
        cannot_run("usage: check_spares.py DATABASE")
    block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    spans = row_spans(block)
    if not spans:
        cannot_run(f"no rows in {sys.argv[1]}")

    groups = find_groups(block)
    if not groups:
        fault("no spare groups in the database")
        print(f"FAIL  {len(faults)} spare fault(s)")
        sys.exit(1)
    cells = sum(len(group) for group in groups.values())
    print(f"      {len(groups)} spare groups, {cells} spare cells")

    before = len(faults)
    for key in sorted(groups):
        check_group(key, groups[key])
    summary(len(faults) - before, f"every group holds its {len(GROUP)} cells, inputs on its own tie net, outputs open, "
            "dont_touch, supplies connected")
    clock, scan = check_connections(groups)
    summary(clock, "no spare pin on a clock net")
    summary(scan, "no spare in a scan chain or at a clock or scan pin")
    group_centre = group_centres(groups)
    count, width, height = check_places(block, dbu, groups, spans, group_centre)
    summary(count, f"every spare on a row within {SPREAD_UM:.0f} um of its group's centre, every group in its "
            f"grid cell of {width:.2f} by {height:.2f} um")

    before = len(faults)
    widest = check_pitch(group_centre, dbu)
    summary(len(faults) - before, f"largest gap between neighbouring group columns {widest['column']:.2f} um, "
            f"rows {widest['row']:.2f} um (at most {PITCH_UM:.0f} um)")
    needed, uncovered = check_cover(block, dbu, spans, group_centre)
    summary(uncovered, f"{needed - uncovered} of {needed} tiles of {TILE_UM:.0f} um with at least "
            f"{100 * TILE_SHARE:.0f}% row area hold a group")
    print(f"      farthest row point from a group centre: {farthest_row_point(dbu, spans, group_centre):.1f} um "
          "(Manhattan)")

    if faults:
        print(f"FAIL  {len(faults)} spare fault(s)")
        sys.exit(1)
    print("PASS  spare groups complete, tied off, apart from the logic and on the grid")


try:
    main()
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    cannot_run("check_spares.py stopped")
