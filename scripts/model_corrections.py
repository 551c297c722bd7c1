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
CLOCK_PINS = ("clk", "pclk")
NOMINAL = "nominal"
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


def table_rows(table):
    return [[float(value) for value in row.strip('"').split(",")] for row in table_values(table).args]


def complex_statement(name, values):
    return Statement(name, "complex", args=['"' + ",".join(f"{value:.5f}" for value in values) + '"'])


def clock_table(table, kind, library, points, amounts, data_points=None, data_amounts=None):
    # one row per clock transition (nominal point included), each the written row moved by its point's shift;
    # a check table also has one column per data transition, moved by that point's change from nominal
    template = table.args[0] if table.args else None
    rows = table_rows(table)
    if kind == "delay":
        found = [item for item in library.groups("lu_table_template") if item.args == [template]]
        if len(found) != 1 or found[0].attribute("variable_1") != "total_output_net_capacitance" \
                or found[0].attribute("variable_2") is not None or len(rows) != 1:
            raise LibertyError(f"{table.name}({template}): a table by output load alone expected")
        loads = [item for item in table.body if item.kind == "complex" and item.name == "index_1"]
        if len(loads) != 1:
            raise LibertyError(f"{table.name}({template}): no index_1")
        body = [complex_statement("index_1", points), Statement("index_2", "complex", args=loads[0].args)]
        values = ['"' + ",".join(f"{value + amount:.5f}" for value in rows[0]) + '"' for amount in amounts]
    else:
        if template != "scalar" or len(rows) != 1 or len(rows[0]) != 1:
            raise LibertyError(f"{table.name}({template}): a scalar constraint expected")
        if not data_points:
            raise LibertyError(f"{table.name}: no data transitions for a check table")
        body = [complex_statement("index_1", points), complex_statement("index_2", data_points)]
        values = ['"' + ",".join(f"{rows[0][0] + amount + change:.5f}" for change in data_amounts) + '"'
                  for amount in amounts]
    body.append(Statement("values", "complex", args=values))
    table.body = body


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


def read_transitions(path):
    transitions = {}
    with open(path) as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != ["point", "pin", "edge", "late", "early"]:
            raise LibertyError(f"{path}: header {reader.fieldnames} not understood")
        for row in reader:
            key = (row["point"], row["pin"], row["edge"])
            if key in transitions:
                raise LibertyError(f"{path}: {label(key)} given twice")
            try:
                values = (float(row["late"]), float(row["early"]))
            except ValueError:
                raise LibertyError(f"{path}: {label(key)} reads '{row['late']}', '{row['early']}'") from None
            if not all(math.isfinite(value) and value > 0 for value in values):
                raise LibertyError(f"{path}: {label(key)} reads '{row['late']}', '{row['early']}'")
            transitions[key] = values
    return transitions


def clock_points(transitions, names):
    # the clock transitions of every point, by pin, edge and side, in increasing order
    found = {}
    for pin in CLOCK_PINS:
        for edge in ("rise", "fall"):
            for side, column in (("late", 0), ("early", 1)):
                values = []
                for name in names:
                    if (name, pin, edge) not in transitions:
                        raise LibertyError(f"no {edge} transition at {pin} for clock point {name}")
                    values.append((transitions[(name, pin, edge)][column], name))
                values.sort()
                for (low, first), (high, second) in zip(values, values[1:]):
                    if high - low < 0.1:
                        raise LibertyError(f"{pin} {edge} {side}: clock points {first} and {second} are "
                                           f"{high - low:.2f} ps apart")
                found[(pin, edge, side)] = values
    extra = {key[0] for key in transitions} - set(names)
    if extra:
        raise LibertyError(f"transitions of clock points without figures: {sorted(extra)}")
    return found


def data_order(transitions, names, pin, edge, side):
    # the transitions of one input pin and edge at every data point, in increasing order
    column = 0 if side == "late" else 1
    values = []
    for name in names:
        if (name, pin, edge) not in transitions:
            raise LibertyError(f"no {edge} transition at {pin} for data point {name}")
        values.append((transitions[(name, pin, edge)][column], name))
    values.sort()
    for (low, first), (high, second) in zip(values, values[1:]):
        if high - low < 0.1:
            raise LibertyError(f"{pin} {edge} {side}: data points {first} and {second} are {high - low:.2f} ps apart")
    return values


def through_nominal(order, values):
    # The two transition points give the slope, which carries no driver delay, and the line runs through
    # the nominal point, which holds the SDC driver's delay on the model's pin capacitance.
    nominal = [value for value, name in order if name == NOMINAL]
    others = sorted((value, name) for value, name in order if name != NOMINAL)
    if len(nominal) != 1 or len(others) != 2:
        raise LibertyError(f"the nominal point and two transition points expected, got {[name for _, name in order]}")
    (low, first), (high, second) = others
    slope = (values[second] - values[first]) / (high - low)
    return [values[NOMINAL] + slope * (value - nominal[0]) for value, _ in order]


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


def compare_figures(flat_path, model_path):
    flat = read_figures(flat_path)
    model = read_figures(model_path)

    # a reset path to an output that the model has no arc for is found in the flat run alone
    for key in set(flat) - set(model):
        if key[1] == "reset_output":
            model[key] = None
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise LibertyError(f"figures of {flat_path} and {model_path} differ in their keys, e.g. {only[:3]}")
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
    return flat, model, differences


def correct(args):
    raw = read_liberty(args.raw)
    flat, model, differences = compare_figures(args.flat, args.model)
    cells = raw.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{args.raw}: {len(cells)} cells, one expected")
    cell = cells[0]

    # the same comparison with the clock ports driven by weaker cells
    point_differences = {NOMINAL: differences}
    for name, flat_path, model_path in args.point:
        if name in point_differences:
            raise LibertyError(f"clock point {name} given twice")
        point_differences[name] = compare_figures(flat_path, model_path)[2]
        if set(point_differences[name]) != set(differences):
            only = sorted(set(point_differences[name]) ^ set(differences))
            raise LibertyError(f"clock point {name}: pin figures differ from the nominal ones, e.g. {only[:3]}")
    if len(point_differences) != 3:
        raise LibertyError("two clock points besides the nominal one are needed for the clock transition")
    points = clock_points(read_transitions(args.transitions), list(point_differences))

    # and with the data inputs driven by weaker cells
    data_differences = {}
    for name, flat_path, model_path in args.data_point:
        if name == NOMINAL or name in data_differences:
            raise LibertyError(f"data point {name} given twice")
        data_differences[name] = compare_figures(flat_path, model_path)[2]
        if set(data_differences[name]) != set(differences):
            only = sorted(set(data_differences[name]) ^ set(differences))
            raise LibertyError(f"data point {name}: pin figures differ from the nominal ones, e.g. {only[:3]}")
    if len(data_differences) != 2:
        raise LibertyError("two data points besides the nominal one are needed for the data transition")
    data_transitions = read_transitions(args.data_transitions)
    extra = {key[0] for key in data_transitions} - {NOMINAL, *data_differences}
    if extra:
        raise LibertyError(f"transitions of data points without figures: {sorted(extra)}")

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
            kind = timing.attribute("timing_type") or "combinational"
            clock = (timing.attribute("related_pin"), "fall" if kind.endswith("falling") or kind == "falling_edge"
                     else "rise")
            if found[1] != "reset_output" and clock[0] not in CLOCK_PINS:
                raise LibertyError(f"pin {name}: {kind} arc from {clock[0]}, which is not a clock pin")
            if found[1] == "output_clock":
                for kind, shifts in (("output_setup", late_shifts), ("output_hold", early_shifts)):
                    key = (name, kind, "")
                    for point, figures in point_differences.items():
                        if figures.get(key) is None:
                            raise LibertyError(f"pin {name}: clock to output arc but no {kind} figure from both "
                                               f"runs of clock point {point}")
                    used.add(key)
                    sign = 1 if kind == "output_setup" else -1
                    amounts = {point: sign * figures[key] for point, figures in point_differences.items()}
                    shifts.append((timing, DELAY_TABLES, amounts, key, clock, None))
                continue
            for point, figures in point_differences.items():
                if figures.get(found) is None:
                    raise LibertyError(f"pin {name}: {found[1]} arc but no figure from both runs of clock "
                                       f"point {point}")
            used.add(found)
            amounts = {point: figures[found] for point, figures in point_differences.items()}
            if found[1] == "reset_output":
                late_shifts.append((timing, DELAY_TABLES, differences[found], found, None, None))
            else:
                changes = {NOMINAL: 0.0}
                for point, figures in data_differences.items():
                    if figures.get(found) is None:
                        raise LibertyError(f"pin {name}: {found[1]} arc but no figure from both runs of data "
                                           f"point {point}")
                    changes[point] = figures[found] - differences[found]
                for shifts in (late_shifts, early_shifts):
                    shifts.append((timing, CONSTRAINT_TABLES, amounts, found, clock, changes))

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
        templates = {}
        for timing, names, amount, key, clock, changes in shifts:
            target = lookup[id(timing)]
            for table in target.body:
                if not (table.kind == "group" and table.name in names):
                    continue
                if clock is None:
                    shift_table(table, amount)
                    continue
                order = points[(clock[0], clock[1], side)]
                kind = "delay" if names == DELAY_TABLES else "constraint"
                data = []
                if kind == "constraint":
                    edge = "rise" if table.name == "rise_constraint" else "fall"
                    data = data_order(data_transitions, list(changes), key[0], edge, side)
                clock_table(table, kind, library, [value for value, _ in order], through_nominal(order, amount),
                            [value for value, _ in data], through_nominal(data, changes) if data else None)
                template = f"{clock[0]}_{clock[1]}_{kind}"
                templates.setdefault(template, (kind, table))
                table.args = [template]
        # the templates carry the first table's axes, and each table names its own
        added = []
        for template, (kind, table) in sorted(templates.items()):
            axes = [item for item in table.body if item.kind == "complex" and item.name.startswith("index_")]
            variables = ["input_net_transition", "total_output_net_capacitance"] if kind == "delay" \
                else ["related_pin_transition", "constrained_pin_transition"]
            body = [Statement(f"variable_{index + 1}", "simple", value=variable)
                    for index, variable in enumerate(variables)]
            body += [Statement(axis.name, "complex", args=list(axis.args)) for axis in axes]
            added.append(Statement("lu_table_template", "group", args=[template], body=body))
        last = max(index for index, item in enumerate(library.body) if item.name == "lu_table_template")
        library.body[last + 1:last + 1] = added
        library.args = [f"{args.name}_{side}"]
        for item in library.body:
            if item.kind == "simple" and item.name == "comment":
                item.value = (f'"written by model_corrections.py: {Path(args.raw).name} with each pin\'s arcs moved to the '
                              f'flat block\'s {side} slack on the stand-in top, and their slopes to its response to '
                              f'the clock and data transitions"')
        out = Path(args.late if side == "late" else args.early)
        out.write_text(write_liberty(library))
        lines.append(f"{out}: {len(shifts)} arcs moved")

    others = [name for name, _, _ in args.point]
    data_names = list(data_differences)
    report = [f"corrections of {args.raw} from {args.flat} against {args.model}, in ps (model less flat slack), "
              f"at the nominal point and at the clock transition points {', '.join(others)} and data transition "
              f"points {', '.join(data_names)}, set without a driving cell; each slope is taken between the two "
              f"points of its class and runs through the nominal point",
              "clock transitions at the model's pins, late and early, in ps:"]
    for (pin, edge, side), order in sorted(points.items()):
        report.append(f"  {pin} {edge} {side}: " + ", ".join(f"{point} {value:.2f}" for value, point in order))
    report.append("data transitions at the model's input pins, late and early, in ps, fewest and most:")
    for name in [NOMINAL] + data_names:
        for column, side in ((0, "late"), (1, "early")):
            values = [value[column] for key, value in data_transitions.items() if key[0] == name]
            if not values:
                raise LibertyError(f"no data transitions for data point {name}")
            report.append(f"  {name} {side}: {min(values):.2f} to {max(values):.2f} over {len(values)} pin edges")
    report.append(f"{'pin':<20}{'kind':<14}{'related':<9}{'flat':>10}{'raw model':>11}{'shift':>9}"
                  + "".join(f"{name[:14]:>16}" for name in others)
                  + "".join(f"{'data ' + name[:9]:>16}" for name in data_names))
    for key in sorted(used):
        constraint = key[1] in ("input_setup", "input_hold", "reset")
        report.append(f"{key[0]:<20}{key[1]:<14}{key[2]:<9}{flat[key]:10.1f}{model[key]:11.1f}"
                      f"{differences[key]:9.1f}" + "".join(f"{point_differences[name][key]:16.1f}" for name in others)
                      + "".join(f"{data_differences[name][key]:16.1f}" if constraint else f"{'-':>16}"
                                for name in data_names))
    report.extend(lines)
    for line in limits:
        report.append(f"model limitation: {line}")
    text = "\n".join(report) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    largest = max(abs(differences[key]) for key in used)
    slope = max(abs(point_differences[others[1]][key] - point_differences[others[0]][key]) for key in used
                if key[1] != "reset_output")
    data_slope = max(abs(data_differences[data_names[1]][key] - data_differences[data_names[0]][key])
                     for key in used if key[1] in ("input_setup", "input_hold", "reset"))
    print(f"{args.name}: {len(used)} pin figures, largest shift {largest:.1f} ps, largest change between the clock "
          f"points {slope:.1f} ps and between the data points {data_slope:.1f} ps, {len(limits)} flat paths "
          f"without a model arc")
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
    parser.add_argument("--transitions", required=True,
                        help="clock transitions at the model's clk and pclk pins, by clock point, edge and side")
    parser.add_argument("--point", nargs=3, action="append", default=[], metavar=("NAME", "FLAT", "MODEL"),
                        help="pin figures of the flat and raw model runs with the clock ports at transition point NAME")
    parser.add_argument("--data-transitions", required=True,
                        help="transitions at the model's input pins, by data point, edge and side")
    parser.add_argument("--data-point", nargs=3, action="append", default=[], metavar=("NAME", "FLAT", "MODEL"),
                        help="pin figures of the flat and raw model runs with the data inputs at transition point NAME")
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
