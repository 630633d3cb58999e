import argparse
import os
import re
import sys
from pathlib import Path

MACRO_GRID = 0.048                  # the base's macro grid, um
MIRRORED = ("S", "FS")              # the south row's orientations
PLACED = re.compile(r"^(\s*- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) )(-?\d+)( \) (\S+) ;)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("--master", default="fakeram7_2048x39")
    parser.add_argument("--out", metavar="OUT.def", help="damaged copy, in place of the source")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{args.source}: no UNITS line")
    grid = round(MACRO_GRID * int(units.group(1)))

    # Each mirrored macro goes down to the grid line below it, as the base would place it.
    moved = []

    def snap(match):
        head, master, _, y, tail, orient = match.groups()
        if master != args.master or orient not in MIRRORED or int(y) % grid == 0:
            return match.group(0)
        moved.append((y, int(y) // grid * grid))
        return f"{head}{int(y) // grid * grid}{tail}"

    text = PLACED.sub(snap, text)
    if not moved:
        sys.exit(f"{args.source}: no mirrored {args.master} off the {MACRO_GRID} um grid")

    # A new file replaces the old, because the fault's copy may share the old one's storage.
    target = Path(args.out or args.source)
    temporary = target.with_name(target.name + ".damaged")
    temporary.write_text(text)
    os.replace(temporary, target)
    print(f"{target}: {len(moved)} mirrored {args.master} moved from y {moved[0][0]} to {moved[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
