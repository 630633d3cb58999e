import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"\S+_ASAP7_75t_(SL|L|R)")
ROW_STEP = re.compile(r"^ROW\s.*?\sSTEP\s+(\d+)\s+\d+\s*;", re.M)
ENTRY = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACED = re.compile(r"\+\s*PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("target", metavar="OUT.def")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    step = ROW_STEP.search(text)
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not (step and start and end):
        sys.exit(f"{args.source}: no ROW with a STEP, or no COMPONENTS section")

    # Physical-only cells (SOURCE DIST) are passed over so that a netlist cell moves.
    for entry in ENTRY.finditer(text, start.end(), end.start()):
        name, master, attributes = entry.groups()
        placed = PLACED.search(attributes)
        if not placed or not STANDARD_CELL.fullmatch(master) or re.search(r"\+\s*SOURCE\s+DIST", attributes):
            continue
        x = int(placed.group(1))
        offset = entry.start(3) + placed.start(1)
        moved = text[:offset] + str(x + int(step.group(1))) + text[entry.start(3) + placed.end(1):]
        Path(args.target).write_text(moved)
        print(f"{args.target}: {name} ({master}) moved from x {x} to x {x + int(step.group(1))}")
        return 0
    sys.exit(f"{args.source}: no placed standard cell")


if __name__ == "__main__":
    sys.exit(main())
