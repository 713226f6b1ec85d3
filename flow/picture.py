import os
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

database = sys.argv[1]
output = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = color


def frame(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    image[height - 1 - y1:height - y0, x0] = color
    image[height - 1 - y1:height - y0, x1] = color
    image[height - 1 - y1, x0:x1 + 1] = color
    image[height - 1 - y0, x0:x1 + 1] = color


# standard cells by unit, from the instance name
colors = [
    ("u_cluster", (70, 130, 180)),
    ("g_lane", (70, 130, 180)),
    ("u_strip", (220, 140, 40)),
    ("u_lane_shuffle", (220, 140, 40)),
    ("u_crossbar", (200, 60, 60)),
    ("u_bank_arbiter", (200, 60, 60)),
    ("u_delay_memory", (200, 60, 60)),
    ("u_addr_gen", (200, 60, 60)),
    ("u_descriptors", (120, 80, 160)),
    ("u_sample_in", (60, 160, 90)),
    ("u_sample_out", (60, 160, 90)),
    ("u_table_load", (60, 160, 90)),
    ("u_sequencer", (150, 150, 40)),
    ("u_reg", (150, 150, 40)),
    ("u_op_queue", (150, 150, 40)),
]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    name = inst.getName()
    color = (150, 150, 150)
    for prefix, unit_color in colors:
        if prefix in name:
            color = unit_color
            break
    fill(inst.getBBox(), color)

# macros and blockages drawn over the cells
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (205, 215, 225))
        frame(inst.getBBox(), (30, 30, 30))
for blockage in block.getBlockages():
    frame(blockage.getBBox(), (200, 0, 0))
frame(die, (0, 0, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9))
png += chunk(b"IEND", b"")
with open(output, "wb") as handle:
    handle.write(png)
