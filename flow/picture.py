"""Scales the full-resolution layout picture down to a small PNG (picture.py FULL SMALL FACTOR
[MARKS UM_PER_PIXEL]), and draws the marks that flow/picture.tcl lists: spare groups as
white squares, the SRAM clock drivers as red crosses and the SRAMs' clock buffers as yellow
crosses, each over a black halo."""
import sys

import klayout.lay as lay
import numpy

full, small, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
marks = sys.argv[4] if len(sys.argv) > 4 else None
um_per_pixel = float(sys.argv[5]) * factor if len(sys.argv) > 5 else None
image = lay.PixelBuffer.read_png(full)
width, height = image.width(), image.height()
# to_bytes gives the width and height as two 32-bit words, then one BGRA word a pixel.
pixels = numpy.frombuffer(image.to_bytes(), dtype=numpy.uint8, offset=8).reshape(height, width, 4)
height, width = height // factor * factor, width // factor * factor
blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 4)
# Averaged colours are rounded to steps of 16, which keeps the PNG small.
scaled = (blocks.astype(numpy.float32).mean(axis=(1, 3)) / 16).round().clip(0, 15).astype(numpy.uint8) * 17
scaled[..., 3] = 255
if marks:
    # BGRA colours; each mark is drawn over a black halo, which keeps it readable over the wires
    colours = {"spare_group": (255, 255, 255), "sram_driver": (0, 0, 255), "sram_buffer": (0, 255, 255)}
    rows, cols = scaled.shape[0], scaled.shape[1]

    def cross(row, col, size):
        return {(row + d + t, col + e * d) for d in range(-size, size + 1) for e in (1, -1) for t in (0, 1)}

    def square(row, col, size):
        return {(row + dy, col + dx) for dy in range(-size, size + 1) for dx in range(-size, size + 1)
                if max(abs(dy), abs(dx)) >= size - 1}

    with open(marks) as listing:
        for line in listing:
            kind, x, y = line.split()
            col = int(float(x) / um_per_pixel)
            row = rows - 1 - int(float(y) / um_per_pixel)
            shape = square if kind == "spare_group" else cross
            size = 4 if kind == "spare_group" else 7
            halo = {(r + dr, c + dc) for r, c in shape(row, col, size) for dr in (-1, 0, 1) for dc in (-1, 0, 1)}
            for points, colour in ((halo, (0, 0, 0)), (shape(row, col, size), colours[kind])):
                for pr, pc in points:
                    if 0 <= pr < rows and 0 <= pc < cols:
                        scaled[pr, pc, :3] = colour
header = numpy.array([width // factor, height // factor], dtype=numpy.uint32).tobytes()
result = lay.PixelBuffer.from_bytes(header + scaled.tobytes())
result.write_png(small)
