import argparse
import sys
from pathlib import Path

COLUMNS = ["instance", "master", "flavour", "kind", "leakage_w", "slack_ps", "class"]
FLAVOURS = ["SLVT", "LVT", "RVT", "macro", "other"]
KINDS = ["logic", "clock", "spare", "tap", "filler", "decap"]
PHYSICAL = {"tap", "filler", "decap"}
CLASSES = [
    ("pending_to_sequencer", "pending flags into the sequencer"),
    ("sram_to_bank", "SRAM to bank register"),
    ("bank_to_stage", "bank register to hb_stage"),
    ("near_select", "near-buffer select into hb_stage"),
    ("into_sram", "into the SRAM"),
    ("input_ports", "input ports"),
    ("output_ports", "output ports"),
    ("control_clock", "control clock"),
    ("core_from_control", "control to core"),
    ("clock_gate_enable", "clock gate enable"),
    ("other", "other paths"),
]
CLASS_THRESHOLD = 60.0
BANDS = [(None, 20.0, "under 20"), (20.0, 30.0, "20 to 30"), (30.0, 40.0, "30 to 40"), (40.0, 60.0, "40 to 60"),
         (60.0, 100.0, "60 to 100"), (100.0, 200.0, "100 to 200"), (200.0, None, "200 and over")]
CORNER_NAMES = {"typical": "TT", "slow": "SS", "fast": "FF"}


class Layout:
    def __init__(self, directory, definition):
        self.directory = directory
        self.definition = definition
        self.revision = Path(directory).name
        self.corners = {}

    @property
    def cells(self):
        return self.corners["slow"]

    def counted(self):
        """Cells as the floorplan check counts them for its SLVT share: taps, fillers and decaps out."""
        return [row for row in self.cells.values() if row["kind"] not in PHYSICAL and row["flavour"] != "macro"]


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3:
        raise ValueError(f"{path}: too short for a census table")
    words = lines[0].split()
    if len(words) != 9 or words[0] != "#" or words[1::2] != ["layout", "def", "spef", "corner"]:
        raise ValueError(f"{path}: first line is not a census header")
    directory, definition, corner = words[2], words[4], words[8]
    if corner not in CORNER_NAMES:
        raise ValueError(f"{path}: unknown corner {corner}")
    if lines[1].split("\t") != COLUMNS:
        raise ValueError(f"{path}: column names are not those of a census table")

    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["flavour"] not in FLAVOURS or row["kind"] not in KINDS:
            raise ValueError(f"{path}:{number}: flavour '{row['flavour']}' or kind '{row['kind']}' unknown")
        try:
            row["leakage_w"] = float(row["leakage_w"]) if row["leakage_w"] else None
            row["slack_ps"] = float(row["slack_ps"]) if row["slack_ps"] else None
        except ValueError:
            raise ValueError(f"{path}:{number}: leakage or slack is not a number") from None
        if row["leakage_w"] is None and row["kind"] not in PHYSICAL:
            raise ValueError(f"{path}:{number}: {row['instance']} has no leakage")
        under = row["slack_ps"] is not None and row["slack_ps"] < CLASS_THRESHOLD
        if row["class"] and row["class"] not in dict(CLASSES):
            raise ValueError(f"{path}:{number}: unknown class {row['class']}")
        if under != bool(row["class"]):
            raise ValueError(f"{path}:{number}: a class must be given exactly where the slack is under "
                             f"{CLASS_THRESHOLD:.0f} ps")
        if row["instance"] in rows:
            raise ValueError(f"{path}:{number}: {row['instance']} listed twice")
        rows[row["instance"]] = row
    return directory, definition, corner, rows


def read_layouts(paths):
    layouts = {}
    for path in paths:
        directory, definition, corner, rows = read_table(path)
        layout = layouts.setdefault((directory, definition), Layout(directory, definition))
        if corner in layout.corners:
            raise ValueError(f"{path}: a second {corner} table of {directory}/{definition}")
        layout.corners[corner] = rows
    for layout in layouts.values():
        name = f"{layout.directory}/{layout.definition}"
        for corner in ("slow", "typical"):
            if corner not in layout.corners:
                raise ValueError(f"{name}: no {corner} table")
        for corner, rows in layout.corners.items():
            if rows.keys() != layout.cells.keys() or any(rows[name]["master"] != row["master"]
                                                          for name, row in layout.cells.items()):
                raise ValueError(f"{name}: the {corner} table holds other cells than the slow one")
    return list(layouts.values())


def print_table(caption, header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(caption)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def count(value):
    return f"{value:,}"


def signed(value, digits=0):
    return "0" if round(value, digits) == 0 else f"{value:+,.{digits}f}"


def columns(compare, figures, digits=0, text=count):
    """One column per layout, and the change where two layouts are compared."""
    cells = [text(value) for value in figures]
    if compare:
        cells.append(signed(figures[1] - figures[0], digits))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="tables of flow/vt_census.tcl, a slow and a typical one a layout")
    parser.add_argument("--compare", action="store_true",
                        help="two layouts of one revision, before and after, with the change")
    args = parser.parse_args()

    try:
        layouts = read_layouts(args.tables)
        if args.compare:
            if len(layouts) != 2 or layouts[0].revision != layouts[1].revision:
                raise ValueError("--compare takes two layouts of one revision, "
                                 f"given {', '.join(layout.revision for layout in layouts)}")
    except (OSError, ValueError) as error:
        print(f"FAIL vt census: {error}")
        return 1

    if args.compare:
        labels = [f"before ({layouts[0].definition})", f"after ({layouts[1].definition})", "change"]
        print(f"Revision {layouts[0].revision}, before: {layouts[0].directory}/{layouts[0].definition}, "
              f"after: {layouts[1].directory}/{layouts[1].definition}.")
        print()
    else:
        revisions = [layout.revision for layout in layouts]
        labels = [layout.revision if revisions.count(layout.revision) == 1 else f"{layout.revision} ({layout.definition})"
                  for layout in layouts]
        for layout in layouts:
            print(f"{layout.revision}: {layout.directory}/{layout.definition}.")
        print()
    compare = args.compare

    # FLAVOUR AND KIND
    body = []
    for flavour in FLAVOURS:
        for kind in KINDS:
            figures = [sum(1 for row in layout.cells.values() if row["flavour"] == flavour and row["kind"] == kind)
                       for layout in layouts]
            if any(figures):
                body.append([flavour, kind] + columns(compare, figures))
    figures = [len(layout.cells) for layout in layouts]
    body.append(["all", "all"] + columns(compare, figures))
    print_table("Instances by flavour and kind.", ["flavour", "kind"] + labels, body)

    # SLVT SHARE
    counted = [layout.counted() for layout in layouts]
    slvt = [sum(1 for row in rows if row["flavour"] == "SLVT") for rows in counted]
    shares = [100.0 * part / len(rows) for part, rows in zip(slvt, counted)]
    body = [
        ["SLVT cells"] + columns(compare, slvt),
        ["cells counted"] + columns(compare, [len(rows) for rows in counted]),
        ["SLVT share (%)"] + columns(compare, shares, 1, lambda value: f"{value:.1f}"),
    ]
    print_table("SLVT share of the standard cells other than taps, fillers and decaps (the specification's limit "
                "is 35%).", ["figure"] + labels, body)

    # PATH CLASS
    header = ["worst setup path at SS"]
    for flavour in ("SLVT", "LVT"):
        header += [f"{flavour} {label}" for label in labels]
    body = []
    for name, title in CLASSES + [("", f"no path under {CLASS_THRESHOLD:.0f} ps")]:
        row = [title]
        for flavour in ("SLVT", "LVT"):
            figures = [sum(1 for cell in rows if cell["flavour"] == flavour and cell["class"] == name)
                       for rows in counted]
            row += columns(compare, figures)
        body.append(row)
    print_table(f"SLVT and LVT cells by the class of the worst setup path through them at SS, where it is under "
                f"{CLASS_THRESHOLD:.0f} ps.", header, body)

    # SLACK BAND
    body = []
    for low, high, title in BANDS + [(None, None, "unconstrained")]:
        figures = []
        for rows in counted:
            slacks = [cell["slack_ps"] for cell in rows if cell["flavour"] == "SLVT"]
            if title == "unconstrained":
                figures.append(sum(1 for slack in slacks if slack is None))
            else:
                figures.append(sum(1 for slack in slacks if slack is not None and (low is None or slack >= low)
                                   and (high is None or slack < high)))
        body.append([title] + columns(compare, figures))
    print_table("SLVT cells by the worst setup slack through them at SS.", ["slack (ps)"] + labels, body)

    # LEAKAGE
    corners = [corner for corner in CORNER_NAMES if all(corner in layout.corners for layout in layouts)]
    header = ["leakage (mW)"]
    for corner in corners:
        header += [f"{CORNER_NAMES[corner]} {label}" for label in labels]

    def leakage(layout, corner, test):
        return 1e3 * sum(row["leakage_w"] for row in layout.corners[corner].values()
                         if row["leakage_w"] is not None and test(row))

    tests = [(flavour, lambda row, flavour=flavour: row["flavour"] == flavour) for flavour in ("SLVT", "LVT", "RVT")]
    tests.append(("other", lambda row: row["flavour"] == "other"))
    tests.append(("standard cells", lambda row: row["flavour"] != "macro"))
    tests.append(("SLVT share of that (%)", None))
    tests.append(("eight macros", lambda row: row["flavour"] == "macro"))
    tests.append(("block", lambda row: True))
    body = []
    for title, test in tests:
        row = [title]
        for corner in corners:
            if test is None:
                figures = [100.0 * leakage(layout, corner, lambda cell: cell["flavour"] == "SLVT")
                           / leakage(layout, corner, lambda cell: cell["flavour"] != "macro") for layout in layouts]
                row += columns(compare, figures, 1, lambda value: f"{value:.1f}")
            else:
                figures = [leakage(layout, corner, test) for layout in layouts]
                row += columns(compare, figures, 4, lambda value: f"{value:.4f}")
        body.append(row)
    print_table("Leakage by flavour (TT at 0.70 V and 25 C, SS at 0.63 V and 100 C, FF where given). The macros "
                "have a typical view alone, so their figure is the same at every corner. Taps, fillers and decaps "
                "have no timing view and are not counted.", header, body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
