#!/usr/bin/env python3
"""Writes a run record's excerpt of one sign-off report: the verdict, the run's figures, and each
check with its status, its items and its notes, as build/signoff/NAME/report.json holds them.

    scripts/run_excerpt.py build/signoff/full_reva/report.json --run F9 --commit 956d24d > runs/f9_signoff_reva.txt

It fails on a report that lacks the verdict, the figures or the checks, or a check without items,
so that an excerpt of a broken report is never written."""

import argparse
import json
import sys


def fail(text):
    print(f"run_excerpt: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    for key in ("name", "version", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"{args.report}: no '{key}'")
    if not report["checks"]:
        fail(f"{args.report}: no checks")

    lines = [
        f"Excerpt of the sign-off report of {report['name']}, run {args.run}, commit {args.commit}.",
        f"Written by scripts/run_excerpt.py from build/signoff/.../report.json (signoff {report['version']}).",
        "",
        f"verdict: {report['verdict']}" + (" (--release)" if report.get("release") else ""),
    ]
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    lines += ["", "figures:"]
    for name, value in sorted(report["figures"].items()):
        lines.append(f"  {name} = {value}")
    for name, check in report["checks"].items():
        status = check.get("status")
        if status is None:
            fail(f"{args.report}: check {name} has no status")
        items = check.get("items")
        if items is None:
            fail(f"{args.report}: check {name} has no items")
        lines += ["", f"{status.upper():5} {name} ({len(items)} items, {check.get('seconds', 0):.0f} s)"]
        for item in items:
            if "status" not in item or "name" not in item:
                fail(f"{args.report}: an item of {name} lacks its status or name")
            lines.append(f"  {item['status']:4} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
