"""Layout picture of an ECO with its new cells outlined, and a close view of them.

    openroad -python -exit eco_picture.py boxes DATABASE CELLS_LIST BOXES_OUT
    $PYTHON_EXE eco_picture.py draw FULL_PNG BOXES SMALL_PNG CLOSE_PNG

The full picture is flow/picture.tcl's, at 0.1 um a pixel from the die's lower left corner.
"""
import sys

PIXEL_UM = 0.1
FACTOR = 4
MARGIN_UM = 6.0
ZOOM = 3  # the close view is enlarged so that single cells stay visible
OUTLINE = (0, 0, 255, 255)  # BGRA: red


def fail(message):
    sys.exit(f"eco_picture: {message}")


def boxes(database, cells_list, out):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    names = [line.strip() for line in open(cells_list) if line.strip()]
    if not names:
        fail(f"no cells in {cells_list}")
    die = block.getDieArea()
    with open(out, "w") as f:
        f.write(f"die {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                fail(f"cell {name} is not in {database}")
            box = inst.getBBox()
            f.write(f"{box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu} {name}\n")


def draw(full_png, boxes_file, small_png, close_png):
    import klayout.lay as lay
    import numpy

    lines = open(boxes_file).read().split("\n")
    die_width, die_height = (float(value) for value in lines[0].split()[1:3])
    cells = [tuple(float(value) for value in line.split()[:4]) for line in lines[1:] if line.strip()]

    image = lay.PixelBuffer.read_png(full_png)
    width, height = image.width(), image.height()
    pixels = numpy.frombuffer(image.to_bytes(), dtype=numpy.uint8, offset=8).reshape(height, width, 4).copy()

    def to_pixels(x1, y1, x2, y2, scale):
        return (int(x1 / scale), int((die_height - y2) / scale), int(x2 / scale), int((die_height - y1) / scale))

    def outline(array, left, top, right, bottom, thickness):
        bottom = min(bottom, array.shape[0] - 1)
        right = min(right, array.shape[1] - 1)
        array[top:top + thickness, left:right + 1] = OUTLINE
        array[bottom - thickness + 1:bottom + 1, left:right + 1] = OUTLINE
        array[top:bottom + 1, left:left + thickness] = OUTLINE
        array[top:bottom + 1, right - thickness + 1:right + 1] = OUTLINE

    def write(array, path):
        header = numpy.array([array.shape[1], array.shape[0]], dtype=numpy.uint32).tobytes()
        lay.PixelBuffer.from_bytes(header + numpy.ascontiguousarray(array).tobytes()).write_png(path)

    # close view: the new cells' region with a margin, at full resolution, each cell outlined
    x1 = min(cell[0] for cell in cells) - MARGIN_UM
    y1 = min(cell[1] for cell in cells) - MARGIN_UM
    x2 = max(cell[2] for cell in cells) + MARGIN_UM
    y2 = max(cell[3] for cell in cells) + MARGIN_UM
    left, top, right, bottom = to_pixels(max(x1, 0), max(y1, 0), min(x2, die_width), min(y2, die_height), PIXEL_UM)
    close = pixels[top:bottom, left:right].copy()
    for cell in cells:
        cl, ct, cr, cb = to_pixels(*cell, PIXEL_UM)
        outline(close, cl - left, ct - top, cr - left, cb - top, 1)
    close[..., 3] = 255
    write(close.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1), close_png)

    # whole block scaled down, with the region outlined
    rows, columns = height // FACTOR * FACTOR, width // FACTOR * FACTOR
    blocks = pixels[:rows, :columns].reshape(rows // FACTOR, FACTOR, columns // FACTOR, FACTOR, 4)
    small = ((blocks.astype(numpy.float32).mean(axis=(1, 3)) / 16).round().clip(0, 15).astype(numpy.uint8) * 17)
    small[..., 3] = 255
    outline(small, left // FACTOR, top // FACTOR, right // FACTOR, bottom // FACTOR, 2)
    write(small, small_png)
    print(f"eco_picture: {len(cells)} cells in {x2 - x1:.1f} x {y2 - y1:.1f} um at ({x1:.1f}, {y1:.1f})")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "boxes":
        boxes(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "draw":
        draw(*sys.argv[2:])
    else:
        fail("usage: eco_picture.py boxes DATABASE CELLS_LIST OUT | draw FULL BOXES SMALL CLOSE")
