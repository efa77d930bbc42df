# Draws the layout picture for the readme from a database, one colour for each unit.
# Run as: openroad -python -exit scripts/layout_picture.py <database.odb> <picture.png>
import struct
import sys
import zlib

import numpy
import odb

UM_PER_PIXEL = 0.5

# unit colours, by instance name prefix
COLOURS = [
    ("u_front.u_ingress", (230, 160, 40)),
    ("u_front.u_line_memory", (120, 120, 120)),
    ("u_front", (70, 130, 220)),
    ("u_back.label_table", (60, 170, 90)),
    ("u_back", (150, 210, 110)),
    ("u_ring", (200, 90, 200)),
    ("u_bist", (220, 70, 70)),
    ("u_config", (200, 90, 200)),
    ("u_status", (200, 90, 200)),
]
MACRO = (90, 90, 90)
OTHER = (240, 240, 240)
BACKGROUND = (20, 20, 20)


def colour(name):
    for prefix, rgb in COLOURS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron() * UM_PER_PIXEL
die = block.getDieArea()
width = int(die.dx() / scale) + 1
height = int(die.dy() / scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND

# macros first, cells over them
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) / scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / scale))
    y0 = int((box.yMin() - die.yMin()) / scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / scale))
    rgb = MACRO if master.isBlock() else colour(inst.getName())
    image[height - y1:height - y0, x0:x1] = rgb

# core outline
core = block.getCoreArea()
cx0 = int((core.xMin() - die.xMin()) / scale)
cx1 = int((core.xMax() - die.xMin()) / scale)
cy0 = height - 1 - int((core.yMin() - die.yMin()) / scale)
cy1 = height - 1 - int((core.yMax() - die.yMin()) / scale)
image[cy1, cx0:cx1 + 1] = OTHER
image[cy0, cx0:cx1 + 1] = OTHER
image[cy1:cy0 + 1, cx0] = OTHER
image[cy1:cy0 + 1, cx1] = OTHER

write_png(sys.argv[2], image)
print(f"layout picture {sys.argv[2]}: {width} x {height} pixels at {UM_PER_PIXEL} um a pixel")
