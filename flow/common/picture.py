# ===========================================================================
# picture.py  Placement picture of a database, coloured by unit
# ===========================================================================

import os
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

database_path = sys.argv[1]
picture_path = sys.argv[2]
picture_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Unit colours, by the first level of the instance name
unit_colours = {
    "u_lane":           (150, 150, 150),
    "u_deskew":         (230, 120,  40),
    "u_crc":            (220,  60,  60),
    "u_link_writer":    (200, 180,  40),
    "u_local_writer":   (120, 200,  60),
    "u_batch_table":    ( 40, 170, 160),
    "u_sequencer":      ( 60, 120, 230),
    "u_memory":         (150,  90, 210),
    "u_credit":         (230,  90, 180),
    "u_apb":            (110, 110,  60),
    "u_gearbox":        (200,  50,  50),
    "u_descrambler":    (240, 170,  50),
    "u_decoder":        (200, 180,  40),
    "u_prbs":           (120, 200,  60),
    "u_elastic":        ( 40, 170, 160),
    "u_registers":      (110, 110,  60),
    "u_clock":          ( 20,  20,  20),
}
other_colour = (190, 190, 160)
macro_colour = (70, 70, 160)
block_colour = (215, 215, 215)
blockage_colour = (235, 235, 250)

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
scale = picture_width / die.dx()
picture_height = max(1, int(die.dy() * scale))
image = numpy.full((picture_height, picture_width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, outline=False):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = picture_height - max(1, int((box.yMax() - die.yMin()) * scale))
    bottom = picture_height - int((box.yMin() - die.yMin()) * scale)
    top = max(0, top)
    bottom = min(picture_height, max(top + 1, bottom))
    if outline:
        image[top:bottom, left:left + 1] = colour
        image[top:bottom, right - 1:right] = colour
        image[top:top + 1, left:right] = colour
        image[bottom - 1:bottom, left:right] = colour
    else:
        image[top:bottom, left:right] = colour


# Routing blockages (fabric stripes)
for blockage in block.getObstructions():
    fill(blockage.getBBox(), blockage_colour)

# Blocks and macros first, cells on top
cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.getType() == "BLOCK" and master.getName().startswith("fakeram"):
        fill(box, macro_colour)
    elif master.getType() == "BLOCK":
        fill(box, block_colour)
        fill(box, (60, 60, 60), outline=True)
    elif master.isCore() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append(instance)

for instance in cells:
    unit = instance.getName().replace("\\", "").split(".")[0].split("/")[0]
    colour = other_colour
    for prefix, candidate in unit_colours.items():
        if unit.startswith(prefix):
            colour = candidate
            break
    fill(instance.getBBox(), colour)

fill(die, (0, 0, 0), outline=True)

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(picture_height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", picture_width, picture_height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: {picture_path} {picture_width} x {picture_height}")
