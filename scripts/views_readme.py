#!/usr/bin/env python3
import argparse
import csv
import textwrap
from pathlib import Path

TEXT = """Pombal-BTB revision {revision} hand-off views

Built by make views REV={revision} from {results}.

{files}

Layout. {name}.gds is the flow's final GDS, streamed with the kit's layer map. {gds}

Abstract. {name}.lef gives the outline, the signal pins on M4 and M5, VDD and VSS on M9, and
an obstruction over every layer that the block uses, with three kinds of opening. On M7 the
reserved tracks ({stripes}) are left free for the chip's buses. Around each signal pin the
obstruction is cut back by the layer's largest spacing (0.072 um on M4 and M5) and opened to the
block edge along the pin's layer, so that the chip routes into the pin from outside. Each VDD
and VSS strap on M9 is cleared by 1 um, the M9 spacing of wide metal, over the block's full
height, so that the chip's M9 straps lie over them. abstract_lef.py checks that no M7 shape
enters a reserved stripe, that the stripes are the database's M7 routing blockages, and that no
obstruction comes within its layer's spacing of a pin shape or of the pin's way to the edge.

Timing models. Two Liberty models for each mode (func, shift) and corner (ss, ff): the late
model lib/{name}_MODE_CORNER_late.lib for setup and the early model _early.lib for hold, which
the chip reads with read_liberty -max and -min. Each starts from OpenSTA's write_timing_model,
written in a session with that corner alone from the mode's SDC without its driving cells, which
leaves out the block's on-chip variation derates and gives only the latest clock-to-output.
model_views.sh then times the block behind its own ports (BUFx2 drivers, 10 fF loads, each clock
at its pin early by the block's insertion delay) flat and with that model, and moves each pin's
arcs by the difference in worst slack: setup, hold, clock-to-output in the late model from the
latest arrival and in the early model from the earliest. write_timing_model gives rst_n and
presetn setup arcs and neither recovery nor removal arcs, and the resets have no hold arcs because
their hold is false. The models so carry the block's derates, and the chip sets no derate on the
block's cell. The comparison is repeated with the clock ports at 30 and 90 ps and with every data
input at 20 and 60 ps, each set with set_input_transition on ports without a driving cell, so that
no driver's delay enters either run (BUFx2 gives 23.6 ps at clk and 12.9 ps at res_entry[9] at SS,
and the trial on release 1.0's layouts about 36 and 26 ps). At the clock points the data inputs
are at 20 ps, and at the data points the clock ports keep BUFx2.
The clock-to-output tables are indexed by the clock pin's transition (input_net_transition) and
the output load. The setup and hold tables are indexed by the clock pin's transition
(related_pin_transition) and the constrained pin's transition (constrained_pin_transition), each
axis at the nominal transition and at the two points. Each arc's slope is its change between the
two points of a class, and each entry is the nominal value plus each slope times the distance of
its transition from the nominal one, without a cross term. The nominal value keeps the BUFx2
driver's delay on the model's pin capacitance, which differs from its delay on the block's own
load, and a chip's driver sees the same difference. On the stand-in top the models equal flat
timing at BUFx2 and follow its slopes within 0.01 ps. On the trial on release 1.0's layouts
every port group of both modes and revisions is within 3 ps of flat timing: input setup 1.3 ps
pessimistic at most, input hold up to 1.3 ps optimistic, clock-to-output up to 2.0 ps optimistic
for setup and 0.8 ps pessimistic for hold, and reset setup up to 2.9 ps optimistic. The output arcs do not follow an input's
transition: a slow rst_n edge slows the func clock-to-output of req_ready in flat timing, so for
the ready outputs in func the models hold only while rst_n arrives with a nominal edge.
model_standin_check.txt gives the reference comparison, and model_check.txt compares each
write_timing_model model with the routed block's own timing.

Parasitics. {name}.spef is the flow's final extraction with the kit's one set of extraction
rules. ASAP7 has a single RC corner, so the same SPEF serves SS and FF.

Constraints. constraints/func.sdc and constraints/shift.sdc are the mode constraints as read by
OpenSTA on this layout and written out again, so they read without /opt/signoff/sdc.tcl. Port budgets are
given against a register clock pin (-reference_pin), the register nearest the mean clock
arrival at every corner.

Pins. {name}_pins.csv lists each signal pin shape of the final database: name, direction,
layer, centre and rectangle in um from the block's south-west corner.

Checks: {checks}
"""


def size(path):
    value = path.stat().st_size
    for unit in ["B", "KB", "MB", "GB"]:
        if value < 1024 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--name", default="pombal_btb")
    parser.add_argument("--blockages", type=Path, required=True, help="M7 blockages of the database")
    parser.add_argument("--gds-check", type=Path, required=True)
    parser.add_argument("--checks", required=True)
    args = parser.parse_args()

    rows = [f"{'file':<44}{'size':>10}"]
    for path in sorted(args.views.rglob("*")):
        if path.is_file() and path.name != "README.txt":
            rows.append(f"{str(path.relative_to(args.views)):<44}{size(path):>10}")
    with args.blockages.open() as source:
        lefts = sorted((float(row["x_min"]), float(row["x_max"])) for row in csv.DictReader(source))
    stripes = (f"{len(lefts)} stripes {lefts[0][1] - lefts[0][0]:.3f} um wide every "
               f"{lefts[1][0] - lefts[0][0]:.3f} um from x = {lefts[0][0]:.3f} um, full height")
    gds_lines = args.gds_check.read_text().strip().splitlines() if args.gds_check.exists() else ["not run"]
    if gds_lines[-1].startswith("PASS") and "waived" in gds_lines[-1]:
        gds = ("The kit has no layout of fakeram_256x64, so each SRAM is an empty cell of that name,"
               " to be replaced with the memory's own layout at the chip level; the GDS check waives"
               " that by name and finds every macro placed as in the database.")
    elif gds_lines[-1].startswith("PASS"):
        gds = "Every macro cell in it holds its layout."
    else:
        gds = ("The GDS check failed: " + "; ".join(gds_lines) +
               ". The kit has no layout of fakeram_256x64, so each SRAM is an empty cell of that name,"
               " to be replaced with the memory's own layout at the chip level.")
    text = TEXT.format(
        revision=args.revision, results=args.results, files="\n".join(rows),
        name=args.name, gds=gds, stripes=stripes, checks=args.checks)
    paragraphs = []
    for paragraph in text.split("\n\n"):
        if paragraph.startswith("file "):
            paragraphs.append(paragraph)
        else:
            paragraphs.append(textwrap.fill(" ".join(paragraph.split()), 96))
    args.views.joinpath("README.txt").write_text("\n\n".join(paragraphs))


if __name__ == "__main__":
    main()
