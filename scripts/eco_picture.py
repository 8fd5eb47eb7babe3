# ============================================================================
# eco_picture.py
# PNG of the region that an ECO changed
# ============================================================================
# Run as: openroad -python -exit scripts/eco_picture.py START FINAL PNG [--margin UM] [--width PX]

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import write_png  # noqa: E402

START_CELL = (215, 215, 215)
MACRO = (150, 150, 150)
WIRE = (40, 90, 220)
BACKGROUND = (255, 255, 255)
KINDS = [
    ("diode",      ("diode",),                                          (255, 170, 180)),
    ("clock gate", ("sdlclkp", "dlclkp"),                               (190, 0, 140)),
    ("flop",       ("df", "sdf", "edf", "sedf"),                        (120, 0, 0)),
    ("buffer",     ("buf", "clkbuf", "clkdlybuf", "dlygate", "dlymetal"), (255, 110, 60)),
    ("logic",      ("",),                                               (220, 20, 20)),
]
PREFIX = "sky130_fd_sc_hd__"


def read_block(path):
    # Check the file and its header first, because read_db aborts the whole
    # process on a missing or foreign file without a usable message.
    if not path.is_file():
        sys.exit(f"eco_picture: no database at {path}")
    with open(path, "rb") as file:
        if file.read(8) != b"EHTABDAN":
            sys.exit(f"eco_picture: {path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        sys.exit(f"eco_picture: cannot read {path}")
    return database.getChip().getBlock()


def is_filler(inst):
    master = inst.getMaster()
    return master.getName().startswith(PREFIX + "fill_") or master.getType() == "CORE_SPACER"


def kind_of(inst):
    cell = inst.getMaster().getName().removeprefix(PREFIX)
    return next(kind for kind in KINDS if cell.startswith(kind[1]))


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            yield box.xMin(), box.yMin(), box.xMax(), box.yMax()


def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    boxes = list(wire_shapes(wire))
    if not boxes:
        return wire.getLength(), wire.count(), None
    bbox = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return wire.getLength(), wire.count(), bbox


def overlaps(box, region):
    return box[2] >= region[0] and box[0] <= region[2] and box[3] >= region[1] and box[1] <= region[3]


def main():
    parser = argparse.ArgumentParser(description="Write a PNG of the cells and wires that an ECO changed")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the new cells")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    args = parser.parse_args()

    start = read_block(args.start)
    final = read_block(args.final)
    micron = final.getDbUnitsPerMicron()
    start_names = {inst.getName() for inst in start.getInsts()}
    start_wires = {net.getName(): wire_signature(net) for net in start.getNets()}

    # New cells and their region
    new_cells = [inst for inst in final.getInsts()
                 if inst.getName() not in start_names and not is_filler(inst) and inst.isPlaced()]
    if not new_cells:
        sys.exit(f"eco_picture: {args.final} has no placed cell that {args.start} lacks")
    boxes = [inst.getBBox() for inst in new_cells]
    die = final.getDieArea()
    margin = int(args.margin * micron)
    region = (max(die.xMin(), min(b.xMin() for b in boxes) - margin),
              max(die.yMin(), min(b.yMin() for b in boxes) - margin),
              min(die.xMax(), max(b.xMax() for b in boxes) + margin),
              min(die.yMax(), max(b.yMax() for b in boxes) + margin))

    # Rerouted nets
    rerouted = [net for net in final.getNets()
                if net.getWire() is not None and wire_signature(net) != start_wires.get(net.getName())]
    wires_in_region = {}
    for net in rerouted:
        shapes = [box for box in wire_shapes(net.getWire()) if overlaps(box, region)]
        if shapes:
            wires_in_region[net.getName()] = shapes

    width = args.width
    scale = width / (region[2] - region[0])
    height = max(1, round((region[3] - region[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, color):
        x0, x1, y0, y1 = max(0, x0), min(width, x1), max(0, y0), min(height, y1)
        for y in range(y0, y1):
            pixels[(y * width + x0) * 3:(y * width + x1) * 3] = bytes(color) * (x1 - x0)
        return x1 > x0 and y1 > y0

    def paint(box, color):
        x0 = int((max(box[0], region[0]) - region[0]) * scale)
        x1 = max(x0 + 1, int((min(box[2], region[2]) - region[0]) * scale))
        y0 = int((region[3] - min(box[3], region[3])) * scale)
        y1 = max(y0 + 1, int((region[3] - max(box[1], region[1])) * scale))
        return fill(x0, y0, x1, y1, color)

    # Cells and wires
    new_names = {inst.getName() for inst in new_cells}
    macros, cells, added = [], [], []
    for inst in final.getInsts():
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not inst.isPlaced() or is_filler(inst) or not overlaps(box, region):
            continue
        if inst.getName() in new_names:
            added.append((box, kind_of(inst)[2]))
        elif inst.getMaster().isBlock():
            macros.append((box, MACRO))
        else:
            cells.append((box, START_CELL))
    wires = [(box, WIRE) for shapes in wires_in_region.values() for box in shapes]
    for box, color in macros + cells:
        paint(box, color)
    drawn = [paint(box, color) for box, color in wires + added]
    if not any(drawn):
        sys.exit("eco_picture: no new cell or rerouted wire to draw in the region")

    # Legend squares
    side = max(6, width // 80)
    fill(0, 0, len(KINDS) * 2 * side, 2 * side, BACKGROUND)
    for index, (_, _, color) in enumerate(KINDS):
        fill(side // 2 + index * 2 * side, side // 2, side // 2 + index * 2 * side + side, side // 2 + side, color)
    write_png(args.png, pixels, width, height)

    # Summary
    counts = {name: 0 for name, _, _ in KINDS}
    for inst in new_cells:
        counts[kind_of(inst)[0]] += 1
    print(f"region (um)      {region[0] / micron:.2f} {region[1] / micron:.2f} "
          f"{region[2] / micron:.2f} {region[3] / micron:.2f}")
    print(f"new cells        {len(new_cells)}")
    for name, _, color in KINDS:
        print(f"  {name:<14} {counts[name]:>5}   rgb{color}")
    print("legend           squares left to right in the order above")
    print(f"rerouted nets    {len(wires_in_region)} in the region, {len(rerouted)} in the block")
    print(f"{args.png}: {width} x {height} pixels")


main()
