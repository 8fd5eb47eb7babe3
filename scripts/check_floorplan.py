# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.01
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 6.1
MIN_ROW_WIDTH = 14.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

WINDOW_RAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE_RAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Macro, master and orientation
MACROS = [
    ("u_win_a_lo", WINDOW_RAM, "MX"),
    ("u_win_a_hi", WINDOW_RAM, "MX"),
    ("u_sub_table", TABLE_RAM, "MX"),
    ("u_win_b_lo", WINDOW_RAM, "R0"),
    ("u_win_b_hi", WINDOW_RAM, "R0"),
    ("u_shape_table", TABLE_RAM, "R0"),
    ("u_md_table", TABLE_RAM, "MX"),
    ("u_dwell_table", TABLE_RAM, "R0"),
]

# Port patterns, die edge and the macro whose east edge they must lie past
PIN_SIDES = [
    (["shot_*"], "left", None),
    (["mdc_*"], "top", "u_sub_table"),
    (["blk_*"], "right", None),
    (["reg_*", "scan_*", "test_mode", "clk_reg", "rst_reg_n"], "bottom", "u_shape_table"),
    (["clk_core", "rst_core_n"], "bottom", None),
]

NON_SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'MISS'} {text}")
        if not passed:
            self.misses.append(text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        raise ValueError(f"cannot read {path}")
    return db.getChip().getBlock()


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V",
                 "MACRO_HALO", "CORE_UTILIZATION_TARGET"):
        if not values.get(name):
            raise ValueError(f"{path}: {name} is not set")
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(block, name, master):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), f"*{name}*")]
    if len(found) != 1:
        raise ValueError(f"*{name}* of {master} matches {len(found)} instances")
    return found[0]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(report, block, config):
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    report.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"outline {um(block, die.dx()):.1f} x {um(block, die.dy()):.1f} um, ratio {ratio:.3f}")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = float(config["CORE_UTILIZATION_TARGET"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.1f}% against {target:.0f}%")


def check_macros(report, block, halo):
    macros = {}
    for name, master, orientation in MACROS:
        inst = find_macro(block, name, master)
        macros[name] = inst
        box = inst.getBBox()
        top = um(block, box.yMax())
        remainder = (top - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH
        report.check(inst.getOrient() == orientation,
                     f"{name} orientation {inst.getOrient()}, planned {orientation}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} placement status {inst.getPlacementStatus()}")
        report.check(abs(remainder - round(remainder)) * TOP_EDGE_PITCH < 0.005,
                     f"{name} top edge {top:.3f} um on the {TOP_EDGE_PITCH} um grid + {TOP_EDGE_OFFSET}")

    # Keep-outs
    margin = int(round(halo * block.getDbUnitsPerMicron())) - 1
    keepouts = []
    for name, inst in macros.items():
        box = inst.getBBox()
        keepouts.append((name, box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

    def overlaps(box, keepout):
        _, x1, y1, x2, y2 = keepout
        return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1

    row_hits = [(row.getName(), keepout[0]) for row in block.getRows() for keepout in keepouts
                if overlaps(row.getBBox(), keepout)]
    report.check(not row_hits, f"no row inside a {halo} um macro halo ({len(row_hits)} found)")
    cell_hits = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and any(overlaps(inst.getBBox(), keepout) for keepout in keepouts)]
    report.check(not cell_hits, f"no cell inside a macro halo ({len(cell_hits)} found)")

    short_rows = [row.getName() for row in block.getRows() if um(block, row.getBBox().dx()) < MIN_ROW_WIDTH]
    report.check(not short_rows, f"no row segment under {MIN_ROW_WIDTH} um ({len(short_rows)} found)")

    # Soft blockages over channels between neighbours in a row
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for left_name, right_name in (("u_win_a_lo", "u_win_a_hi"), ("u_win_a_hi", "u_sub_table"),
                                  ("u_win_b_lo", "u_win_b_hi"), ("u_win_b_hi", "u_shape_table")):
        left = macros[left_name].getBBox()
        right = macros[right_name].getBBox()
        y1, y2 = max(left.yMin(), right.yMin()), min(left.yMax(), right.yMax())
        covered = any(box.xMin() <= left.xMax() and box.xMax() >= right.xMin()
                      and box.yMin() <= y1 and box.yMax() >= y2 for box in soft)
        report.check(covered, f"soft blockage over the channel {left_name} to {right_name}")
    return macros


def check_pins(report, block, macros):
    die = block.getDieArea()
    grouped = set()
    for patterns, side, east_of in PIN_SIDES:
        terms = [term for term in block.getBTerms()
                 if any(fnmatch.fnmatch(term.getName(), pattern) for pattern in patterns)]
        if not terms:
            report.check(False, f"ports {' '.join(patterns)} exist")
            continue
        limit = macros[east_of].getBBox().xMax() if east_of else None
        if patterns[0] == "clk_core":
            limit_west = min(inst.getBBox().xMin() for inst in macros.values())
        else:
            limit_west = None
        wrong = []
        for term in terms:
            grouped.add(term.getName())
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes or term.getBPins()[0].getPlacementStatus() == "NONE":
                wrong.append(f"{term.getName()} unplaced")
                continue
            box = boxes[0]
            edge = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                    "bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax()}
            if not edge[side]:
                wrong.append(f"{term.getName()} off the {side} edge")
            elif limit is not None and box.xMin() < limit:
                wrong.append(f"{term.getName()} west of {east_of}")
            elif limit_west is not None and box.xMax() > limit_west:
                wrong.append(f"{term.getName()} east of the west channel")
        report.check(not wrong, f"{len(terms)} ports {' '.join(patterns)} on the {side} edge"
                     + (f": {', '.join(wrong[:4])}" if wrong else ""))
    signal = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    loose = sorted(set(signal) - grouped)
    report.check(not loose, f"every signal port has a planned side ({len(loose)} without: {' '.join(loose[:4])})")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if NON_SCAN_FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    report.check(scan and not flops,
                 f"every flop is a scan flop ({len(scan)} scan, {len(flops)} not"
                 + (f", such as {flops[0].getName()} {flops[0].getMaster().getName()})" if flops else ")"))


def check_layers(report, block, config, limits):
    top = limits["routing"]["top_layer"]
    report.check(config["MIN_ROUTING_LAYER"] == SIGNAL_LAYERS[0] and config["MAX_ROUTING_LAYER"] == top == SIGNAL_LAYERS[-1],
                 f"signal layers {config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}, limit {top}")
    report.check(config["IO_PLACER_H"] in SIGNAL_LAYERS and config["IO_PLACER_V"] in SIGNAL_LAYERS,
                 f"pin layers {config['IO_PLACER_H']} and {config['IO_PLACER_V']}")
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  if term.getSigType() not in ("POWER", "GROUND")
                  for pin in term.getBPins() for box in pin.getBoxes()}
    report.check(pin_layers and pin_layers <= set(SIGNAL_LAYERS),
                 f"signal pins on {' '.join(sorted(pin_layers)) or 'no layer'}")
    high = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is not None
            and _wire_layers(net.getWire()) - set(SIGNAL_LAYERS + ["li1"])}
    report.check(not high, f"no signal wire above {SIGNAL_LAYERS[-1]} ({len(high)} nets)")
    supply_pins = {box.getTechLayer().getName() for term in block.getBTerms()
                   if term.getSigType() in ("POWER", "GROUND")
                   for pin in term.getBPins() for box in pin.getBoxes()}
    report.check(supply_pins == {limits["routing"]["top_supply_layer"]},
                 f"supply pins on {' '.join(sorted(supply_pins)) or 'no layer'}")


# The routing layers of a net's wire: the layer of each segment, and both
# routing layers of each via
def _wire_layers(wire):
    layers = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                if via is None:
                    raise RuntimeError(f"a via of net {wire.getNet().getName()} has no via definition")
                layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
            elif shape.layer is None:
                raise RuntimeError(f"a segment of net {wire.getNet().getName()} has no layer")
            else:
                layers.add(shape.layer.getName())
    return layers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="database after floorplan initialization and scan swap")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--limits", required=True, help="locked limits")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        limits = tomllib.loads(Path(args.limits).read_text())
        check_outline(report, read_block(args.floorplan), config)
        placed = read_block(args.placed)
        macros = check_macros(report, placed, float(config["MACRO_HALO"]))
        check_pins(report, placed, macros)
        check_scan(report, placed)
        check_layers(report, placed, config, limits)
    except Exception as error:
        print(f"check_floorplan: cannot check: {type(error).__name__}: {error}")
        sys.exit(2)

    if report.misses:
        print(f"check_floorplan: {len(report.misses)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
