import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_trial.py"
ROUTE_FILES = ("route_summary.txt", "route_drc.rpt", "route.log")


def block_of(db):
    return db.getChip().getBlock()


def block_inst(block):
    inst = block.findInst("u_block")
    if inst is None:
        raise RuntimeError("no instance u_block")
    return inst


def stripe_gap_x(block):
    """An M7 track of the top halfway between the block's first two reserved stripes."""
    inst = block_inst(block)
    bbox = inst.getBBox()
    grid = block.findTrackGrid(block.getTech().findLayer("M7"))
    tracks = [x for x in grid.getGridX() if bbox.xMin() + 7000 < x < bbox.xMin() + 9000]
    return tracks[0], bbox


def new_wire(net):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    return encoder


def bus_wire_between_stripes(block):
    x, bbox = stripe_gap_x(block)
    die = block.getDieArea()
    encoder = new_wire(block.findNet("l2_bus_north[0]"))
    encoder.newPath(block.getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(x, die.yMin())
    encoder.addPoint(x, die.yMax())
    encoder.end()


def pin_wire_removed(block):
    net = block.findNet("req_valid")
    if net is None or net.getWire() is None:
        raise RuntimeError("no routed net req_valid")
    odb.dbWire.destroy(net.getWire())


def pin_wire_cut(block):
    net = block.findNet("res_valid")
    bterm = block.findBTerm("res_valid")
    box = next(iter(next(iter(bterm.getBPins())).getBoxes()))
    y = (box.yMin() + box.yMax()) // 2
    encoder = new_wire(net)
    encoder.newPath(block.getTech().findLayer("M4"), "ROUTED")
    encoder.addPoint(box.xMin(), y)
    encoder.addPoint(box.xMin() + 5000, y)
    encoder.end()


def pin_wire_past_pin(block):
    net = block.findNet("apb_psel")
    bterm = block.findBTerm("apb_psel")
    box = next(iter(next(iter(bterm.getBPins())).getBoxes()))
    x = (box.xMin() + box.xMax()) // 2
    bbox = block_inst(block).getBBox()
    encoder = new_wire(net)
    encoder.newPath(block.getTech().findLayer("M5"), "ROUTED")
    encoder.addPoint(x, box.yMin())
    encoder.addPoint(x, bbox.yMin() + 2000)
    encoder.end()


def signal_via_in_block(block):
    net = block.findNet("l2_bus_north[1]")
    box = next(iter(next(iter(block.findBTerm("l2_bus_north[1]").getBPins())).getBoxes()))
    x = (box.xMin() + box.xMax()) // 2
    die = block.getDieArea()
    bbox = block_inst(block).getBBox()
    m7 = block.getTech().findLayer("M7")
    encoder = new_wire(net)
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(x, die.yMin())
    encoder.addPoint(x, die.yMax())
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(x, (bbox.yMin() + bbox.yMax()) // 2)
    encoder.addTechVia(block.getTech().findVia("VIA67"))
    encoder.end()


def supply_strap_removed(block):
    inst = block_inst(block)
    bbox = inst.getBBox()
    for swire in block.findNet("VDD").getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9" and box.xMin() > bbox.xMin() + 50000:
                odb.dbSBox.destroy(box)
                return
    raise RuntimeError("no VDD M9 strap over the block")


def supply_m8_over_block(block):
    bbox = block_inst(block).getBBox()
    swire = next(iter(block.findNet("VSS").getSWires()))
    middle = (bbox.yMin() + bbox.yMax()) // 2
    odb.dbSBox.create(swire, block.getTech().findLayer("M8"), bbox.xMin(), middle, bbox.xMax(), middle + 2000,
                      "STRIPE")


def supply_m7_over_block(block):
    x, bbox = stripe_gap_x(block)
    swire = next(iter(block.findNet("VDD").getSWires()))
    odb.dbSBox.create(swire, block.getTech().findLayer("M7"), x - 200, bbox.yMin() + 1000, x + 200,
                      bbox.yMax() - 1000, "STRIPE")


def unchanged(block):
    pass


# each database fault and the checks that must fail on it
FAULTS = [
    (unchanged, set()),
    (bus_wire_between_stripes, {"outline", "connect"}),
    (pin_wire_removed, {"connect"}),
    (pin_wire_cut, {"connect"}),
    (pin_wire_past_pin, {"outline"}),
    (signal_via_in_block, {"outline"}),
    (supply_strap_removed, {"connect"}),
    (supply_m8_over_block, {"outline"}),
    (supply_m7_over_block, {"outline"}),
]


def route_violation(out):
    report = out / "route_drc.rpt"
    report.write_text(report.read_text() + "violation type: Short\n\tsrcs: net:req_valid net:req_ready \n"
                      "\tbbox = (100.0000, 150.0000) - (100.0240, 150.0480) on Layer M5\n")


def route_report_unparsed(out):
    report = out / "route_drc.rpt"
    report.write_text(report.read_text() + "violation type: Short\n\tsrcs: net:req_valid\n")


def route_report_missing(out):
    (out / "route_drc.rpt").unlink()


def route_log_count(out):
    log = out / "route.log"
    log.write_text(log.read_text() + "\n[INFO DRT-0199]   Number of violations = 3.\n")


def route_status_failed(out):
    summary = out / "route_summary.txt"
    summary.write_text(summary.read_text().replace("route_status ok", "route_status detailed route failed"))


# each fault of the router's reports and the checks that must fail on it
REPORT_FAULTS = [
    (route_violation, {"route"}),
    (route_report_unparsed, {"route"}),
    (route_report_missing, {"route"}),
    (route_log_count, {"route"}),
    (route_status_failed, {"route"}),
]


def drc_spacing_fault(gds, target):
    """A copy of the merged GDS with an M7 bar 20 nm beside a bus wire in the north margin."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell("pombal_btb_trial")
    m7 = layout.layer(70, 0)
    wires = [shape.bbox() for shape in top.shapes(m7).each() if shape.bbox().height() > 10000]
    if not wires:
        raise RuntimeError(f"{gds}: no long M7 wire in the top cell")
    wire = min(wires, key=lambda box: box.left)
    top.shapes(m7).insert(kdb.Box(wire.right + 20, wire.top - 2000, wire.right + 52, wire.top - 500))
    layout.write(str(target))


def run_check(out, revision, only, odb_path=None, views=None, drc_work=None):
    command = ["openroad", "-python", "-exit", "-no_splash", str(CHECK), str(out), "--revision", revision,
               "--only", only]
    if odb_path is not None:
        command += ["--odb", str(odb_path)]
    if views is not None:
        command += ["--views", str(views), "--drc-work", str(drc_work)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL) ", line)]
    failed = {match.group(1) for line in lines if (match := re.match(r"FAIL (\w+):", line))}
    failed.discard("check_trial")
    return result.returncode, failed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="OUT_DIR of a routed trial that passes")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--views", type=Path, help="views of the revision, for the DRC fault")
    parser.add_argument("--failed-route", type=Path, action="append", default=[],
                        help="OUT_DIR of a trial that must fail, such as the route of an abstract without pin access")
    parser.add_argument("--drc-work", type=Path, help="DRC folder of the passing trial, whose block run is reused")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    database = args.out / "trial.odb"
    if not database.is_file():
        print(f"FAIL trial negative: {database} not found")
        return 1
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)

    def write_copy(fault):
        copy = args.work / f"{fault.__name__}.odb"
        db = odb.dbDatabase.create()
        odb.read_db(db, str(database))
        fault(block_of(db))
        odb.write_db(db, str(copy))
        odb.dbDatabase.destroy(db)
        return copy

    def report_copy(fault):
        copy = args.work / fault.__name__
        copy.mkdir()
        for name in ROUTE_FILES:
            shutil.copyfile(args.out / name, copy / name)
        fault(copy)
        return copy

    misses = 0

    def judge(name, status, failed, lines, expected):
        nonlocal misses
        good = failed == expected and (status != 0) == bool(expected)
        if expected:
            good = good and any(line.startswith("FAIL integration trial") for line in lines)
        else:
            good = good and any(line.startswith("PASS integration trial") for line in lines)
        wanted = f"expected to fail on {', '.join(sorted(expected))}" if expected else "expected to pass"
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: exit {status}, {wanted}", flush=True)
        if not good:
            for line in lines[:6]:
                print(f"    {line}")

    for fault, expected in FAULTS:
        copy = write_copy(fault)
        status, failed, lines = run_check(args.out, args.revision, "connect,outline", odb_path=copy)
        copy.unlink(missing_ok=True)
        judge(fault.__name__, status, failed, lines, expected)

    for fault, expected in REPORT_FAULTS:
        copy = report_copy(fault)
        status, failed, lines = run_check(copy, args.revision, "route")
        judge(fault.__name__, status, failed, lines, expected)

    for out in args.failed_route:
        status, failed, lines = run_check(out, args.revision, "route,connect,outline")
        good = status != 0 and not any(line.startswith("PASS ") for line in lines)
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} failed route {out}: exit {status}, expected to fail "
              f"({', '.join(sorted(failed)) or 'no check named'})", flush=True)
        for line in lines[:8]:
            print(f"    {line}")

    if args.views is not None:
        copy = args.work / "drc_spacing_fault"
        copy.mkdir()
        drc_spacing_fault(args.out / "trial.gds", copy / "trial.gds")
        status, failed, lines = run_check(copy, args.revision, "drc", views=args.views,
                                          drc_work=args.drc_work or args.out / "drc")
        # the fault must show as an M7 rule, whatever else the merged GDS fails on
        flagged = [line for line in lines if re.match(r"FAIL drc: M7\.", line)]
        judge("drc_spacing_fault", status, failed, lines, {"drc"})
        if not flagged:
            misses += 1
            print("FAIL drc_spacing_fault: no M7 rule failed")
        for line in lines:
            if line.startswith("FAIL drc"):
                print(f"    {line}")

    print(f"{'FAIL' if misses else 'PASS'} trial negative: {misses} cases not as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
