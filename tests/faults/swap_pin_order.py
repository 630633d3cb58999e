import argparse
import csv
import os
import sys
from pathlib import Path

COLUMNS = ["edge", "order", "name", "x", "y", "layer"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", metavar="IN.csv", help="pin file")
    parser.add_argument("edge", choices=["W", "E", "S"])
    parser.add_argument("--out", metavar="OUT.csv", help="damaged copy, in place of the source")
    args = parser.parse_args()

    with open(args.source, newline="") as stream:
        text = stream.read()
    rows = list(csv.DictReader(text.splitlines()))
    edge = sorted((row for row in rows if row["edge"] == args.edge), key=lambda row: int(row["order"]))
    if len(edge) < 2:
        sys.exit(f"{args.source}: fewer than two pins on the {args.edge} edge")

    # The middle two pins trade names, so each takes the other's order and position.
    first, second = edge[len(edge) // 2 - 1], edge[len(edge) // 2]
    first["name"], second["name"] = second["name"], first["name"]

    # A new file replaces the old, because the fault's copy may share the old one's storage.
    target = Path(args.out or args.source)
    temporary = target.with_name(target.name + ".damaged")
    with open(temporary, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\r\n" if "\r\n" in text else "\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(temporary, target)
    print(f"{target}: {second['name']} and {first['name']} swapped on the {args.edge} edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
