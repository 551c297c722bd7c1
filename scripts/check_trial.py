"""Checks of a routed integration trial: route violations, connections, the block outline and the kit's DRC deck."""
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import load, patches, routed_shapes  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ("route", "connect", "outline", "drc")
SUPPLY = ("VDD", "VSS")
SHOWN = 12
VIOLATION = re.compile(r"violation type: (?P<type>.+)\n\s*srcs:(?P<sources>.*)\n(?:\s*comment:.*\n)?\s*bbox = "
                       r"\((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) "
                       r"on Layer (?P<layer>\S+)")


class Misses:
    def __init__(self, shown):
        self.shown = shown
        self.found = defaultdict(list)

    def add(self, check, text):
        self.found[check].append(text)

    def report(self, check):
        misses = self.found.get(check, [])
        for text in misses[:self.shown]:
            print(f"FAIL {check}: {text}")
        if len(misses) > self.shown:
            print(f"FAIL {check}: ... and {len(misses) - self.shown} more")
        return not misses


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um_text(block, box):
    scale = block.getDbUnitsPerMicron()
    return "({:.3f}, {:.3f})-({:.3f}, {:.3f})".format(*(value / scale for value in box))


def via_layers(via, x, y):
    """Layer and rectangle of each metal box of a placed via."""
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            raise RuntimeError(f"via {via.getName()} has a box without a layer")
        if layer.getType() == "ROUTING":
            found.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    if not found:
        raise RuntimeError(f"via {via.getName()} has no metal boxes")
    return found


def wire_shapes(net):
    """Kind, layer and rectangle of every segment, via metal and patch of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    for shape in routed_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            if via is None:
                raise RuntimeError(f"{net.getName()}: a via without a definition")
            x, y = shape.getViaXY()
            shapes += [("via", layer, box) for layer, box in via_layers(via, x, y)]
        else:
            shapes.append(("wire", shape.getTechLayer().getName(), rect(shape.getBox())))
    shapes += [("patch", layer, (left, bottom, right, top)) for layer, left, bottom, right, top in patches(wire)]
    return shapes


def supply_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes += [("via", layer, found) for layer, found in via_layers(via, x, y)]
            else:
                shapes.append(("wire", box.getTechLayer().getName(), rect(box)))
    return shapes


def bterm_boxes(bterm):
    return [(box.getTechLayer().getName(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def placed(inst, box):
    if inst.getOrient() != "R0":
        raise RuntimeError(f"{inst.getName()} is placed {inst.getOrient()}, expected R0")
    x, y = inst.getOrigin()
    return (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def iterm_boxes(iterm):
    return [(box.getTechLayer().getName(), placed(iterm.getInst(), box))
            for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]


def obstructions(inst):
    found = defaultdict(list)
    for box in inst.getMaster().getObstructions():
        found[box.getTechLayer().getName()].append(placed(inst, box))
    return found


def components(shapes):
    """Index of the connected group of each layer and rectangle; via metals of one cut join by their shared cut."""
    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, (_, layer, box) in enumerate(shapes):
        by_layer[layer].append(index)
    for members in by_layer.values():
        members.sort(key=lambda index: shapes[index][2][0])
        for position, index in enumerate(members):
            box = shapes[index][2]
            for other in members[position + 1:]:
                if shapes[other][2][0] > box[2]:
                    break
                if touches(box, shapes[other][2]):
                    parent[find(other)] = find(index)
    # the metal boxes of one placed via follow each other in the list
    for index in range(len(shapes) - 1):
        kind, _, box = shapes[index]
        next_kind, _, next_box = shapes[index + 1]
        if kind == "via" and next_kind == "via" and overlaps(box, next_box):
            parent[find(index + 1)] = find(index)
    return [find(index) for index in range(len(shapes))]


def reached(shapes, groups, terms):
    """Terms whose shapes touch the wire, and whether all of them touch one connected group."""
    reached_terms = {}
    for name, boxes in terms:
        hit = {groups[index] for index, (_, layer, box) in enumerate(shapes)
               for term_layer, term_box in boxes if layer == term_layer and touches(box, term_box)}
        reached_terms[name] = hit
    common = set.intersection(*reached_terms.values()) if reached_terms else set()
    return reached_terms, bool(common)


def check_route(out, misses):
    summary = out / "route_summary.txt"
    report = out / "route_drc.rpt"
    log = out / "route.log"
    figures = {}
    if not summary.is_file():
        misses.add("route", f"no route summary {summary}")
    else:
        for line in summary.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
        if figures.get("route_status") != "ok":
            misses.add("route", f"route status '{figures.get('route_status', 'missing')}' in {summary}")
    if not log.is_file():
        misses.add("route", f"no route log {log}")
        final = None
    else:
        counts = re.findall(r"Number of violations = (\d+)", log.read_text())
        final = int(counts[-1]) if counts else None
        if final is None:
            misses.add("route", f"no 'Number of violations' line from detailed route in {log}")
    if not report.is_file():
        misses.add("route", f"no detailed route report {report}")
        return figures
    text = report.read_text()
    entries = list(VIOLATION.finditer(text))
    if text.count("violation type:") != len(entries):
        misses.add("route", f"{text.count('violation type:') - len(entries)} entries of {report} not parsed")
    if final is not None and final != len(entries):
        misses.add("route", f"the log's last violation count {final} differs from the {len(entries)} in {report}")
    kinds = Counter((entry["layer"], entry["type"]) for entry in entries)
    for (layer, kind), count in sorted(kinds.items()):
        misses.add("route", f"{count} x {kind} on {layer}, e.g. at "
                   + next(f"({e['x0']}, {e['y0']}) {e['sources'].strip()}" for e in entries
                          if e["layer"] == layer and e["type"] == kind))
    figures["violations"] = len(entries)
    return figures


def check_connect(block, inst, misses):
    connected = 0
    signal_terms = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_terms += 1
        if iterm.getNet() is None:
            misses.add("connect", f"block pin {iterm.getMTerm().getName()} has no net")
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getNet() is None:
            misses.add("connect", f"top port {bterm.getName()} has no net")

    nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        terms = [(f"port {bterm.getName()}", bterm_boxes(bterm)) for bterm in net.getBTerms()]
        terms += [(f"u_block/{iterm.getMTerm().getName()}", iterm_boxes(iterm)) for iterm in net.getITerms()]
        if len(terms) < 2:
            misses.add("connect", f"net {net.getName()} joins {len(terms)} terms")
            continue
        shapes = wire_shapes(net)
        if not shapes:
            misses.add("connect", f"net {net.getName()} has no wire")
            continue
        groups = components(shapes)
        hits, joined = reached(shapes, groups, terms)
        for name, hit in hits.items():
            if not hit:
                misses.add("connect", f"net {net.getName()}: {name} is not reached by its wire")
        if all(hits.values()) and not joined:
            misses.add("connect", f"net {net.getName()}: the wire is open between its terms")
        if all(hits.values()) and joined:
            connected += 1

    supply_joined = 0
    for name in SUPPLY:
        net = block.findNet(name)
        bterm = block.findBTerm(name)
        if net is None or bterm is None or not bterm_boxes(bterm):
            misses.add("connect", f"no top port or net {name}")
            continue
        iterm = inst.findITerm(name)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
            misses.add("connect", f"block pin {name} is not on net {name}")
            continue
        shapes = supply_shapes(net)
        if not shapes:
            misses.add("connect", f"net {name} has no supply wire")
            continue
        groups = components(shapes)
        pins = [(f"u_block/{name} {um_text(block, box)}", [(layer, box)]) for layer, box in iterm_boxes(iterm)]
        terms = pins + [(f"port {name}", bterm_boxes(bterm))]
        hits, joined = reached(shapes, groups, terms)
        for term, hit in hits.items():
            if not hit:
                misses.add("connect", f"net {name}: {term} is not reached by the top grid")
        if all(hits.values()) and not joined:
            misses.add("connect", f"net {name}: the top grid does not join all the block's {name} straps")
        if all(hits.values()) and joined:
            supply_joined += len(pins)
    return {"signal_nets": nets, "connected_nets": connected, "block_signal_pins": signal_terms,
            "supply_straps_joined": supply_joined}


def check_outline(block, inst, stripes, misses):
    outline = rect(inst.getBBox())
    origin_x, origin_y = inst.getOrigin()
    scale = block.getDbUnitsPerMicron()
    spans = [(origin_x + round(left * scale), origin_x + round(right * scale)) for left, right in stripes]
    blocked = obstructions(inst)
    pins = defaultdict(list)
    for iterm in inst.getITerms():
        for layer, box in iterm_boxes(iterm):
            pins[iterm.getMTerm().getName()].append((layer, box))
    counted = Counter()
    crossing = 0

    for net in block.getNets():
        name = net.getName()
        supply = net.getSigType() in ("POWER", "GROUND")
        shapes = supply_shapes(net) if supply else wire_shapes(net)
        own = [item for iterm in net.getITerms() for item in pins[iterm.getMTerm().getName()]]
        is_bus = name.startswith("l2_bus_")
        if is_bus and any(layer == "M7" and box[1] <= outline[1] and outline[3] <= box[3]
                          and any(west <= box[0] and box[2] <= east for west, east in spans)
                          for kind, layer, box in shapes if kind != "via"):
            crossing += 1
        for kind, layer, box in shapes:
            if not overlaps(box, outline):
                continue
            part = clip(box, outline)
            where = f"{kind} on {layer} {um_text(block, box)}"
            if supply:
                counted["supply"] += 1
                if layer not in ("M8", "M9"):
                    misses.add("outline", f"net {name}: {where} inside the block on a layer other than M8 and M9")
                elif any(overlaps(part, found) for found in blocked[layer]):
                    hit = next(found for found in blocked[layer] if overlaps(part, found))
                    misses.add("outline", f"net {name}: {where} overlaps the block's {layer} obstruction "
                               f"{um_text(block, hit)}")
                elif any(pin_layer == layer and overlaps(part, pin_box)
                         for pin_name, items in pins.items() if pin_name != name for pin_layer, pin_box in items):
                    misses.add("outline", f"net {name}: {where} overlaps a block pin of another net")
            elif any(overlaps(part, found) for found in blocked[layer]):
                counted["bus" if is_bus else "pin"] += 1
                hit = next(found for found in blocked[layer] if overlaps(part, found))
                misses.add("outline", f"net {name}: {where} overlaps the block's {layer} obstruction "
                           f"{um_text(block, hit)}")
            elif is_bus:
                counted["bus"] += 1
                if layer != "M7" or kind == "via":
                    misses.add("outline", f"bus net {name}: {where} inside the block off M7")
                elif not any(west <= part[0] and part[2] <= east for west, east in spans):
                    misses.add("outline", f"bus net {name}: {where} inside the block outside the reserved stripes")
            else:
                counted["pin"] += 1
                if kind == "via" or not any(pin_layer == layer and inside(part, pin_box) for pin_layer, pin_box in own):
                    misses.add("outline", f"net {name}: {where} inside the block beyond its own pin")
    figures = {f"{key}_shapes_inside": value for key, value in sorted(counted.items())}
    figures["bus_nets_across_in_stripes"] = crossing
    return figures


# drc

def deck_rules(deck_text):
    """Layers read by each output rule of the deck, through the deck's derived layers."""
    layers = {}
    for name, number, datatype in re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck_text, re.M):
        layers[name] = {(int(number), int(datatype))}
    # the grid section is off in the kit's deck
    if not re.search(r"^OFFGRID = false$", deck_text, re.M):
        raise RuntimeError("the deck's OFFGRID switch is not 'false'")
    deck_text = re.sub(r"^if OFFGRID\n.*?^end\n", "", deck_text, flags=re.M | re.S)
    rules = {}
    statement = ""
    for line in deck_text.split("\n"):
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        statement += " " + stripped
        if statement.count("(") > statement.count(")") or stripped.endswith(("+", "-", "&", "|", "\\", ",")):
            continue
        words = set(re.findall(r"\b[a-z_][a-z0-9_]*\b", statement))
        read = set().union(*(layers[word] for word in words if word in layers)) if words else set()
        assigned = re.match(r"\s*\(?\s*([a-z_][a-z0-9_]*(?:\s*,\s*[a-z_][a-z0-9_]*)*)\s*\)?\s*=(?!=)", statement)
        # Ruby joins adjacent string literals, so a missing comma makes them one category name
        output = re.search(r"\.output\(\s*((?:\"[^\"]*\"\s*)+)[,)]", statement)
        if output:
            name = "".join(re.findall(r"\"([^\"]*)\"", output.group(1)))
            if not read:
                raise RuntimeError(f"deck rule {name}: no input layer found")
            rules[name] = rules.get(name, set()) | read
        elif assigned and "input(" not in statement:
            for name in re.split(r"\s*,\s*", assigned.group(1)):
                layers[name] = read
        statement = ""
    return rules


def top_layers(gds, top_name, block_name):
    """GDS layers of every shape of the top that is not in the block's own cells."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{gds} has no cell {top_name}")
    block = layout.cell(block_name)
    if block is None:
        raise RuntimeError(f"{gds} has no cell {block_name}")
    # cells placed by the top other than the block, with everything below them, such as via cells
    cells = {top.cell_index()}
    for instance in top.each_inst():
        if instance.cell_index != block.cell_index():
            cells.add(instance.cell_index)
            cells.update(layout.cell(instance.cell_index).called_cells())
    found = set()
    for index in cells:
        for layer_index in layout.layer_indexes():
            if not layout.cell(index).shapes(layer_index).is_empty():
                info = layout.get_info(layer_index)
                found.add((info.layer, info.datatype))
    return found


def filtered_gds(source, target, kept):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(source))
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) not in kept:
            layout.delete_layer(layer_index)
    layout.write(str(target))


def run_key(gds, kept, deck):
    """Key of a deck run: the input GDS, the layers kept and the deck as run."""
    digest = hashlib.sha256()
    with open(gds, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    digest.update(repr(sorted(kept)).encode())
    digest.update(deck.read_bytes())
    return digest.hexdigest()[:16]


def run_deck(deck, gds, report, log, threads):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-zz", "-r", str(deck), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(report).is_file():
        raise RuntimeError(f"DRC deck on {gds} failed (exit {result.returncode}), see {log}")
    return time.time() - start


def rule_markers(report):
    # {rule: Counter of (cell, shape)}, every rule of the deck present, markers or none
    import klayout.rdb as krdb
    database = krdb.ReportDatabase("")
    database.load(str(report))
    markers = defaultdict(Counter)
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = category.name()
        markers[category.name()]
    for item in database.each_item():
        shapes = " ".join(sorted(value.to_s() for value in item.each_value()))
        markers[names[item.category_id()]][(database.cell_by_id(item.cell_id()).name(), shapes)] += 1
    return markers


def check_drc(out, views, work, threads, misses):
    deck_source = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    deck_text = deck_source.read_text()
    if len(re.findall(r"^threads\(\d+\)", deck_text, re.M)) != 1:
        raise RuntimeError(f"{deck_source}: no single threads() line to pin")
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "asap7.lydrc"
    deck.write_text(re.sub(r"^threads\(\d+\)", f"threads({threads})", deck_text, flags=re.M))

    merged = out / "trial.gds"
    block_gds = views / "pombal_btb.gds"
    for path in (merged, block_gds):
        if not path.is_file():
            misses.add("drc", f"no GDS {path}")
            return {}
    rules = deck_rules(deck_text)
    touched = top_layers(merged, "pombal_btb_trial", "pombal_btb")
    checked = {rule for rule, read in rules.items() if read & touched}
    kept = set().union(*(rules[rule] for rule in checked)) if checked else set()

    # The top adds shapes on a few upper layers only, so every rule that reads none of them gives the
    # same result on the merged GDS as on the block's own. The deck is run on both with the layers of
    # the affected rules alone, which leaves out the slow front-end and lower metal rules.
    key = run_key(block_gds, kept, deck)
    block_report = work / f"block_{key}.lyrdb"
    figures = {"drc_layers": " ".join(f"{number}/{datatype}" for number, datatype in sorted(kept)),
               "drc_rules_run": len(checked), "drc_rules_unchanged": len(rules) - len(checked)}
    if block_report.is_file():
        figures["block_drc_seconds"] = "cached"
    else:
        filtered_gds(block_gds, work / f"block_{key}.gds", kept)
        figures["block_drc_seconds"] = round(run_deck(deck, work / f"block_{key}.gds", work / f"block_{key}.tmp.lyrdb",
                                                      work / f"block_{key}.log", threads))
        (work / f"block_{key}.tmp.lyrdb").rename(block_report)
        (work / f"block_{key}.gds").unlink()
    merged_key = run_key(merged, kept, deck)
    merged_report = work / f"merged_{merged_key}.lyrdb"
    if merged_report.is_file():
        figures["merged_drc_seconds"] = "cached"
    else:
        filtered_gds(merged, work / f"merged_{merged_key}.gds", kept)
        figures["merged_drc_seconds"] = round(run_deck(deck, work / f"merged_{merged_key}.gds",
                                                       work / f"merged_{merged_key}.tmp.lyrdb",
                                                       work / f"merged_{merged_key}.log", threads))
        (work / f"merged_{merged_key}.tmp.lyrdb").rename(merged_report)
        (work / f"merged_{merged_key}.gds").unlink()
    block_markers = rule_markers(block_report)
    merged_markers = rule_markers(merged_report)
    block_counts = {rule: sum(found.values()) for rule, found in block_markers.items()}
    merged_counts = {rule: sum(found.values()) for rule, found in merged_markers.items()}
    # A marker of the merged GDS at the place and in the cell of one of the block's own is that
    # marker: a via cell that the top's wiring uses as well is reported once for each context in
    # which it stands, with the same shape. Every other marker is new.
    table = work / "drc_by_rule.txt"
    with open(table, "w") as handle:
        handle.write(f"{'rule':28} {'block':>8} {'merged':>8} {'new':>8}\n")
        for rule in sorted(checked):
            new = [key for key in merged_markers.get(rule, {}) if key not in block_markers.get(rule, {})]
            count = sum(merged_markers[rule][key] for key in new)
            handle.write(f"{rule:28} {block_counts.get(rule, 0):8} {merged_counts.get(rule, 0):8} {count:8}\n")
            if count:
                cell, shape = new[0]
                misses.add("drc", f"{rule}: {count} new on the merged GDS ({merged_counts[rule]} against "
                           f"{block_counts.get(rule, 0)} on the block's own), first in {cell} at {shape}")
    missing = checked - set(block_counts) - set(merged_counts)
    for rule in sorted(missing):
        misses.add("drc", f"rule {rule} is in neither report")
    figures["drc_block_total"] = sum(block_counts.get(rule, 0) for rule in checked)
    figures["drc_merged_total"] = sum(merged_counts.get(rule, 0) for rule in checked)
    figures["drc_new"] = sum(sum(merged_markers[rule][key] for key in merged_markers.get(rule, {})
                                 if key not in block_markers.get(rule, {})) for rule in checked)
    figures["drc_table"] = str(table)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="OUT_DIR of scripts/integration_trial.sh")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--views", type=Path, help="views folder of the revision, for the DRC check")
    parser.add_argument("--odb", type=Path, help="routed database, default OUT_DIR/trial.odb")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks")
    parser.add_argument("--drc-work", type=Path, help="folder for the DRC runs, default OUT_DIR/drc")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--show", type=int, default=SHOWN, help="misses listed per check")
    args = parser.parse_args()
    selected = args.only.split(",")
    if set(selected) - set(CHECKS):
        sys.exit(f"check_trial: unknown checks {sorted(set(selected) - set(CHECKS))}")

    misses = Misses(args.show)
    figures = {}
    try:
        if "route" in selected:
            figures.update(check_route(args.out, misses))
        if {"connect", "outline"} & set(selected):
            _, block = load(args.odb or args.out / "trial.odb")
            inst = block.findInst("u_block")
            if inst is None or inst.getMaster().getName() != "pombal_btb":
                raise RuntimeError("no instance u_block of pombal_btb in the trial database")
            if "connect" in selected:
                figures.update(check_connect(block, inst, misses))
            if "outline" in selected:
                case = ROOT / "tests" / "cases" / f"trial_rev{args.revision}" / "m7_blockages.csv"
                with open(case, newline="") as handle:
                    stripes = [(float(row["x_min"]), float(row["x_max"])) for row in csv.DictReader(handle)]
                if not stripes:
                    raise RuntimeError(f"{case} lists no stripes")
                figures.update(check_outline(block, inst, stripes, misses))
        if "drc" in selected:
            if args.views is None:
                raise RuntimeError("the DRC check needs --views")
            views = args.views / f"rev{args.revision}" if (args.views / f"rev{args.revision}").is_dir() else args.views
            figures.update(check_drc(args.out, views, args.drc_work or args.out / "drc", args.threads, misses))
    except (RuntimeError, OSError) as error:
        print(f"FAIL check_trial: {error}")
        sys.exit(1)

    passed = all([misses.report(check) for check in selected])
    text = ", ".join(f"{key} {value}" for key, value in figures.items())
    if not passed:
        print(f"FAIL integration trial rev{args.revision} ({', '.join(selected)}): {text}")
        sys.exit(1)
    print(f"PASS integration trial rev{args.revision} ({', '.join(selected)}): {text}")


if __name__ == "__main__":
    main()
