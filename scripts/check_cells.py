"""Vt mix, utilization and outline (openroad -python -no_init -exit check_cells.py DATABASE)."""
import os
import re
import sys

from database_check import check, load, misses

MACRO = "fakeram7_256x256"
MACRO_COUNT = 8
SLVT_MAX = 28.0
SPARE = re.compile(r"spare_(\d+_\d+)_[a-z0-9_]+")
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
# Release 1.2's bound on logic cells, spares apart (release 1.1: 70,710). CHECK_CELLS_LOGIC_MAX
# sets another bound, to see the check fail.
LOGIC_MAX = int(os.environ.get("CHECK_CELLS_LOGIC_MAX", "68000"))


def main():
    if len(sys.argv) != 2:
        print("MISS  usage: check_cells.py DATABASE")
        sys.exit(1)
    _, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()

    # cell census
    # Fill and decap (CORE_SPACER) add neither to the count nor to the area. Taps and end caps add
    # to the area, as in the runs table, but are not logic cells. Spare cells (spare_*, whose groups
    # check_spares.py checks) are counted apart and given with and without in the area and SLVT share.
    macros = []
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    taps = 0
    fill = 0
    vt_count = {"L": 0, "R": 0, "SL": 0}
    spare_vt = {"L": 0, "R": 0, "SL": 0, "other": 0}
    spare_groups = set()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        kind = master.getType()
        spare = SPARE.fullmatch(inst.getName())
        if master.isBlock():
            macros.append(master.getName())
            macro_area += area
        elif kind == "CORE_SPACER":
            fill += 1
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            taps += 1
            cell_area += area
        elif spare:
            spare_area += area
            spare_groups.add(spare.group(1))
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
            spare_vt[match.group(1) if match else "other"] += 1
        else:
            cell_area += area
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
            if match:
                vt_count[match.group(1)] += 1
            else:
                unknown.append(master.getName())

    check(macros == [MACRO] * MACRO_COUNT, f"{macros.count(MACRO)} {MACRO} macros and "
          f"{len(macros) - macros.count(MACRO)} other blocks (expected {MACRO_COUNT} and none)")
    check(not unknown, "every logic cell is an ASAP7 LVT, RVT or SLVT cell"
          + (f" ({len(unknown)} not, e.g. {unknown[0]})" if unknown else ""))
    spares = sum(spare_vt.values())
    logic = sum(vt_count.values()) + len(unknown)
    print(f"      {logic} logic cells: LVT {vt_count['L']}, RVT {vt_count['R']}, SLVT {vt_count['SL']} "
          f"({taps} taps and {fill} fill or decap cells not counted)")
    print(f"      {spares} spare cells in {len(spare_groups)} groups: LVT {spare_vt['L']}, RVT {spare_vt['R']}, "
          f"SLVT {spare_vt['SL']}, other {spare_vt['other']}, {spare_area:.0f} um2")
    check(0 < logic <= LOGIC_MAX, f"{logic} logic cells, spares apart (at most {LOGIC_MAX})")
    share = 100.0 * vt_count["SL"] / logic if logic else 100.0
    check(logic > 0 and share <= SLVT_MAX, f"SLVT share {share:.1f}% of logic cells (at most {SLVT_MAX:.0f}%)")
    if logic:
        print(f"      SLVT share {100.0 * (vt_count['SL'] + spare_vt['SL']) / (logic + spares):.1f}% "
              "of logic and spare cells")

    # utilization
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    print(f"      core {core_area:.0f} um2, macros {macro_area:.0f} um2, standard cells {cell_area:.0f} um2 "
          "with taps, without fill")
    print(f"      standard cells {cell_area + spare_area:.0f} um2 with taps and spares, without fill")
    # Utilization counts the spares, since they take their sites like any other cell.
    cell_area += spare_area
    print(f"      utilization {100.0 * cell_area / (core_area - macro_area):.1f}% of the core less macros, "
          f"{100.0 * cell_area / core_area:.1f}% of the whole core, "
          f"{100.0 * (cell_area + macro_area) / core_area:.1f}% with the macros")

    # outline
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    check(block.getDieAreaPolygon().isRect(), "die is a rectangle")
    check(height > width, f"die {width:.2f} x {height:.2f} um, long side north to south")
    check(abs(height / width / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"aspect {height / width:.4f} (target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%)")

    if misses:
        print(f"FAIL  {len(misses)} cell or outline target(s) missed")
        sys.exit(1)
    print("PASS  cell and outline targets met")


main()
