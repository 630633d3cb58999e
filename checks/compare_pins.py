import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

PIN_FILE = "mataro_hb_pins.csv"
ABSTRACT = "mataro_hb.lef"
COLUMNS = ["edge", "order", "name", "x", "y", "layer"]
EDGES = {"W": "west", "E": "east", "S": "south", "N": "north"}
KEPT = "WES"
ALONG = {"W": 1, "E": 1, "S": 0, "N": 0}        # coordinate that runs along each edge
SHOWN = 30                                      # faults printed

PIN_IGNORED = {"SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY"}
MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}


class Unreadable(Exception):
    pass


def to_half_units(text, units, where):
    """A coordinate in microns as a count of half database units, so that shape centres stay whole."""
    try:
        value = float(text) * units * 2
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-3:
        raise Unreadable(f"{where}: {text} is off the {1 / units} um grid")
    return round(value)


def microns(half_units, units):
    return f"{half_units / units / 2:.3f}"


# ABSTRACT
class Lines:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#")[0].split()
            if words:
                self.items.append((number, words))
        self.index = 0
        self.number = 0

    def more(self):
        return self.index < len(self.items)

    def take(self):
        if not self.more():
            raise Unreadable(f"{self.path}: ends after line {self.number}, inside a section")
        self.number, words = self.items[self.index]
        self.index += 1
        return words

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.number}: {message}")

    def statement(self, words, length=None):
        if words[-1] != ";" or (length is not None and len(words) != length):
            self.fail(f"unparsed line '{' '.join(words)}'")
        return words[:-1]

    def coordinate(self, text, units):
        return to_half_units(text, units, f"{self.path}:{self.number}")


def read_abstract(path):
    """Size and signal pins of the one macro in a LEF file, each pin with its single shape."""
    lines = Lines(path)
    units = None
    size = None
    macro = None
    pins = {}
    while lines.more():
        words = lines.take()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            lines.statement(words)
        elif keyword == "UNITS":
            while (words := lines.take()) != ["END", "UNITS"]:
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(lines.statement(words, 4)[2])
        elif keyword == "MACRO":
            if macro is not None:
                lines.fail(f"a second macro {words[1]}, one expected")
            macro = words[1]
            if units is None:
                lines.fail("no DATABASE MICRONS before the macro")
            while (words := lines.take()) != ["END", macro]:
                keyword = words[0]
                if keyword == "SIZE":
                    values = lines.statement(words, 5)
                    if values[2] != "BY":
                        lines.fail(f"unparsed line '{' '.join(words)}'")
                    size = (lines.coordinate(values[1], units), lines.coordinate(values[3], units))
                elif keyword == "ORIGIN":
                    values = lines.statement(words, 4)
                    if float(values[1]) != 0 or float(values[2]) != 0:
                        lines.fail(f"origin {values[1]} {values[2]}, pins are compared from an origin at 0 0")
                elif keyword == "OBS":
                    while lines.take() != ["END"]:
                        pass
                elif keyword == "PIN":
                    read_pin(lines, words[1], units, pins)
                elif keyword in MACRO_IGNORED:
                    lines.statement(words)
                else:
                    lines.fail(f"unparsed line '{' '.join(words)}'")
        elif words == ["END", "LIBRARY"]:
            break
        else:
            lines.fail(f"unparsed line '{' '.join(words)}'")

    if macro is None or size is None:
        raise Unreadable(f"{path}: no macro with a SIZE")
    return {"units": units, "size": size, "pins": pins}


def read_pin(lines, name, units, pins):
    direction, use, shapes, layer = None, "SIGNAL", [], None
    start = lines.number
    while (words := lines.take()) != ["END", name]:
        keyword = words[0]
        if keyword == "DIRECTION":
            direction = lines.statement(words)[1]
        elif keyword == "USE":
            use = lines.statement(words, 3)[1]
        elif keyword == "PORT":
            while (words := lines.take()) != ["END"]:
                keyword = words[0]
                if keyword == "LAYER":
                    layer = lines.statement(words)[1]
                elif keyword == "RECT":
                    values = lines.statement(words)[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        lines.fail(f"unparsed line '{' '.join(words)}'")
                    box = [lines.coordinate(value, units) for value in values]
                    shapes.append((layer, min(box[0], box[2]), min(box[1], box[3]),
                                   max(box[0], box[2]), max(box[1], box[3])))
                elif keyword in ("POLYGON", "VIA", "CLASS"):
                    shapes.append((layer, keyword))
                else:
                    lines.fail(f"unparsed line '{' '.join(words)}' in pin {name}")
        elif keyword.startswith("ANTENNA") or keyword in PIN_IGNORED:
            lines.statement(words)
        else:
            lines.fail(f"unparsed line '{' '.join(words)}' in pin {name}")

    if use in ("POWER", "GROUND"):
        return
    if name in pins:
        raise Unreadable(f"{lines.path}:{start}: pin {name} appears twice")
    if len(shapes) != 1 or len(shapes[0]) != 5:
        raise Unreadable(f"{lines.path}:{start}: pin {name} has {len(shapes)} port shapes, one rectangle expected")
    pins[name] = {"direction": direction, "shape": shapes[0]}


# PIN FILE
def read_pin_file(path, units):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: header {rows[0] if rows else 'missing'}, {','.join(COLUMNS)} expected")
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        where = f"{path}:{number}"
        if len(row) != len(COLUMNS) or row[0] not in EDGES or not row[1].isdigit() or not row[2] or not row[5]:
            raise Unreadable(f"{where}: unparsed row {row}")
        if row[2] in pins:
            raise Unreadable(f"{where}: pin {row[2]} appears twice")
        pins[row[2]] = {"edge": row[0], "order": int(row[1]),
                        "centre": (to_half_units(row[3], units, where), to_half_units(row[4], units, where)),
                        "layer": row[5]}
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


# ONE REVISION
def edge_of(shape, size):
    _, left, bottom, right, top = shape
    touched = [edge for edge, touches in (("W", left == 0), ("E", right == size[0]),
                                          ("S", bottom == 0), ("N", top == size[1])) if touches]
    return touched[0] if len(touched) == 1 else None


def build_view(label, pin_path, lef_path):
    """Joins a revision's pin file and abstract into one record a pin, listing where they disagree."""
    abstract = read_abstract(lef_path)
    units = abstract["units"]
    table = read_pin_file(pin_path, units)
    size = abstract["size"]
    faults = []

    only_file = sorted(set(table) - set(abstract["pins"]))
    only_abstract = sorted(set(abstract["pins"]) - set(table))
    for name in only_file:
        faults.append(f"{label}: {name} is in the pin file but not in the abstract")
    for name in only_abstract:
        faults.append(f"{label}: {name} is in the abstract but not in the pin file")

    pins = {}
    for name in sorted(set(table) & set(abstract["pins"])):
        row, lef = table[name], abstract["pins"][name]
        layer, left, bottom, right, top = lef["shape"]
        centre = (left + right) // 2, (bottom + top) // 2
        edge = edge_of(lef["shape"], size)
        if edge is None:
            faults.append(f"{label}: {name} does not lie on exactly one edge of the die")
        elif edge != row["edge"]:
            faults.append(f"{label}: {name} is on the {EDGES[edge]} edge in the abstract, "
                          f"the {EDGES[row['edge']]} edge in the pin file")
        if centre != row["centre"]:
            faults.append(f"{label}: {name} at {microns(centre[0], units)} {microns(centre[1], units)} um "
                          f"in the abstract, {microns(row['centre'][0], units)} "
                          f"{microns(row['centre'][1], units)} um in the pin file")
        if layer != row["layer"]:
            faults.append(f"{label}: {name} on {layer} in the abstract, {row['layer']} in the pin file")
        pins[name] = {"edge": row["edge"], "order": row["order"], "centre": centre, "layer": layer,
                      "size": f"{microns(right - left, units)} x {microns(top - bottom, units)} um",
                      "direction": lef["direction"]}

    # Order along each edge: the file's order numbers run 0 to n-1 with the coordinate.
    by_edge = defaultdict(list)
    for name, pin in pins.items():
        by_edge[pin["edge"]].append(name)
    sequences = {}
    for edge, names in by_edge.items():
        names.sort(key=lambda name: pins[name]["order"])
        if [pins[name]["order"] for name in names] != list(range(len(names))):
            faults.append(f"{label}: the order numbers of the {EDGES[edge]} edge are not 0 to {len(names) - 1}")
        for first, second in zip(names, names[1:]):
            if pins[second]["centre"][ALONG[edge]] <= pins[first]["centre"][ALONG[edge]]:
                faults.append(f"{label}: {first} and {second} of the {EDGES[edge]} edge are out of order")
        sequences[edge] = names
    for name in by_edge.get("N", []):
        faults.append(f"{label}: {name} is on the north edge")
    return {"label": label, "units": units, "size": size, "pins": pins, "names": set(table) | set(abstract["pins"]),
            "sequences": sequences, "faults": faults}


# REVISIONS
def compare(base, strip):
    units = base["units"]
    faults = []
    if strip["units"] != units:
        return [f"the abstracts use {units} and {strip['units']} database units a micron"], 0

    for name in sorted(base["names"] - strip["names"]):
        faults.append(f"{strip['label']}: {name} is missing")
    for name in sorted(strip["names"] - base["names"]):
        faults.append(f"{strip['label']}: {name} is an extra pin")

    kept = [name for name, pin in base["pins"].items() if pin["edge"] in KEPT and name in strip["pins"]]
    at_base = {(pin["edge"], pin["centre"]): name for name, pin in base["pins"].items()}
    swapped = set()
    for name in sorted(kept):
        old, new = base["pins"][name], strip["pins"][name]
        if new["edge"] != old["edge"]:
            faults.append(f"{strip['label']}: {name} moved from the {EDGES[old['edge']]} edge "
                          f"to the {EDGES[new['edge']]} edge")
        elif new["centre"] != old["centre"]:
            other = at_base.get((new["edge"], new["centre"]))
            if other and other in strip["pins"] and strip["pins"][other]["centre"] == old["centre"]:
                if other not in swapped:
                    faults.append(f"{strip['label']}: {name} and {other} are swapped on the "
                                  f"{EDGES[old['edge']]} edge")
                swapped.update((name, other))
            else:
                faults.append(f"{strip['label']}: {name} moved on the {EDGES[old['edge']]} edge from "
                              f"{microns(old['centre'][0], units)} {microns(old['centre'][1], units)} um to "
                              f"{microns(new['centre'][0], units)} {microns(new['centre'][1], units)} um")
        for key in ("layer", "size", "direction"):
            if new[key] != old[key]:
                faults.append(f"{strip['label']}: {name} changed its {key} from {old[key]} to {new[key]}")

    for edge in KEPT:
        before = base["sequences"].get(edge, [])
        after = strip["sequences"].get(edge, [])
        if before != after:
            position = next((index for index, (old, new) in enumerate(zip(before, after)) if old != new),
                            min(len(before), len(after)))
            faults.append(f"{strip['label']}: the {EDGES[edge]} edge order differs from the base's at place "
                          f"{position} ({len(before)} pins in the base, {len(after)} now)")
    return faults, len(kept)


# ORDER ALONE
def read_order(path):
    """Edge, order, layer and position along the edge of every pin of a pin file."""
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: header {rows[0] if rows else 'missing'}, {','.join(COLUMNS)} expected")
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        where = f"{path}:{number}"
        if len(row) != len(COLUMNS) or row[0] not in EDGES or not row[1].isdigit() or not row[2] or not row[5]:
            raise Unreadable(f"{where}: unparsed row {row}")
        if row[2] in pins:
            raise Unreadable(f"{where}: pin {row[2]} appears twice")
        try:
            along = float(row[3 + ALONG[row[0]]])
        except ValueError:
            raise Unreadable(f"{where}: '{row[3 + ALONG[row[0]]]}' is not a number")
        pins[row[2]] = {"edge": row[0], "order": int(row[1]), "layer": row[5], "along": along}
    if not pins:
        raise Unreadable(f"{path}: no pins")
    sequences = defaultdict(list)
    for name, pin in pins.items():
        sequences[pin["edge"]].append(name)
    for names in sequences.values():
        names.sort(key=lambda name: pins[name]["order"])
    return {"label": str(path), "pins": pins, "sequences": sequences}


def compare_order(reference, view):
    label = view["label"]
    faults = []
    for name in sorted(set(reference["pins"]) - set(view["pins"])):
        faults.append(f"{label}: {name} is missing")
    for name in sorted(set(view["pins"]) - set(reference["pins"])):
        faults.append(f"{label}: {name} is an extra pin")
    compared = sorted(set(reference["pins"]) & set(view["pins"]))
    for name in compared:
        old, new = reference["pins"][name], view["pins"][name]
        if new["edge"] != old["edge"]:
            faults.append(f"{label}: {name} moved from the {EDGES[old['edge']]} edge to the {EDGES[new['edge']]} edge")
        if new["layer"] != old["layer"]:
            faults.append(f"{label}: {name} changed its layer from {old['layer']} to {new['layer']}")

    for edge in EDGES:
        names = view["sequences"].get(edge, [])
        pins = view["pins"]
        if [pins[name]["order"] for name in names] != list(range(len(names))):
            faults.append(f"{label}: the order numbers of the {EDGES[edge]} edge are not 0 to {len(names) - 1}")
        # The order numbers alone can hide a swap of positions, so the positions must follow them.
        for first, second in zip(names, names[1:]):
            if pins[second]["along"] <= pins[first]["along"]:
                faults.append(f"{label}: {first} and {second} of the {EDGES[edge]} edge are out of order")
        before = reference["sequences"].get(edge, [])
        if names != before:
            places = [index for index, (old, new) in enumerate(zip(before, names)) if old != new]
            if len(before) == len(names) and len(places) == 2 \
                    and names[places[0]] == before[places[1]] and names[places[1]] == before[places[0]]:
                faults.append(f"{label}: {before[places[0]]} and {before[places[1]]} are swapped on the "
                              f"{EDGES[edge]} edge")
            else:
                position = places[0] if places else min(len(before), len(names))
                faults.append(f"{label}: the {EDGES[edge]} edge order differs from the reference's at place "
                              f"{position} ({len(before)} pins in the reference, {len(names)} here)")
    return faults, len(compared)


def order_summary(view):
    return (f"{view['label']}: {len(view['pins'])} pins: "
            + ", ".join(f"{EDGES[edge]} {len(view['sequences'].get(edge, []))}" for edge in EDGES))


def main_order(pin_files):
    try:
        reference, view = (read_order(path) for path in pin_files)
    except (Unreadable, OSError) as error:
        print(f"FAIL pin order: can't compare, {error}")
        return 1
    print(order_summary(reference))
    print(order_summary(view))
    faults, compared = compare_order(reference, view)
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more")
    print(f"{compared} pins compared with {reference['label']} for edge, order and layer, "
          f"{len(faults)} {'difference' if len(faults) == 1 else 'differences'}")
    print(f"pin order {'FAIL' if faults or compared == 0 else 'PASS'}")
    return 1 if faults or compared == 0 else 0


def summary(view):
    counts = {edge: len(view["sequences"].get(edge, [])) for edge in EDGES}
    width, height = (microns(value, view["units"]) for value in view["size"])
    return (f"{view['label']}: die {width} x {height} um, {len(view['pins'])} pins: "
            + ", ".join(f"{EDGES[edge]} {counts[edge]}" for edge in EDGES))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="*", metavar="FOLDER",
                        help=f"hand-off folders of the base and the strip revision, with {PIN_FILE} and {ABSTRACT}")
    parser.add_argument("--pins", nargs=2, metavar=("BASE", "STRIP"), help="pin files, in place of the folders'")
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "STRIP"), help="abstracts, in place of the folders'")
    parser.add_argument("--order-only", action="store_true",
                        help="compare the second pin file's edge, order and layer of each pin with the first's, "
                             "not positions or abstracts")
    args = parser.parse_args()
    if len(args.folders) not in (0, 2):
        parser.error("give two hand-off folders, base first")
    if args.order_only:
        if not args.folders and not args.pins:
            parser.error("give two hand-off folders or --pins, the reference first")
        return main_order(args.pins or [Path(folder) / PIN_FILE for folder in args.folders])
    if not args.folders and not (args.pins and args.lef):
        parser.error("give two hand-off folders, or --pins and --lef")
    pin_files = args.pins or [Path(folder) / PIN_FILE for folder in args.folders]
    abstracts = args.lef or [Path(folder) / ABSTRACT for folder in args.folders]

    try:
        views = [build_view(label, pins, lef) for label, pins, lef in zip(("base", "strip"), pin_files, abstracts)]
    except (Unreadable, OSError, IndexError, ValueError) as error:
        print(f"FAIL pins: can't compare, {error}")
        return 1

    for view in views:
        print(summary(view))
    faults = views[0]["faults"] + views[1]["faults"]
    differences, compared = compare(*views)
    faults += differences
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more")
    print(f"{compared} west, east and south pins compared for edge, order, position, layer, size and direction, "
          f"{len(faults)} {'difference' if len(faults) == 1 else 'differences'}")
    print(f"pins {'FAIL' if faults or compared == 0 else 'PASS'}")
    return 1 if faults or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
