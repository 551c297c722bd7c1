import argparse
import sys
from pathlib import Path

import odb


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL no block in {path}")
    return db.getChip().getBlock()


# the raw wire stream (opcodes and operands), which holds every segment, via and patch
def wire_stream(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            via = sbox.getTechVia() or sbox.getBlockVia() if sbox.isVia() else None
            layer = sbox.getTechLayer()
            boxes.append((swire.getWireType(), sbox.getWireShapeType(),
                          layer.getName() if layer else "", via.getName() if via else "",
                          sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="nets that the ECO may route again")
    parser.add_argument("--routed", help="database whose wires the touched nets must carry")
    parser.add_argument("--routed-list", help="lines of a routed database and its net list, one a route "
                        "attempt in order, paths from the list's folder: each touched net must carry the "
                        "wires of the last attempt that routed it")
    parser.add_argument("--removed", help="nets that the ECO took out with their cells, each absent after it")
    args = parser.parse_args()

    if not Path(args.nets).is_file():
        raise SystemExit(f"FAIL missing net list {args.nets}")
    touched = set(Path(args.nets).read_text().split())
    before = load(args.before)
    after = load(args.after)

    removed = set()
    if args.removed:
        if not Path(args.removed).is_file():
            raise SystemExit(f"FAIL missing list of removed nets {args.removed}")
        removed = set(Path(args.removed).read_text().split())

    failures = []
    compared = 0
    for name in sorted(removed):
        if before.findNet(name) is None:
            failures.append(f"{name}: listed as removed but not in the database before the ECO")
        elif after.findNet(name) is not None:
            failures.append(f"{name}: listed as removed but still in the database after the ECO")
    for net in before.getNets():
        name = net.getName()
        if name in touched or name in removed:
            continue
        other = after.findNet(name)
        if other is None:
            failures.append(f"{name}: missing after the ECO")
            continue
        if wire_stream(net) != wire_stream(other):
            failures.append(f"{name}: wire changed")
        if special_boxes(net) != special_boxes(other):
            failures.append(f"{name}: special wires changed")
        compared += 1
    for net in after.getNets():
        if before.findNet(net.getName()) is None and net.getName() not in touched:
            failures.append(f"{net.getName()}: new net outside the net list")

    routed_checked = 0
    if args.routed and args.routed_list:
        raise SystemExit("FAIL --routed and --routed-list together")
    if args.routed_list:
        listing = Path(args.routed_list)
        if not listing.is_file():
            raise SystemExit(f"FAIL missing routed list {listing}")
        source_of = {}
        attempts = []
        for number, line in enumerate(listing.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"FAIL {listing} line {number} is not a database and a net list: {line!r}")
            db_path, nets_path = (listing.parent / field for field in fields)
            if not nets_path.is_file():
                raise SystemExit(f"FAIL missing net list {nets_path}")
            names = set(nets_path.read_text().split())
            if not names:
                raise SystemExit(f"FAIL empty net list {nets_path}")
            attempts.append(load(db_path))
            for name in names:
                if name not in touched:
                    failures.append(f"{name}: routed in {db_path.name} but not in the net list")
                source_of[name] = len(attempts) - 1
        if not attempts:
            raise SystemExit(f"FAIL no route attempt in {listing}")
        for name in sorted(touched):
            target = after.findNet(name)
            if name not in source_of:
                failures.append(f"{name}: in the net list but routed by no attempt")
                continue
            source = attempts[source_of[name]].findNet(name)
            if source is None or target is None:
                failures.append(f"{name}: missing in the routed or the final database")
            elif not wire_stream(target) or wire_stream(source) != wire_stream(target):
                failures.append(f"{name}: wire differs from the attempt that routed it")
            routed_checked += 1
    if args.routed:
        routed = load(args.routed)
        for name in sorted(touched):
            source = routed.findNet(name)
            target = after.findNet(name)
            if source is None or target is None:
                failures.append(f"{name}: missing in the routed or the final database")
            elif not wire_stream(target) or wire_stream(source) != wire_stream(target):
                failures.append(f"{name}: wire differs from the routed database")
            routed_checked += 1

    for line in failures[:50]:
        print(f"FAIL {line}")
    print(f"{compared} untouched nets compared, {routed_checked} routed nets compared, "
          f"{len(failures)} differences")
    sys.exit(1 if failures or compared == 0 else 0)


if __name__ == "__main__":
    main()
