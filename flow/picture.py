"""Picture of a placed sce database: cell density in grey, macros in orange with their pin edge dark, pins in blue.

Run as: openroad -python flow/picture.py DATABASE IMAGE [WIDTH]
"""
import struct
import sys
import zlib

import odb

database_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1


def pixels(box):
    """Pixel span of a box, with y counted from the top of the image."""
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
    return left, min(right, width), top, min(bottom, height)


# cell area per bin of a few pixels, as a share of the bin
bin_size = 5
bins_x = width // bin_size + 1
bins_y = height // bin_size + 1
coverage = [[0.0] * bins_x for _ in range(bins_y)]
bin_area = (bin_size / scale) ** 2
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() == "CORE_WELLTAP":
        continue
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale) // bin_size
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale) // bin_size
    coverage[y][x] += box.getDX() * box.getDY() / bin_area

image = [[(255, 255, 255)] * width for _ in range(height)]
left, right, top, bottom = pixels(block.getCoreArea())
for y in range(top, bottom):
    for x in range(left, right):
        shade = int(245 - 200 * min(1.0, coverage[y // bin_size][x // bin_size]))
        image[y][x] = (shade, shade, shade)

# macros, with a dark band on the edge that carries their pins
for inst in macros:
    left, right, top, bottom = pixels(inst.getBBox())
    for y in range(top, bottom):
        for x in range(left, right):
            image[y][x] = (235, 150, 60)
    for y in range(top, bottom):
        image[y][left] = image[y][right - 1] = (120, 70, 20)
    for x in range(left, right):
        image[top][x] = image[bottom - 1][x] = (120, 70, 20)
    band = max(1, (right - left) // 8)
    span = range(left, left + band) if inst.getOrient() == "R0" else range(right - band, right)
    for y in range(top, bottom):
        for x in span:
            image[y][x] = (150, 80, 20)

# signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        left, right, top, bottom = pixels(pin.getBBox())
        for y in range(max(0, top - 1), min(height, bottom + 1)):
            for x in range(max(0, left - 1), min(width, right + 1)):
                image[y][x] = (30, 80, 210)

rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
