import struct
import sys
import zlib

import odb

# openroad -python -exit scripts/layout_picture.py DATABASE OUT.png [WIDTH]

database_path = sys.argv[1]
picture_path = sys.argv[2]
picture_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = picture_width / die.dx()
picture_height = max(1, int(die.dy() * scale))

# colours by instance name, first match wins; SRAM capture registers yellow, SRAM clock buffers magenta
palette = [
    ("bank0_word", (240, 200, 0)),
    ("bank1_word", (240, 200, 0)),
    ("line1_next", (240, 200, 0)),
    ("line2_next", (240, 200, 0)),
    ("u_fifo.read_data", (240, 200, 0)),
    ("clkbuf_memory_", (230, 0, 230)),
    ("u_packer", (220, 140, 40)),
    ("g_engine[0]", (60, 110, 200)),
    ("g_engine[1]", (70, 170, 90)),
    ("u_front", (60, 110, 200)),
    ("u_merger", (220, 140, 40)),
    ("u_register", (170, 70, 170)),
    ("scan_", (200, 60, 60)),
]
other_cell = (150, 150, 150)
macro_fill = (40, 40, 40)
partition_fill = (205, 210, 225)
background = (255, 255, 255)
pixels = [bytearray(background * picture_width) for _ in range(picture_height)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(picture_width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(picture_height - 1, int((box.yMax() - die.yMin()) * scale))
    row_bytes = bytes(colour) * (x1 - x0 + 1)
    for y in range(y0, y1 + 1):
        row = pixels[picture_height - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = row_bytes


def frame(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(picture_width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(picture_height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in (y0, y1):
        row = pixels[picture_height - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)
    for y in range(y0, y1 + 1):
        row = pixels[picture_height - 1 - y]
        row[3 * x0:3 * x0 + 3] = bytes(colour)
        row[3 * x1:3 * x1 + 3] = bytes(colour)


placed = 0
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        if master.getName().startswith("RM_IHPSG13"):
            fill(box, macro_fill)
        else:
            fill(box, partition_fill)
            frame(box, (0, 0, 0))
        continue
    if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    name = instance.getName().replace("\\", "")
    colour = other_cell
    for pattern, pattern_colour in palette:
        if pattern in name:
            colour = pattern_colour
            break
    fill(box, colour)
    placed += 1

frame(die, (0, 0, 0))
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            fill(shape, (220, 0, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture_width, picture_height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print("layout_picture: %s, %d x %d pixels, %d cells" % (picture_path, picture_width, picture_height, placed))
