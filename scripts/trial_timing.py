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
SIGNOFF_HOLD = {"a": 10.2, "b": 10.0}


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
    args = parser.parse_args()
    return standin(args) if args.command == "standin" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
