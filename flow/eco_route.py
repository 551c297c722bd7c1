import sys

import odb


END_ITERATION = 10


def fail(message):
    print(f"eco_route: {message}", flush=True)
    sys.exit(1)


def grown(box, distance):
    return (box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance)


def touches(box, windows):
    return any(box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3]
               and box[3] >= window[1] for window in windows)


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# the shapes of a wire: segments with their end extensions, vias at their points, patches
# relative to the point before them
def wire_shapes(wire):
    shapes = []
    patches = None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            width = path_width(layer, rule)
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()
            if last is not None:
                shapes.append(("wire", layer, segment_box(layer, width, last, (x, y, ext))))
            last = (x, y, ext)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes.append(("via", via, (last[0], last[1])))
            layer = via.getBottomLayer() if layer == via.getTopLayer() else via.getTopLayer()
            last = (last[0], last[1], path_width(layer, rule) // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python binding, so the patches are read from the raw
            # wire data (opcode 14 and three operands), in the decoder's order.
            if patches is None:
                patches = [[wire.getData(index + offset) for offset in range(4)]
                           for index in range(wire.length()) if wire.getOpcode(index) & 31 == 14]
            left, bottom, right, top = patches.pop(0)
            shapes.append(("wire", layer, (last[0] + left, last[1] + bottom,
                                           last[0] + right, last[1] + top)))
        opcode = decoder.next()
    return shapes


def path_width(layer, rule):
    if rule is not None and rule.getLayerRule(layer) is not None:
        return rule.getLayerRule(layer).getWidth()
    return layer.getWidth()


def segment_box(layer, width, begin, end):
    (x1, y1, ext1), (x2, y2, ext2) = sorted([begin, end])
    horizontal = y1 == y2
    if horizontal != (layer.getDirection() == "HORIZONTAL") and width == layer.getWidth():
        width = layer.getWrongWayWidth()
    half = width // 2
    if horizontal:
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)


# route windows: each changed net's guides and pins, grown by the margin
def route_windows(block, touched, margin):
    windows = []
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} not found")
        boxes = [corners(guide.getBox()) for guide in net.getGuides()]
        if not boxes:
            fail(f"net {name} has no route guides")
        boxes += [corners(iterm.getBBox()) for iterm in net.getITerms()]
        boxes += [corners(bterm.getBBox()) for bterm in net.getBTerms()]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        windows.append(grown(box, margin))
    return windows


def cut_down(block, touched, windows):
    access_indices = {inst.getPinAccessIdx() for inst in block.getInsts()}

    # cells outside every window go
    removed = 0
    for inst in list(block.getInsts()):
        if not touches(corners(inst.getBBox()), windows):
            odb.dbInst.destroy(inst)
            removed += 1

    # Every other net turns special with its wires inside the windows as fixed boxes, so the
    # router treats them as obstructions and neither moves them nor needs access to their pins.
    held = 0
    for net in list(block.getNets()):
        if net.getName() in touched:
            continue
        if net.isSpecial():
            for swire in list(net.getSWires()):
                for sbox in list(swire.getWires()):
                    if not touches(corners(sbox), windows):
                        odb.dbSBox.destroy(sbox)
            continue
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        wire = net.getWire()
        if wire is not None:
            shapes = wire_shapes(wire)
            odb.dbWire.destroy(wire)
            kept = [shape for shape in shapes
                    if touches(shape[2] if shape[0] == "wire" else shape[2] * 2, windows)]
            if kept:
                swire = odb.dbSWire.create(net, "FIXED")
                for kind, item, where in kept:
                    if kind == "via":
                        odb.dbSBox.create(swire, item, where[0], where[1], "STRIPE")
                    else:
                        horizontal = where[2] - where[0] > where[3] - where[1]
                        direction = odb.dbSBox.HORIZONTAL if horizontal else odb.dbSBox.VERTICAL
                        odb.dbSBox.create(swire, item, *where, "STRIPE", direction)
                held += 1
        if len(net.getSWires()) == 0 and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet.destroy(net)
        else:
            net.setSpecial()

    # The access points that the full route stored belong to the cell set before the cut, and
    # the router crashes writing its own over them, so they go first.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in access_indices:
                        mpin.clearPinAccess(index)
    for access_point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(access_point)
    return removed, held


def via_shapes(via, x, y):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                            y + box.yMax())) for box in via.getBoxes()]


def overlap(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3]
            and second[1] <= first[3])


# Each changed net must join all its pins, and its wires must stay a guard distance inside the
# windows, since the cells and wires outside them were not there for the router to see.
def check_routes(block, touched, windows, guard):
    inner = [grown(window, -guard) for window in windows]
    for name in sorted(touched):
        net = block.findNet(name)
        if net.getWire() is None:
            fail(f"net {name} left unrouted")
        groups = []
        for kind, item, where in wire_shapes(net.getWire()):
            shapes = [(item.getName(), where)] if kind == "wire" else via_shapes(item, *where)
            for layer, box in shapes:
                if not any(box[0] >= w[0] and box[1] >= w[1] and box[2] <= w[2]
                           and box[3] <= w[3] for w in inner):
                    fail(f"net {name} has a {layer} shape at {box} outside the route windows")
            groups.append(shapes)
        pins = [[(layer.getName(), corners(rect)) for layer, rect in iterm.getGeometries()]
                for iterm in net.getITerms()]
        pins += [[(box.getTechLayer().getName(), corners(box)) for bpin in bterm.getBPins()
                  for box in bpin.getBoxes()] for bterm in net.getBTerms()]
        first_pin = len(groups)
        groups += pins
        parent = list(range(len(groups)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if root(first) != root(second) and any(
                        layer_a == layer_b and overlap(box_a, box_b)
                        for layer_a, box_a in groups[first] for layer_b, box_b in groups[second]):
                    parent[root(first)] = root(second)
        parts = {root(index) for index in range(first_pin, len(groups))}
        if len(parts) != 1:
            fail(f"net {name} is open, its pins fall into {len(parts)} parts")


def main():
    from openroad import Design, Tech

    in_odb, nets_file, out_odb, drc_report = sys.argv[1:5]
    margin_um = float(sys.argv[5])
    threads = int(sys.argv[6])
    tech = Tech()
    design = Design(tech)
    # the session's -threads flag does not reach the router in a Python session
    design.evalTclString(f"set_thread_count {threads}")
    design.readDb(in_odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    touched = set(open(nets_file).read().split())
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    windows = route_windows(block, touched, int(margin_um * units))
    removed, held = cut_down(block, touched, windows)
    print(f"eco_route: {len(touched)} nets in {len(windows)} windows, {removed} cells removed, "
          f"{held} nets held as fixed wires", flush=True)

    # Violations against held wires, which the router may not move, never clear, so the route
    # stops early and the calling session routes those nets as well.
    if design.evalTclString(f"catch {{detailed_route -output_drc {drc_report} -verbose 1 "
                            f"-droute_end_iter {END_ITERATION}}}") != "0":
        fail("detailed_route stopped")
    odb.write_db(block.getDb(), out_odb)

    # router's own violation count
    try:
        violations = open(drc_report).read().count("violation type")
    except OSError:
        fail(f"no violation report {drc_report}")
    if violations:
        fail(f"{violations} routing violations, see {drc_report}")
    check_routes(block, touched, windows, units)
    print(f"eco_route: {len(touched)} nets routed, every pin joined, no violations", flush=True)


if __name__ == "__main__":
    main()
