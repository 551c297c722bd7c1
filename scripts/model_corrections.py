#!/usr/bin/env python3
import argparse
import copy
import csv
import math
import re
import sys
from pathlib import Path

RESETS = ("rst_n", "presetn")
CONSTRAINTS = {
    "setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold",
}
CLOCK_EDGES = ("rising_edge", "falling_edge")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 20]}'")
        item = match.group(0)
        position = match.end()
        if not (item.isspace() or item.startswith("/*") or item == "\\\n"):
            found.append(item)
    return found


class Statement:
    def __init__(self, name, kind, value=None, args=None, body=None):
        self.name = name
        self.kind = kind
        self.value = value
        self.args = args or []
        self.body = body

    def attribute(self, name):
        values = [item.value for item in self.body if item.kind == "simple" and item.name == name]
        if len(values) > 1:
            raise LibertyError(f"{self.name}({','.join(self.args)}): {name} given {len(values)} times")
        return values[0].strip('"') if values else None

    def groups(self, name):
        return [item for item in self.body if item.kind == "group" and item.name == name]


def parse(items, index, closing):
    # statements until the closing brace: simple (a : b;), complex (a(b);) and groups (a(b) { ... })
    body = []
    while True:
        if index >= len(items):
            if closing:
                raise LibertyError("file ends inside a group")
            return body, index
        item = items[index]
        if item == "}":
            if not closing:
                raise LibertyError("unmatched '}'")
            return body, index + 1
        if not re.fullmatch(r"[A-Za-z_][\w.]*", item):
            raise LibertyError(f"statement starts with '{item}'")
        follow = items[index + 1] if index + 1 < len(items) else None
        if follow == ":":
            end = index + 2
            while end < len(items) and items[end] not in (";", "}"):
                end += 1
            if end >= len(items) or end == index + 2:
                raise LibertyError(f"attribute {item} has no value")
            if "{" in items[index + 2:end]:
                raise LibertyError(f"'{{' in the value of attribute {item}")
            body.append(Statement(item, "simple", value=" ".join(items[index + 2:end])))
            index = end + 1 if items[end] == ";" else end
            continue
        if follow != "(":
            raise LibertyError(f"'{follow}' after {item}")
        end = index + 2
        while end < len(items) and items[end] != ")":
            if items[end] in ("{", "}", "(", ";"):
                raise LibertyError(f"'{items[end]}' in the arguments of {item}")
            end += 1
        if end >= len(items):
            raise LibertyError(f"arguments of {item} not closed")
        args = [value for value in items[index + 2:end] if value != ","]
        index = end + 1
        if index < len(items) and items[index] == "{":
            inner, index = parse(items, index + 1, True)
            body.append(Statement(item, "group", args=args, body=inner))
        else:
            if index < len(items) and items[index] == ";":
                index += 1
            body.append(Statement(item, "complex", args=args))


def read_liberty(path):
    items = tokens(Path(path).read_text())
    body, _ = parse(items, 0, False)
    if len(body) != 1 or body[0].name != "library" or body[0].kind != "group":
        raise LibertyError(f"{path}: one library group expected")
    return body[0]


def write_liberty(statement, depth=0):
    pad = "  " * depth
    if statement.kind == "simple":
        return f"{pad}{statement.name} : {statement.value};\n"
    args = ", ".join(statement.args)
    if statement.kind == "complex":
        return f"{pad}{statement.name}({args});\n"
    text = f"{pad}{statement.name}({args}) {{\n"
    for item in statement.body:
        text += write_liberty(item, depth + 1)
    return text + f"{pad}}}\n"


def table_values(table):
    rows = [item for item in table.body if item.kind == "complex" and item.name == "values"]
    if len(rows) != 1:
        raise LibertyError(f"{table.name}: {len(rows)} values statements")
    return rows[0]


def shift_table(table, amount):
    values = table_values(table)
    shifted = []
    for row in values.args:
        numbers = [float(value) for value in row.strip('"').split(",")]
        shifted.append('"' + ",".join(f"{value + amount:.5f}" for value in numbers) + '"')
    values.args = shifted


def label(key):
    return " ".join(part for part in key if part)


def read_figures(path):
    figures = {}
    with open(path) as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != ["pin", "kind", "related", "ps"]:
            raise LibertyError(f"{path}: header {reader.fieldnames} not understood")
        for row in reader:
            key = (row["pin"], row["kind"], row["related"])
            if key in figures:
                raise LibertyError(f"{path}: {key} given twice")
            if row["ps"] == "none":
                figures[key] = None
                continue
            try:
                figures[key] = float(row["ps"])
            except ValueError:
                raise LibertyError(f"{path}: {label(key)} reads '{row['ps']}'") from None
            if not math.isfinite(figures[key]):
                raise LibertyError(f"{path}: {label(key)} reads '{row['ps']}'")
    if not figures:
        raise LibertyError(f"{path}: no figures")
    return figures


def pins_of(cell):
    for item in cell.body:
        if item.kind != "group":
            continue
        if item.name == "pin":
            yield item
        elif item.name == "bus":
            for inner in item.body:
                if inner.kind == "group" and inner.name == "pin":
                    yield inner
                elif inner.kind == "group":
                    raise LibertyError(f"bus {item.args[0]}: group {inner.name} not understood")


def arc_kind(pin, direction, timing):
    # the pin figure that corrects an arc, as (pin, kind, related)
    kind = timing.attribute("timing_type") or "combinational"
    related = timing.attribute("related_pin")
    if kind in CLOCK_TREE:
        return None
    if related is None:
        raise LibertyError(f"pin {pin}: {kind} arc without related_pin")
    if direction == "input" and kind in CONSTRAINTS:
        if pin in RESETS:
            return (pin, "reset", "") if CONSTRAINTS[kind] == "setup" else (pin, "reset_hold", "")
        return (pin, f"input_{CONSTRAINTS[kind]}", "")
    if direction == "output" and kind in CLOCK_EDGES:
        return (pin, "output_clock", "")
    if direction == "output" and kind == "combinational" and related in RESETS:
        return (pin, "reset_output", related)
    raise LibertyError(f"pin {pin}: {kind} arc from {related} not understood")


def correct(args):
    raw = read_liberty(args.raw)
    flat = read_figures(args.flat)
    model = read_figures(args.model)
    cells = raw.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{args.raw}: {len(cells)} cells, one expected")
    cell = cells[0]

    # a reset path to an output that the model has no arc for is found in the flat run alone
    for key in set(flat) - set(model):
        if key[1] == "reset_output":
            model[key] = None
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise LibertyError(f"figures of {args.flat} and {args.model} differ in their keys, e.g. {only[:3]}")
    differences = {}
    for key in flat:
        if flat[key] is None and model[key] is None:
            continue
        if flat[key] is None:
            raise LibertyError(f"{label(key)}: a path in the model run, none in the flat run")
        if model[key] is None:
            differences[key] = None
            continue
        differences[key] = model[key] - flat[key]

    pins = {pin.args[0].strip('"'): pin for pin in pins_of(cell)}
    for pin, _, _ in differences:
        if pin not in pins:
            raise LibertyError(f"pin {pin} has figures but is not in the model {args.raw}")

    late_shifts = []
    early_shifts = []
    used = set()
    for name, pin in pins.items():
        direction = pin.attribute("direction")
        if direction not in ("input", "output"):
            raise LibertyError(f"pin {name}: direction {direction} not understood")
        for timing in pin.groups("timing"):
            found = arc_kind(name, direction, timing)
            if found is None:
                continue
            tables = {item.name: item for item in timing.body if item.kind == "group"}
            unknown = set(tables) - set(CONSTRAINT_TABLES + DELAY_TABLES + TRANSITION_TABLES)
            if unknown:
                raise LibertyError(f"pin {name}: tables {sorted(unknown)} not understood")
            if found[1] == "reset_hold":
                # the resets' hold is false in both modes, so its arcs stay as written
                continue
            if found[1] == "output_clock":
                for kind, shifts in (("output_setup", late_shifts), ("output_hold", early_shifts)):
                    key = (name, kind, "")
                    if differences.get(key) is None:
                        raise LibertyError(f"pin {name}: clock to output arc but no {kind} figure from both runs")
                    used.add(key)
                    sign = 1 if kind == "output_setup" else -1
                    shifts.append((timing, DELAY_TABLES, sign * differences[key], key))
                continue
            if differences.get(found) is None:
                raise LibertyError(f"pin {name}: {found[1]} arc but no figure from both runs")
            used.add(found)
            if found[1] == "reset_output":
                late_shifts.append((timing, DELAY_TABLES, differences[found], found))
            else:
                for shifts in (late_shifts, early_shifts):
                    shifts.append((timing, CONSTRAINT_TABLES, differences[found], found))

    limits = []
    for key, difference in sorted(differences.items()):
        if key in used:
            continue
        if key[1] == "reset_output" and difference is None:
            limits.append(f"{key[2]} to {key[0]}: no arc in the model, flat slack {flat[key]:.1f} ps")
            continue
        if difference is None:
            raise LibertyError(f"{label(key)}: a path in the flat run, none in the model run")
        raise LibertyError(f"{label(key)}: a figure with no arc of its kind in the model")
    if limits and not args.allow_missing_reset_arcs:
        raise LibertyError("flat paths without a model arc: " + "; ".join(limits))

    lines = []
    for side, shifts in (("late", late_shifts), ("early", early_shifts)):
        library = copy.deepcopy(raw)
        lookup = {id(original): duplicate for original, duplicate in zip(_timings(raw), _timings(library))}
        for timing, names, amount, key in shifts:
            target = lookup[id(timing)]
            for table in target.body:
                if table.kind == "group" and table.name in names:
                    shift_table(table, amount)
        library.args = [f"{args.name}_{side}"]
        for item in library.body:
            if item.kind == "simple" and item.name == "comment":
                item.value = (f'"written by model_corrections.py: {Path(args.raw).name} with each pin\'s arcs moved to the '
                              f'flat block\'s {side} slack on the stand-in top"')
        out = Path(args.late if side == "late" else args.early)
        out.write_text(write_liberty(library))
        lines.append(f"{out}: {len(shifts)} arcs moved")

    report = [f"corrections of {args.raw} from {args.flat} against {args.model}, in ps (model less flat slack)",
              f"{'pin':<20}{'kind':<14}{'related':<9}{'flat':>10}{'raw model':>11}{'shift':>9}"]
    for key in sorted(used):
        report.append(f"{key[0]:<20}{key[1]:<14}{key[2]:<9}{flat[key]:10.1f}{model[key]:11.1f}"
                      f"{differences[key]:9.1f}")
    report.extend(lines)
    for line in limits:
        report.append(f"model limitation: {line}")
    text = "\n".join(report) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    largest = max(abs(differences[key]) for key in used)
    print(f"{args.name}: {len(used)} pin figures, largest shift {largest:.1f} ps, "
          f"{len(limits)} flat paths without a model arc")
    for line in limits:
        print(f"model limitation: {line}")
    return 0


def _timings(library):
    for cell in library.groups("cell"):
        for pin in pins_of(cell):
            yield from pin.groups("timing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_timing_model's model of one mode and corner")
    parser.add_argument("--flat", required=True, help="pin figures of the flat reference run")
    parser.add_argument("--model", required=True, help="pin figures of the raw model's reference run")
    parser.add_argument("--name", required=True, help="library name, to which _late and _early are added")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--report")
    parser.add_argument("--allow-missing-reset-arcs", action="store_true",
                        help="report a reset to output path without a model arc instead of failing")
    args = parser.parse_args()
    try:
        return correct(args)
    except (LibertyError, OSError, ValueError) as error:
        print(f"FAIL model corrections: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
