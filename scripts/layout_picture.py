# ============================================================================
# layout_picture.py
# Small PNG of a placed or routed block, cells by unit
# ============================================================================
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH]

import struct
import sys
import zlib

import odb

COLORS = [
    ("u_loop.u_issue",  (200, 60, 50)),
    ("u_loop.g_lane",   (50, 100, 190)),
    ("u_loop",          (120, 170, 230)),
    ("u_timing",        (230, 150, 40)),
    ("u_md",            (230, 150, 40)),
    ("",                (60, 160, 80)),
]
MACRO = (150, 150, 150)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DATABASE PNG [WIDTH]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    scale = width / die.dx()
    height = int(die.dy() * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    # Cells, macros first so that cells in channels stay visible
    instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    painted = 0
    for inst in instances:
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or not inst.isPlaced():
            continue
        if master.isBlock():
            color = MACRO
        else:
            name = inst.getName()
            color = next(color for prefix, color in COLORS if name.startswith(prefix))
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            start = (y * width + max(0, x0)) * 3
            end = (y * width + min(width, x1)) * 3
            pixels[start:end] = bytes(color) * ((end - start) // 3)
        painted += 1
    if painted == 0:
        sys.exit("no placed instance to draw")
    write_png(sys.argv[2], pixels, width, height)
    print(f"{sys.argv[2]}: {width} x {height} pixels, {painted} instances")


if __name__ == "__main__":
    main()
