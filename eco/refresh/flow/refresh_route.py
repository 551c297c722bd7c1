# The window route of the ECO `refresh` (flow/refresh_eco.tcl): the nets of one attempt routed
# alone in windows, every other net held as fixed wires, as flow/eco_route.py routes the hold ECO's
# delay cells (whose windows, cut-down and wire reading it takes unchanged, so that the frozen
# flow's route stays as it is). Unlike that route it writes its result with violations too and
# names every net whose route is open or leaves the windows, so that the calling session routes
# them again with the nets of the router's markers, and it gives the router more iterations
# (END_ITERATION below).
# Usage: openroad -python refresh_route.py IN.odb NETS OUT.odb DRC_REPORT MARGIN_UM THREADS
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_route import check_routes, cut_down, route_windows  # noqa: E402


# The hold ECO's route ends at the router's 10th iteration (flow/eco_route.py). Here a whole
# attempt over every touched net of revision B still ended there with 70, 42 and 2 markers (run E6),
# while the counts were still falling.
END_ITERATION = 30


def fail(message):
    print(f"refresh_route: {message}", flush=True)
    sys.exit(1)


# The nets of a list whose wires do not join all their pins or come within a guard distance of a
# window's edge: flow/eco_route.py's check, one net at a time, which prints its reason and stops
# at the first such net.
def bad_routes(block, names, windows, guard):
    bad = []
    for name in sorted(names):
        try:
            check_routes(block, {name}, windows, guard)
        except SystemExit:
            bad.append(name)
    return bad


def main():
    from openroad import Design, Tech

    if len(sys.argv) != 7:
        fail("usage: refresh_route.py IN.odb NETS OUT.odb DRC_REPORT MARGIN_UM THREADS")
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
    if not touched:
        fail(f"no nets in {nets_file}")
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} not found")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    windows = route_windows(block, touched, int(margin_um * units))
    removed, held = cut_down(block, touched, windows)
    print(f"refresh_route: {len(touched)} nets in {len(windows)} windows, {removed} cells removed, "
          f"{held} nets held as fixed wires", flush=True)

    if design.evalTclString(f"catch {{detailed_route -output_drc {drc_report} -verbose 1 "
                            f"-droute_end_iter {END_ITERATION}}}") != "0":
        fail("detailed_route stopped")
    odb.write_db(block.getDb(), out_odb)

    try:
        report = open(drc_report).read()
    except OSError:
        fail(f"no violation report {drc_report}")
    violations = report.count("violation type")
    in_markers = {name for line in report.splitlines() if "srcs:" in line
                  for name in (word[4:] for word in line.split() if word.startswith("net:"))}
    for name in bad_routes(block, touched - in_markers, windows, units):
        print(f"refresh_route: bad route {name}: see the eco_route line above", flush=True)
        violations += 1
    if violations:
        fail(f"{violations} routing violations and bad routes, see {drc_report}")
    print(f"refresh_route: {len(touched)} nets routed, every pin joined, no violations", flush=True)


if __name__ == "__main__":
    main()
