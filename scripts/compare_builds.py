#!/usr/bin/env python3
import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

STAGE_LOG = re.compile(r"^(\d_\S+)\s+\d+\s+\d+\s+([0-9a-f]{20}|N/A)\s*$")
# GDS records that carry the time of writing: BGNLIB and BGNSTR
TIMED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha1()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        record = data[index:index + length]
        if kind in TIMED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        index += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as source:
        for line in source:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def plain_digest(path):
    return hashlib.sha1(path.read_bytes()).hexdigest()


def stage_hashes(logs):
    # the database digest that ORFS prints at the end of each stage's log
    found = {}
    for log in sorted(logs.glob("*.log")):
        lines = log.read_text(errors="replace").splitlines()
        match = STAGE_LOG.match(lines[-1]) if lines else None
        if match and match.group(2) != "N/A":
            found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(description="compares the final views of two builds of one level")
    parser.add_argument("first", type=Path, help="build/flow/revX folder of one build")
    parser.add_argument("second", type=Path, help="the same folder of the other build")
    parser.add_argument("--revision", required=True, choices=["a", "b"])
    args = parser.parse_args()

    design = f"pombal_btb_rev{args.revision}"
    status = 0
    for name, digest in (("6_final.v", plain_digest), ("6_final.def", plain_digest),
                         ("6_final.spef", spef_digest), ("6_final.gds", gds_digest)):
        paths = [root / "results" / "asap7" / design / "eco" / name for root in (args.first, args.second)]
        for path in paths:
            if not path.is_file():
                print(f"FAIL: no {path}")
                return 1
        values = [digest(path) for path in paths]
        same = values[0] == values[1]
        status |= not same
        print(f"{'same' if same else 'DIFFERS':8} {name:14} {values[0][:12]} {values[1][:12]}")

    # the stages' databases, for where two builds part; their bytes also hold object numbering
    stages = [stage_hashes(root / "logs" / "asap7" / design / "base") for root in (args.first, args.second)]
    if not stages[0] or not stages[1]:
        print("FAIL: no stage digests in the logs")
        return 1
    for stage in sorted(set(stages[0]) | set(stages[1])):
        first, second = stages[0].get(stage, "none"), stages[1].get(stage, "none")
        print(f"{'same' if first == second else 'differs':8} {stage:14} {first[:12]} {second[:12]}")

    verdict = "PASS: the final netlist, DEF, parasitics and GDS are the same" if not status else \
        "FAIL: the final views differ"
    print(f"{verdict} ({args.first} against {args.second}, stage databases for information)")
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
