#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["fetch_inputs", "fetch_outputs", "backend_inputs", "backend_outputs", "apb_inputs", "apb_outputs",
          "scan_inputs", "scan_outputs", "resets"]
# the resets carry no hold check, since their hold is false by constraint in both modes
NO_HOLD = {"resets"}
# the block's own hold at FF in sign-off, run F11 (release 1.3), printed beside the flat figure only
SIGNOFF_HOLD = {"a": 10.0, "b": 10.2}
CHECK_KINDS = {"input_setup", "input_hold", "reset"}
OUTPUT_KINDS = {"output_setup", "output_hold"}


def standin(args):
    # one top port per block pin, joined to the block by the port's own net
    widths = {}
    directions = {}
    with open(args.pins) as source:
        for row in csv.DictReader(source):
            found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", row["pin"])
            if not found:
                sys.exit(f"trial_timing: pin name {row['pin']} not understood")
            name, bit = found.group(1), found.group(2)
            directions[name] = row["direction"]
            if bit is not None:
                widths[name] = max(widths.get(name, 0), int(bit) + 1)
            else:
                widths.setdefault(name, 0)
    if "clk" not in directions or "pclk" not in directions:
        sys.exit(f"trial_timing: no clock pin in {args.pins}")
    names = sorted(directions)
    lines = [f"module pombal_btb_trial ({', '.join(names)});"]
    for name in names:
        width = f"[{widths[name] - 1}:0] " if widths[name] else ""
        lines.append(f"  {directions[name]} {width}{name};")
    lines.append("")
    lines.append("  pombal_btb u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


def read_slacks(path, run, missing):
    figures = {}
    if not Path(path).exists():
        missing.append(f"{path}: not found")
        return figures
    with open(path) as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != ["run", "basis", "mode", "corner", "group", "check", "ps"]:
            missing.append(f"{path}: header {reader.fieldnames} not understood")
            return figures
        for row in reader:
            if row["run"] != run:
                missing.append(f"{path}: row of run {row['run']}, {run} expected")
                continue
            value = row["ps"]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    missing.append(f"{path}: {row['group']} {row['check']} reads '{value}'")
                    continue
            figures[(row["basis"], row["group"], row["check"])] = value
    return figures


def compare(args):
    out = Path(args.out)
    misses = []
    rows = []
    inside = []
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            model = read_slacks(out / f"slack_model_{mode}_{corner}.csv", "model", misses)
            flat = read_slacks(out / f"slack_flat_{mode}_{corner}.csv", "flat", misses)
            for group in GROUPS:
                row = {"revision": args.revision, "mode": mode, "corner": corner, "group": group}
                for check in ("setup", "hold"):
                    key = ("constrained", group, check)
                    figures = [model.get(key), flat.get(key)]
                    if None in figures:
                        side = "model" if figures[0] is None else "flat"
                        misses.append(f"{mode} {corner} {group} {check}: no figure from the {side} run")
                        row.update({f"{check}_model": "", f"{check}_flat": "", f"{check}_diff": ""})
                        continue
                    if "none" in figures:
                        if figures != ["none", "none"] or not (check == "hold" and group in NO_HOLD):
                            misses.append(f"{mode} {corner} {group} {check}: no path in the "
                                          f"{'model' if figures[0] == 'none' else 'flat'} run")
                        row.update({f"{check}_model": figures[0], f"{check}_flat": figures[1],
                                    f"{check}_diff": ""})
                        continue
                    difference = figures[0] - figures[1]
                    row.update({f"{check}_model": f"{figures[0]:.1f}", f"{check}_flat": f"{figures[1]:.1f}",
                                f"{check}_diff": f"{difference:.1f}"})
                    if abs(difference) > args.tolerance:
                        misses.append(f"{mode} {corner} {group} {check}: model {figures[0]:.1f} ps, "
                                      f"flat {figures[1]:.1f} ps, diff {difference:+.1f} ps")
                rows.append(row)
            if corner == "ff":
                value = flat.get(("constrained", "inside_block", "hold"))
                if not isinstance(value, float):
                    misses.append(f"{mode} {corner}: no hold figure inside the block")
                else:
                    inside.append((mode, value))

    fields = ["revision", "mode", "corner", "group", "setup_model", "setup_flat", "setup_diff",
              "hold_model", "hold_flat", "hold_diff"]
    with open(out / "comparison.csv", "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    lines = [f"Trial top, revision {args.revision.upper()}: worst slack by port group as constrained, the block's "
             f"late and early models against the flat netlist, in ps", f"top: {args.top}", ""]
    lines.append(f"{'rev':<5}{'mode':<6}{'corner':<7}{'group':<16}"
                 f"{'setup model':>12}{'flat':>9}{'diff':>7}{'hold model':>12}{'flat':>9}{'diff':>7}")
    for row in rows:
        lines.append(f"{row['revision']:<5}{row['mode']:<6}{row['corner']:<7}{row['group']:<16}"
                     f"{row['setup_model']:>12}{row['setup_flat']:>9}{row['setup_diff']:>7}"
                     f"{row['hold_model']:>12}{row['hold_flat']:>9}{row['hold_diff']:>7}")
    lines.append("")
    for mode, value in inside:
        reference = SIGNOFF_HOLD[args.revision]
        lines.append(f"hold between the block's registers, flat, {mode} ff: {value:+.1f} ps, block sign-off "
                     f"{reference:+.1f} ps, difference {value - reference:+.1f} ps")
    lines.append("")
    lines.extend(misses)
    verdict = "PASS" if not misses else "FAIL"
    lines.append(f"{verdict}: {len(rows)} group rows, {2 * len(rows)} figures, "
                 f"{len(misses)} over {args.tolerance:g} ps, missing or unparsed")
    text = "\n".join(lines) + "\n"
    (out / "comparison.txt").write_text(text)
    print(text, end="")
    return 0 if not misses else 1


def read_pins(path, misses):
    figures = {}
    if not Path(path).exists():
        misses.append(f"{path}: not found")
        return figures
    with open(path) as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != ["pin", "kind", "related", "ps"]:
            misses.append(f"{path}: header {reader.fieldnames} not understood")
            return figures
        for row in reader:
            value = row["ps"]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    misses.append(f"{path}: {row['pin']} {row['kind']} reads '{value}'")
                    continue
            figures[(row["pin"], row["kind"], row["related"])] = value
    if not figures:
        misses.append(f"{path}: no figures")
    return figures


def differences_by_key(flat, model, kinds, label, misses):
    found = {}
    for key in sorted(set(flat) | set(model)):
        if kinds is not None and key[1] not in kinds:
            continue
        pair = (model.get(key, "none"), flat.get(key, "none"))
        if pair == ("none", "none"):
            continue
        if "none" in pair:
            # a reset path to an output that the model has no arc for is a known limitation
            if key[1] == "reset_output" and pair[0] == "none":
                continue
            misses.append(f"{label} {' '.join(part for part in key if part)}: model {pair[0]}, flat {pair[1]}")
            continue
        found[key] = pair[0] - pair[1]
    return found


def largest(found):
    value, where = 0.0, "-"
    for key, difference in found.items():
        if abs(difference) > abs(value):
            value, where = difference, " ".join(part for part in key if part)
    return value, where


def largest_difference(flat, model, kinds, label, misses):
    return largest(differences_by_key(flat, model, kinds, label, misses))


def points(args):
    # The nominal point must match exactly. At the transition points the models carry the slope between
    # the two points of a class through the nominal point, so the change between the two must match, and
    # the offset that is left is the SDC driver's delay on the model's pin capacitance, which is shown.
    out = Path(args.out)
    misses = []
    lines = [f"Stand-in top, revision {args.revision.upper()}: the block's late and early models against the flat "
             f"netlist by block pin, in ps: the largest difference at the nominal point, and at the clock and data "
             f"transition points the largest change of the difference between the two points of a class", ""]
    lines.append(f"{'mode':<6}{'corner':<7}{'point':<24}{'pins':>6}{'largest':>9}  at")
    notes = []
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            def load(suffix):
                flat = read_pins(out / f"pins_flat_{mode}_{corner}{suffix}.csv", misses)
                model = read_pins(out / f"pins_model_{mode}_{corner}{suffix}.csv", misses)
                return flat, model

            flat, model = load("")
            if not flat or not model:
                continue
            label = f"{mode} {corner} nominal"
            value, where = largest_difference(flat, model, None, label, misses)
            if abs(value) > args.tolerance:
                misses.append(f"{label}: {where} model less flat {value:+.2f} ps")
            lines.append(f"{mode:<6}{corner:<7}{'nominal':<24}{len(flat):>6}{value:>9.2f}  {where}")

            classes = {}
            for kind, names, kinds in (("clock", args.clock_points, None), ("data", args.data_points, CHECK_KINDS)):
                found = []
                classes[kind] = found
                for name in names:
                    flat, model = load(f"_{kind}_{name}")
                    if not flat or not model:
                        break
                    label = f"{mode} {corner} {kind} {name}"
                    found.append(differences_by_key(flat, model, kinds, label, misses))
                    offset, at = largest(found[-1])
                    notes.append(f"{label}: model less flat {offset:+.2f} ps at {at}, the offset of the nominal "
                                 f"point's driver delay")
                    if kind == "data":
                        # The output arcs depend on the output load alone. A slow rst_n edge also slows the func
                        # clock-to-output of the ready outputs in flat timing, because sta keeps one transition
                        # per pin and the reset and clocked paths share the ready gate.
                        for other in (OUTPUT_KINDS, {"reset_output"}):
                            value, at = largest_difference(flat, model, other, label, misses)
                            if abs(value) >= 0.01:
                                notes.append(f"{label}: output model less flat {value:+.2f} ps at {at}, not "
                                             f"indexed by the input transition")
                if len(found) != 2:
                    continue
                if set(found[0]) != set(found[1]):
                    misses.append(f"{mode} {corner} {kind}: the two points have different pin figures")
                    continue
                change = {key: found[1][key] - found[0][key] for key in found[0]}
                value, where = largest(change)
                label = f"{mode} {corner} {kind} {names[0]} to {names[1]}"
                if abs(value) > args.tolerance:
                    misses.append(f"{label}: {where} model less flat changes by {value:+.2f} ps")
                lines.append(f"{mode:<6}{corner:<7}{kind + ' ' + names[0] + ' to ' + names[1]:<24}"
                             f"{len(change):>6}{value:>9.2f}  {where}")

            # Both classes at their higher transition at once are a table point that the models do not
            # characterize, so the cross term left out is shown and not held to the tolerance. The clock
            # points have the data inputs at the lower data transition, so the data change is taken off.
            flat, model = load("_cross")
            if flat and model and len(classes["clock"]) == 2 and len(classes["data"]) == 2:
                cross = differences_by_key(flat, model, CHECK_KINDS, f"{mode} {corner} cross", misses)
                clock_high = classes["clock"][1]
                data_low, data_high = classes["data"]
                term = {key: cross[key] - clock_high[key] - data_high[key] + data_low[key] for key in cross
                        if key in clock_high and key in data_low and key in data_high}
                value, where = largest(term)
                notes.append(f"{mode} {corner}: clock {args.clock_points[-1]} and data {args.data_points[-1]} "
                             f"together, cross term {value:+.3f} ps at {where}, left out of the models")
    lines.append("")
    lines.extend(notes)
    lines.append("")
    lines.extend(misses)
    verdict = "PASS" if not misses else "FAIL"
    lines.append(f"{verdict}: {len(misses)} over {args.tolerance:g} ps, missing or unparsed")
    text = "\n".join(lines) + "\n"
    (out / "points.txt").write_text(text)
    print(text, end="")
    return 0 if not misses else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("standin", help="stand-in top netlist from the pin table")
    make.add_argument("--pins", required=True)
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="model against flat slack by port group")
    check.add_argument("--out", required=True, help="folder of the slack_RUN_MODE_CORNER.csv files")
    check.add_argument("--revision", required=True, choices=sorted(SIGNOFF_HOLD))
    check.add_argument("--top", required=True, help="which top netlist and parasitics were timed")
    check.add_argument("--tolerance", type=float, default=3.0)
    pins = commands.add_parser("points", help="model against flat slack by block pin at each transition point")
    pins.add_argument("--out", required=True, help="folder of the pins_RUN_MODE_CORNER[_CLASS_POINT].csv files")
    pins.add_argument("--revision", required=True, choices=sorted(SIGNOFF_HOLD))
    pins.add_argument("--clock-points", nargs=2, required=True, help="the clock ports' two transition points")
    pins.add_argument("--data-points", nargs=2, required=True, help="the data inputs' two transition points")
    pins.add_argument("--tolerance", type=float, default=0.1)
    args = parser.parse_args()
    if args.command == "standin":
        return standin(args)
    return compare(args) if args.command == "compare" else points(args)


if __name__ == "__main__":
    sys.exit(main())
