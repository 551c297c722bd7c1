#!/usr/bin/env python3
"""Routing violations of a detailed-route report by layer, type, supply and region."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (?P<type>.+)\n\s*srcs:(?P<sources>.*)\n\s*bbox = "
                   r"\((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) "
                   r"on Layer (?P<layer>\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="region size, um")
    parser.add_argument("--top", type=int, default=15, help="regions listed")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = list(ENTRY.finditer(text))
    if text.count("violation type:") != len(entries):
        sys.exit(f"drc_summary: {text.count('violation type:') - len(entries)} entries not parsed")
    if not entries:
        print(f"{args.report}: no violations")
        return

    by_kind = collections.Counter()
    supply = collections.Counter()
    regions = collections.Counter()
    for entry in entries:
        by_kind[(entry["layer"], entry["type"])] += 1
        sources = entry["sources"].split()
        if any(source in ("net:VDD", "net:VSS") for source in sources):
            supply[entry["layer"]] += 1
        x = (float(entry["x0"]) + float(entry["x1"])) / 2
        y = (float(entry["y0"]) + float(entry["y1"])) / 2
        regions[(int(x // args.bin), int(y // args.bin))] += 1

    total = len(entries)
    print(f"{args.report}: {total} violations, {sum(supply.values())} against a supply net")
    print("\nlayer  type                         count  with supply")
    layers = sorted({layer for layer, _ in by_kind})
    for layer in layers:
        for (kind_layer, kind), count in sorted(by_kind.items(), key=lambda item: -item[1]):
            if kind_layer == layer:
                print(f"{layer:6} {kind:28} {count:6}")
        print(f"{layer:6} {'(all)':28} {sum(c for (l, _), c in by_kind.items() if l == layer):6}"
              f"  {supply[layer]:6}")
    print(f"\nbusiest {args.bin:g} um regions (x0, y0 in um)")
    for (column, row), count in regions.most_common(args.top):
        print(f"  {column * args.bin:7.1f} {row * args.bin:7.1f}  {count:5}  {100 * count / total:5.1f}%")


if __name__ == "__main__":
    main()
