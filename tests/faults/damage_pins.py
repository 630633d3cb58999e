import argparse
import csv
import os
import re
import shutil
from pathlib import Path

PIN_FILE = "mataro_hb_pins.csv"
ABSTRACT = "mataro_hb.lef"


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


class View:
    def __init__(self, folder):
        self.folder = Path(folder)
        with open(self.folder / PIN_FILE, newline="") as stream:
            self.rows = list(csv.DictReader(stream))
        self.lines = (self.folder / ABSTRACT).read_text().splitlines()
        text = "\n".join(self.lines)
        self.grid = 1 / int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
        width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
        self.size = float(width), float(height)

    def snap(self, value):
        return round(round(value / self.grid) * self.grid, 4)

    def edge(self, edge):
        return sorted((row for row in self.rows if row["edge"] == edge), key=lambda row: int(row["order"]))

    def block(self, name):
        start = self.lines.index(f"  PIN {name}")
        return start, self.lines.index(f"  END {name}", start)

    def rect(self, name):
        start, end = self.block(name)
        index = next(index for index in range(start, end) if self.lines[index].split()[:1] == ["RECT"])
        return index, [float(value) for value in self.lines[index].split()[1:5]]

    def set_rect(self, name, box):
        index, _ = self.rect(name)
        self.lines[index] = "        RECT  " + " ".join(number(value) for value in box) + " ;"

    def shift(self, name, dx, dy):
        _, box = self.rect(name)
        self.set_rect(name, [box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy])

    def save(self):
        # A new file replaces the old, because the fault's copy may share the old one's storage.
        for name, write in ((PIN_FILE, self.write_pins), (ABSTRACT, self.write_abstract)):
            temporary = self.folder / f"{name}.damaged"
            with open(temporary, "w", newline="") as stream:
                write(stream)
            os.replace(temporary, self.folder / name)

    def write_pins(self, stream):
        writer = csv.DictWriter(stream, fieldnames=["edge", "order", "name", "x", "y", "layer"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(self.rows)

    def write_abstract(self, stream):
        stream.write("\n".join(self.lines) + "\n")


# DAMAGES
def moved(view):
    """The middle west pin, moved up by half the gap to the next one, so the order still holds."""
    west = view.edge("W")
    row, following = west[len(west) // 2], west[len(west) // 2 + 1]
    step = view.snap((float(following["y"]) - float(row["y"])) / 2)
    row["y"] = f"{float(row['y']) + step:.4f}"
    view.shift(row["name"], 0, step)
    return f"{row['name']} moved {step} um north"


def swapped(view):
    south = view.edge("S")
    first, second = south[len(south) // 2], south[len(south) // 2 + 1]
    _, box_first = view.rect(first["name"])
    _, box_second = view.rect(second["name"])
    view.set_rect(first["name"], box_second)
    view.set_rect(second["name"], box_first)
    for key in ("order", "x"):
        first[key], second[key] = second[key], first[key]
    return f"{first['name']} and {second['name']} swapped"


def missing(view):
    row = view.edge("E")[-1]
    view.rows.remove(row)
    start, end = view.block(row["name"])
    del view.lines[start:end + 1]
    return f"{row['name']} removed"


def extra(view):
    last = view.edge("S")[-1]
    name = "spare_in"
    x = view.snap((float(last["x"]) + view.size[0]) / 2)
    view.rows.append(dict(last, order=str(int(last["order"]) + 1), name=name, x=f"{x:.4f}"))
    start, end = view.block(last["name"])
    block = [line.replace(last["name"], name) for line in view.lines[start:end + 1]]
    view.lines[end + 1:end + 1] = block
    view.shift(name, x - float(last["x"]), 0)
    return f"{name} added at x {x} um on the south edge"


def north(view):
    """The middle south pin, mirrored onto the north edge."""
    south = view.edge("S")
    row = south[len(south) // 2]
    height = view.size[1]
    row["edge"], row["order"] = "N", "0"
    row["y"] = f"{height - float(row['y']):.4f}"
    for order, other in enumerate(other for other in south if other is not row):
        other["order"] = str(order)
    _, box = view.rect(row["name"])
    view.set_rect(row["name"], [box[0], height - box[3], box[2], height - box[1]])
    return f"{row['name']} put on the north edge"


DAMAGES = {"moved": moved, "swapped": swapped, "missing": missing, "extra": extra, "north": north}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("folder", help="hand-off folder, damaged in place unless --out is given")
    parser.add_argument("--out", help="folder that gets a damaged copy of the pin file and the abstract")
    args = parser.parse_args()

    folder = Path(args.folder)
    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        for name in (PIN_FILE, ABSTRACT):
            shutil.copyfile(folder / name, Path(args.out) / name)
        folder = Path(args.out)
    view = View(folder)
    print(f"{folder}: {DAMAGES[args.damage](view)}")
    view.save()


if __name__ == "__main__":
    main()
