"""Nets whose wires lie on a pin of a cell that the ECO `refresh` added, on the pin's layer above M1
(the scan flip-flop's D, SE and SI are on M2), and that belong to another net. flow/refresh_eco.tcl
routes each of them again, since the window route holds every other net's wires fixed and a short
under a new pin would stay. Usage: refresh_pin_conflicts.py DATABASE NEW_CELLS_FILE
Prints one line `conflict NET` for each such net, then `conflicts: N nets, M upper pin shapes`."""
import importlib.util
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("eco_route", ROOT / "flow" / "eco_route.py")
eco_route = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_route)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: refresh_pin_conflicts.py DATABASE NEW_CELLS_FILE")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    names = Path(sys.argv[2]).read_text().split()
    if not names:
        sys.exit("no new cells listed")
    pins = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"new cell {name} not found")
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 1:
                    pins.append((layer.getName(), eco_route.corners(rect), iterm.getNet().getName()))
    if not pins:
        print("conflicts: 0 nets, 0 upper pin shapes")
        return
    xmin = min(p[1][0] for p in pins)
    ymin = min(p[1][1] for p in pins)
    xmax = max(p[1][2] for p in pins)
    ymax = max(p[1][3] for p in pins)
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
        for layer, box in shapes:
            if box[2] < xmin or box[0] > xmax or box[3] < ymin or box[1] > ymax:
                continue
            if any(layer == pin[0] and net.getName() != pin[2] and eco_route.overlap(box, pin[1])
                   for pin in pins):
                conflicts.add(net.getName())
                break
    for name in sorted(conflicts):
        print(f"conflict {name}")
    print(f"conflicts: {len(conflicts)} nets, {len(pins)} upper pin shapes")


if __name__ == "__main__":
    main()
