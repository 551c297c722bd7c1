#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import Floorplan  # noqa: E402

LAYER = "M7"
EPSILON = 1e-6


RECT = re.compile(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def shapes(lines, where, skip=r"$^"):
    # (layer, x_min, y_min, x_max, y_max) of each RECT under its LAYER; other lines must match skip
    rects = []
    layer = None
    for line in lines:
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found:
            rects.append((layer, *map(float, found.groups())))
        elif line.strip() and not re.match(skip, line):
            raise ValueError(f"unparsed line in {where}: {line.strip()}")
    return rects


def obstruction_rects(text):
    body = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not body:
        return None, []
    return body, shapes(body.group(1).splitlines(), "the obstructions")


def layer_rects(text):
    # every shape of the macro, pins and obstructions alike
    return shapes(text.splitlines(), "the abstract", r".")


def pin_rects(text):
    # {pin: [(layer, x_min, y_min, x_max, y_max)]} of every pin's ports
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        pins.setdefault(found.group(1), []).extend(
            shapes(found.group(2).splitlines(), f"pin {found.group(1)}", r"\s*(DIRECTION|USE|SHAPE|PORT|END)\b"))
    return pins


def layer_rules(tech_lef):
    # {layer: (direction, spacing)}, the spacing being the largest that any rule of the layer can ask for
    rules = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", Path(tech_lef).read_text(), re.S | re.M):
        body = found.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body).group(1)
        values = [float(value) for value in re.findall(r"\bSPACING\s+([\d.]+)", body)]
        values += [float(value) for value in re.findall(r"\bENDTOEND\s+([\d.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:\s+WIDTH(?:\s+[\d.]+)+)+)\s*;", body)
        if table:
            for row in re.findall(r"WIDTH((?:\s+[\d.]+)+)", table.group(1)):
                values += [float(value) for value in row.split()[1:]]
        if not values:
            raise ValueError(f"no spacing rule for layer {found.group(1)} in {tech_lef}")
        rules[found.group(1)] = (direction, max(values))
    return rules


def keepouts(pins, width, height, rules):
    # [(layer, rect)]: each pin shape grown by its layer's spacing and run out to the block edge along the
    # layer's direction, so that the chip reaches the pin along its own layer
    found = []
    for name, shapes in sorted(pins.items()):
        for layer, x_min, y_min, x_max, y_max in shapes:
            if layer not in rules:
                raise ValueError(f"pin {name} has a shape on {layer}, which is not a routing layer")
            direction, spacing = rules[layer]
            box = [x_min - spacing, y_min - spacing, x_max + spacing, y_max + spacing]
            if direction == "VERTICAL":
                if y_min < EPSILON:
                    box[1] = 0
                elif y_max > height - EPSILON:
                    box[3] = height
                else:
                    box[1], box[3] = 0, height
            else:
                if x_min < EPSILON:
                    box[0] = 0
                elif x_max > width - EPSILON:
                    box[2] = width
                else:
                    box[0], box[2] = 0, width
            box = [max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height)]
            found.append((layer, name, tuple(box), (x_min, y_min, x_max, y_max), spacing))
    return found


def subtract(rects, holes):
    # rects less the holes, as rectangles on the grid of all their edges, merged along x
    xs = sorted({value for rect in rects + holes for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects + holes for value in (rect[1], rect[3])})
    inside = lambda rect, x, y: rect[0] <= x < rect[2] and rect[1] <= y < rect[3]
    result = []
    for bottom, top in zip(ys, ys[1:]):
        start = None
        for left, right in zip(xs, xs[1:] + [None]):
            kept = right is not None and any(inside(rect, left, bottom) for rect in rects) and \
                not any(inside(hole, left, bottom) for hole in holes)
            if kept and start is None:
                start = left
            elif not kept and start is not None:
                result.append((start, bottom, left, top))
                start = None
    return result


def cut(rects, stripes, holes=()):
    # the reserved M7 stripes, and around the pins, taken out of the obstructions
    removed = {}
    for left, right in stripes:
        removed.setdefault(LAYER, []).append((left, -1e9, right, 1e9))
    for layer, _, box, _, _ in holes:
        removed.setdefault(layer, []).append(box)
    result = []
    for layer in dict.fromkeys(rect[0] for rect in rects):
        shapes = [rect[1:] for rect in rects if rect[0] == layer]
        if layer in removed:
            shapes = subtract(shapes, removed[layer])
        result += [(layer, *shape) for shape in shapes]
    return result


def overlaps(rects, stripes):
    found = []
    for layer, x_min, y_min, x_max, y_max in rects:
        if layer != LAYER:
            continue
        for left, right in stripes:
            if min(x_max, right) - max(x_min, left) > EPSILON and y_max - y_min > EPSILON:
                found.append(f"{LAYER} RECT {x_min} {y_min} {x_max} {y_max} overlaps the reserved stripe {left} to {right}")
    return found


def pin_access(rects, holes):
    # obstructions that overlap or come within the spacing of a pin shape, or stand in its way to the edge
    found = []
    for layer, name, box, shape, spacing in holes:
        for rect_layer, x_min, y_min, x_max, y_max in rects:
            if rect_layer != layer:
                continue
            if min(x_max, box[2]) - max(x_min, box[0]) > EPSILON and min(y_max, box[3]) - max(y_min, box[1]) > EPSILON:
                found.append(f"{layer} RECT {x_min:g} {y_min:g} {x_max:g} {y_max:g} is within {spacing:g} um of pin "
                             f"{name} {' '.join(f'{value:g}' for value in shape)} or of its way to the edge")
    return found


def write_obstructions(rects):
    lines = ["  OBS"]
    layer = None
    for rect_layer, x_min, y_min, x_max, y_max in rects:
        if rect_layer != layer:
            layer = rect_layer
            lines.append(f"    LAYER {layer} ;")
        lines.append(f"     RECT  {x_min:g} {y_min:g} {x_max:g} {y_max:g} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


def planned_stripes(revision):
    root = Path(__file__).resolve().parent.parent
    config = tomllib.loads((root / "flow" / "floorplan.toml").read_text())
    return Floorplan(config).m7_reservation(revision)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--revision", required=True, choices=["a", "b"])
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for each layer's spacing")
    parser.add_argument("--blockages", help="M7 blockages of the database, which must be the planned stripes")
    parser.add_argument("--out", help="write the abstract with the stripes and the pin access cut out; "
                        "without it, only check")
    args = parser.parse_args()

    stripes = planned_stripes(args.revision)
    if args.blockages:
        with open(args.blockages) as source:
            found = sorted((round(float(row["x_min"]), 3), round(float(row["x_max"]), 3))
                           for row in csv.DictReader(source))
        if found != sorted(stripes):
            sys.exit(f"abstract_lef: the database has {len(found)} M7 blockages, the plan {len(stripes)} "
                     f"stripes, not at the same places")

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    body, rects = obstruction_rects(text)
    if not size or body is None:
        sys.exit(f"abstract_lef: {args.lef} has no SIZE or no OBS")
    if not any(rect[0] == LAYER for rect in rects):
        sys.exit(f"abstract_lef: {args.lef} has no {LAYER} obstruction")
    width, height = float(size.group(1)), float(size.group(2))
    if stripes[-1][1] > width + EPSILON:
        sys.exit(f"abstract_lef: stripe {stripes[-1]} runs past the width {width}")
    pins = pin_rects(text)
    holes = keepouts(pins, width, height, layer_rules(args.tech_lef))
    if not holes:
        sys.exit(f"abstract_lef: {args.lef} has no pin shapes")

    if args.out:
        rects = cut(rects, stripes, holes)
        text = text[:body.start()] + write_obstructions(rects) + text[body.end():]
        Path(args.out).write_text(text)
        body, rects = obstruction_rects(text)

    status = 0
    problems = overlaps(layer_rects(text), stripes)
    for problem in problems[:10]:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} {LAYER} obstructions overlap the {len(stripes)} reserved stripes")
        status = 1
    else:
        free = sum(right - left for left, right in stripes)
        print(f"PASS: no {LAYER} obstruction in the {len(stripes)} reserved stripes ({free:.3f} um of {width:g} um free)")

    problems = pin_access(rects, holes)
    for problem in problems[:10]:
        print(problem)
    layers = {}
    for layer, _, _, _, spacing in holes:
        layers.setdefault(layer, [0, spacing])[0] += 1
    summary = ", ".join(f"{count} on {layer} at {spacing:g} um" for layer, (count, spacing) in sorted(layers.items()))
    if problems:
        blocked = len({problem.split(" of pin ")[1].split()[0] for problem in problems})
        print(f"FAIL: {len(problems)} obstructions block {blocked} pins ({summary})")
        status = 1
    else:
        print(f"PASS: every pin shape is clear of obstruction by its layer's spacing and open to the edge ({summary})")
    return status


if __name__ == "__main__":
    sys.exit(main())
