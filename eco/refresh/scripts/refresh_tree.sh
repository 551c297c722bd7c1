#!/bin/sh
# Writes the patched copy of the frozen tree that the ECO `refresh` implements: the checkout's rtl/,
# tb/, model/, macros/, tests/cases/ and design.json under build/refresh/tree, with eco/refresh.patch
# applied, and build/refresh/design.json, the same design file with every path naming the copy from
# the project's root and each bench run reading the copy's cases.
# Usage: scripts/refresh_tree.sh [OUT]   (default build/refresh)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/refresh}
tree=$out/tree

# The copy is written afresh beside the tree and then synchronized by content, so that a file whose
# content stays keeps its date and make redoes only what the change reaches.
fresh=$out/tree.new
rm -rf "$fresh"
mkdir -p "$fresh/tests"
cp -R rtl tb model macros design.json "$fresh/"
cp -R tests/cases "$fresh/tests/"
# a hunk that does not apply stops the copy
patch -d "$fresh" -p1 -s --forward --no-backup-if-mismatch -r - < eco/refresh.patch
mkdir -p "$tree"
rsync -r --checksum --no-times --delete "$fresh/" "$tree/"
rm -rf "$fresh"

python3 - "$tree" "$out/design.json" <<'EOF'
import json
import sys

tree, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# the bench reads its cases below the folder that +cases names, default tests/cases
bench["plusargs"] = [f"{entry} +cases={tree}/tests/cases" for entry in bench["plusargs"]]
text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as stream:
        stream.write(text)
print(f"refresh tree: {tree}, design file {target}")
EOF
