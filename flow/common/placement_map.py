# ============================================================================
# placement_map.py : PNG of a placed database, cells coloured by unit
# ============================================================================
# openroad -python -exit flow/common/placement_map.py DB OUT.png [WIDTH]
import struct
import sys
import zlib

import odb

# named units of both levels; every other unit is light grey
COLOURS = {
    "u_fwd": (200, 30, 30), "u_warm": (240, 110, 110), "u_bwd": (150, 0, 60),
    "u_fwd_bm": (30, 90, 200), "u_unit_a_bm": (90, 150, 240), "u_unit_b_bm": (20, 40, 130),
    "u_llr": (245, 150, 30), "u_seq": (230, 210, 0), "u_bm_table": (60, 170, 70),
    "u_engine0": (200, 30, 30), "u_engine1": (240, 110, 110), "u_engine2": (30, 90, 200),
    "u_engine3": (90, 150, 240), "u_fir_i": (60, 170, 70), "u_fir_q": (120, 200, 120),
    "u_pt_west": (245, 150, 30), "u_pt_east": (245, 150, 30), "u_pass_ctrl": (230, 210, 0),
    "u_reader": (150, 60, 180), "u_writer": (190, 120, 220), "u_reg_file": (0, 150, 150),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


database_path = sys.argv[1]
output_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray([255] * width * height * 3)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = (height - 1 - y) * width
        for x in range(max(0, x0), min(width, x1)):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


# units by the first level of the instance name
units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("TAPCELL") or name.startswith("FILL") or "DECAP" in name:
        continue
    if master.isBlock():
        fill(inst.getBBox(), (60, 60, 60))
        continue
    unit = inst.getName().split("/")[0] if "/" in inst.getName() else "(top)"
    if unit not in units:
        units[unit] = COLOURS.get(unit, (200, 200, 200))
    fill(inst.getBBox(), units[unit])

write_png(output_path, width, height, pixels)
for unit, colour in units.items():
    print("%-24s #%02x%02x%02x" % ((unit,) + colour))
