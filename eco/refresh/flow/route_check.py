# The router's own checker (drt::check_drc) on a whole block, every net's wires as they stand, for
# the ECO `refresh`'s route (flow/refresh_eco.tcl), which routes the nets of the markers on touched
# nets again. It judges nothing itself; sign-off's routing check is the judge.
# Usage: openroad -python route_check.py IN.odb REPORT THREADS
import re
import sys
from pathlib import Path


def fail(message):
    print(f"route_check: {message}", flush=True)
    sys.exit(1)


def main():
    from openroad import Design, Tech

    if len(sys.argv) != 4:
        fail("usage: route_check.py IN.odb REPORT THREADS")
    in_odb, report, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {threads}")
    design.readDb(in_odb)
    Path(report).unlink(missing_ok=True)
    if design.evalTclString(f"catch {{drt::check_drc -output_file {report}}} message") != "0":
        fail(f"drt::check_drc stopped: {design.evalTclString('set message')}")
    if not Path(report).is_file():
        fail(f"drt::check_drc wrote no report {report}")
    # A bare check reports false markers along the edges of its tiles, which run every seven
    # global-routing cells (run E6, revision A: 862 markers on the whole block, their places at
    # multiples of 3.99 um in x or y). Those on a tile's edge go to REPORT.edges, the rest stay in
    # REPORT.
    block = design.getBlock()
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    if len(xs) < 2 or len(ys) < 2:
        fail("the block has no global-routing grid")
    units = block.getDbUnitsPerMicron()
    pitch = (7 * (xs[1] - xs[0]), 7 * (ys[1] - ys[0]))
    origin = (xs[0], ys[0])
    tolerance = int(0.06 * units)
    text = Path(report).read_text()
    entries = ["violation type" + entry for entry in text.split("violation type")[1:]]
    inner, edges = [], []
    for entry in entries:
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", entry)
        if found is None:
            fail(f"a marker without its place in {report}: {entry.strip()!r}")
        x1, y1, x2, y2 = (int(round(float(value) * units)) for value in found.groups())

        def on_edge(low, high, axis):
            line = origin[axis] + round((low + high) / 2 - origin[axis]) // pitch[axis] * pitch[axis]
            return any(low - tolerance <= edge <= high + tolerance for edge in (line, line + pitch[axis]))

        (edges if on_edge(x1, x2, 0) or on_edge(y1, y2, 1) else inner).append(entry)
    Path(report + ".edges").write_text("".join(edges))
    Path(report).write_text("".join(inner))
    print(f"route_check: {len(entries)} markers, {len(edges)} of them on a check tile's edge "
          f"({pitch[0] / units:.2f} x {pitch[1] / units:.2f} um), {len(inner)} left in {report}", flush=True)


if __name__ == "__main__":
    main()
