import argparse
import os
import re
import sys
from pathlib import Path

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("width", type=float, help="new die width, um")
    parser.add_argument("--out", metavar="OUT.def", help="damaged copy, in place of the source")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = DIEAREA.search(text)
    if not (units and die):
        sys.exit(f"{args.source}: no UNITS or DIEAREA line")
    left, bottom, right, top = (int(value) for value in die.groups())
    wider = left + round(args.width * int(units.group(1)))
    text = text[:die.start()] + f"DIEAREA ( {left} {bottom} ) ( {wider} {top} ) ;" + text[die.end():]

    # A new file replaces the old, because the fault's copy may share the old one's storage.
    target = Path(args.out or args.source)
    temporary = target.with_name(target.name + ".damaged")
    temporary.write_text(text)
    os.replace(temporary, target)
    print(f"{target}: die widened from {right} to {wider} database units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
