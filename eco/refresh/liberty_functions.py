"""Prints the Boolean function of every output pin of the Liberty files given, one line each:
CELL PIN FUNCTION. Reads .lib and .lib.gz. Used by eco/refresh_edits.tcl, whose evaluation of a
cone needs the functions that OpenSTA's Tcl does not give."""
import gzip
import re
import sys


def main():
    count = 0
    for path in sys.argv[1:]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w.]+)\"?\s*\)", cell)
            if not name:
                continue
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell))
            for index, pin in enumerate(pins):
                end = pins[index + 1].start() if index + 1 < len(pins) else len(cell)
                body = cell[pin.end():end]
                function = re.search(r"(?<![_\w])function\s*:\s*\"([^\"]+)\"", body)
                if function:
                    print(name.group(1), pin.group(1), function.group(1))
                    count += 1
    if count == 0:
        sys.exit("no pin functions found")


if __name__ == "__main__":
    main()
