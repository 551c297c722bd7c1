"""Nets whose wires lie on, or within spacing of, a shape above M1 of a cell that the ECO `refresh`
added (the scan flip-flop's D, SE and SI pins and its obstructions are on M2), and that belong to
another net. flow/refresh_eco.tcl routes each of them again, since the window route holds every
other net's wires fixed and a short or spacing error at a new cell would stay (run E2: shorts and
end-of-line markers between held wires and the new flip-flops' M2 obstructions).
Usage: refresh_pin_conflicts.py DATABASE NEW_CELLS_FILE
Prints one line `conflict NET` for each such net, then `conflicts: N nets, M upper shapes`."""
import importlib.util
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("eco_route", ROOT / "flow" / "eco_route.py")
eco_route = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_route)


def placed(inst, box):
    """A master's box where the instance puts it (the rows' orientations only)."""
    cell = inst.getBBox()
    x0, y0 = cell.xMin(), cell.yMin()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    elif orient not in ("R0", "MX"):
        sys.exit(f"{inst.getName()}: orientation {orient} not handled")
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    return (x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: refresh_pin_conflicts.py DATABASE NEW_CELLS_FILE")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    names = Path(sys.argv[2]).read_text().split()
    if not names:
        sys.exit("no new cells listed")
    # a wire this near a new cell's shape conflicts with it (M2's end-of-line keep-out reaches
    # about this far)
    bloat = int(round(0.06 * block.getDbUnitsPerMicron()))
    pins = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"new cell {name} not found")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            owner = iterm.getNet().getName() if iterm.getNet() is not None else None
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 1:
                    pins.append((layer.getName(), eco_route.grown(eco_route.corners(rect), bloat), owner))
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING" or layer.getRoutingLevel() <= 1:
                continue
            pins.append((layer.getName(), eco_route.grown(placed(inst, box), bloat), None))
    if not pins:
        print("conflicts: 0 nets, 0 upper shapes")
        return
    # the shapes by tiles of 5 um, so that each wire is tried only against shapes near it
    tile = 5 * block.getDbUnitsPerMicron()
    tiles = {}
    for pin in pins:
        box = pin[1]
        for tx in range(box[0] // tile, box[2] // tile + 1):
            for ty in range(box[1] // tile, box[3] // tile + 1):
                tiles.setdefault((tx, ty), []).append(pin)
    conflicts = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        shapes = []
        for kind, item, where in eco_route.wire_shapes(wire):
            if kind == "wire":
                shapes.append((item.getName(), where))
            else:
                shapes.extend(eco_route.via_shapes(item, *where))
        found = False
        for layer, box in shapes:
            near = [pin for tx in range(box[0] // tile, box[2] // tile + 1)
                    for ty in range(box[1] // tile, box[3] // tile + 1) for pin in tiles.get((tx, ty), ())]
            if any(layer == pin[0] and net.getName() != pin[2] and eco_route.overlap(box, pin[1])
                   for pin in near):
                found = True
                break
        if found:
            conflicts.add(net.getName())
    for name in sorted(conflicts):
        print(f"conflict {name}")
    print(f"conflicts: {len(conflicts)} nets, {len(pins)} upper shapes")


if __name__ == "__main__":
    main()
