"""Sign-off IR feed points at the bumps (openroad -python -no_init -exit bump_sources.py DB [--out FILE | --check FILE])."""
import argparse
import math
import os
import sys
import tomllib

import odb

BUMP_PITCH_UM = 50.0
LANDING_UM = 16.0
FEED_OFFSETS_UM = (-6.0, -2.0, 2.0, 6.0)
LAYER = "M9"
NETS = ("VDD", "VSS")
COMMAND = "openroad -python -no_init -exit scripts/bump_sources.py {db} --out {out}"


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"FAIL  no design in {path}")
    return database.getChip().getBlock()


def bump_sites(block):
    """Sites in the order and with the numbers that flow/pdn.tcl prints."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    center_x = die.xMax() / dbu / 2.0
    center_y = die.yMax() / dbu / 2.0
    columns = int(math.floor(center_x / BUMP_PITCH_UM))
    rows = int(math.floor(center_y / BUMP_PITCH_UM))
    sites = []
    for row in range(-rows, rows + 1):
        for column in range(-columns, columns + 1):
            net = "VDD" if (column + row + columns + rows) % 2 == 0 else "VSS"
            sites.append((net, column + columns, row + rows,
                          center_x + column * BUMP_PITCH_UM, center_y + row * BUMP_PITCH_UM))
    return sites


def top_wires(block):
    """Every M9 special wire of the block as (net, x_low, y_low, x_high, y_high) in um."""
    dbu = block.getDbUnitsPerMicron()
    wires = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia() or layer is None or layer.getName() != LAYER:
                    continue
                wires.append((net.getName(), box.xMin() / dbu, box.yMin() / dbu,
                              box.xMax() / dbu, box.yMax() / dbu))
    return wires


def feed_points(sites, wires):
    """Points 4 um apart along each strap of the bump's net whose center line crosses its landing square."""
    points = {net: [] for net in NETS}
    for net, column, row, site_x, site_y in sites:
        straps = set()
        for wire_net, x_low, y_low, x_high, y_high in wires:
            x = round((x_low + x_high) / 2.0, 4)
            if wire_net != net or x_high - x_low > y_high - y_low:
                continue
            if abs(x - site_x) <= LANDING_UM / 2.0 and y_low <= site_y <= y_high:
                straps.add(x)
        heights = [site_y + offset for offset in FEED_OFFSETS_UM]
        points[net].append(((column, row, site_x, site_y),
                            [(x, round(y, 4)) for x in sorted(straps) for y in heights]))
    return points


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write(path, db_path, points):
    lines = [
        "# Generated, do not edit. Written from the power grid of the database by",
        "#   " + COMMAND.format(db=db_path, out=path),
        "# Each bump feeds its net on every M9 strap of that net whose center line crosses the",
        "# bump's 16 um landing square, at four points 4 um apart inside the square.",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for (column, row, site_x, site_y), bump_points in points[net]:
            lines.append(f"  # bump {net} column {column} row {row} at {site_x:.3f} {site_y:.3f}")
            lines.extend(f'  ["{LAYER}", {number(x)}, {number(y)}],' for x, y in bump_points)
        lines.append("]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check(path, sites, wires):
    """Every point on its own net's M9 and no other, and every bump of the net fed."""
    failures = []
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        return [f"cannot read power.sources from {path}: {error}"]
    half = LANDING_UM / 2.0
    for net in NETS:
        if net not in sources:
            failures.append(f"{net} has no sources")
            continue
        fed = set()
        for point in sources[net]:
            layer, x, y = point
            under = {wire[0] for wire in wires if wire[1] <= x <= wire[3] and wire[2] <= y <= wire[4]}
            if layer != LAYER or under != {net}:
                failures.append(f"{net} point {point} lies on {LAYER} of {sorted(under) or 'no net'}")
            bumps = [site for site in sites if site[0] == net
                     and abs(x - site[3]) <= half and abs(y - site[4]) <= half]
            if not bumps:
                failures.append(f"{net} point {point} lies under no {net} bump")
            fed.update((site[1], site[2]) for site in bumps)
        for site in sites:
            if site[0] == net and (site[1], site[2]) not in fed:
                failures.append(f"{net} bump at column {site[1]} row {site[2]} has no point")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the sources to this file, then check it")
    action.add_argument("--check", help="only check an existing sources file against the database")
    arguments = parser.parse_args()

    block = load(arguments.database)
    sites = bump_sites(block)
    wires = top_wires(block)
    if not wires:
        sys.exit(f"FAIL  no {LAYER} special wires in {arguments.database}")

    path = arguments.check
    if arguments.out:
        path = arguments.out
        points = feed_points(sites, wires)
        write(path, arguments.database, points)
        for net in NETS:
            count = sum(len(bump_points) for _, bump_points in points[net])
            per_bump = sorted({len(bump_points) for _, bump_points in points[net]})
            print(f"{net}: {len(points[net])} bumps, {count} points "
                  f"({' or '.join(map(str, per_bump))} a bump) in {path}")

    failures = check(path, sites, wires)
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print(f"ok    every point of {path} lies on {LAYER} of its own net under one of its bumps, "
          "and every bump has one")


main()
