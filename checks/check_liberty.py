import argparse
import bisect
import csv
import fnmatch
import re
import sys

# PORTS
# Every port of these groups must have the figure in both the view and the block's own timing.
CHECKED = {
    ("setup", "hold"): ["tok_valid", "tok_data[*]", "ctl_phase", "out_tready", "csr_*"],
    ("late", "early"): ["tok_ready", "out_*", "csr_*", "irq"],
}
UNTIMED = {
    "csr_bresp[*]": "constant OKAY response",
    "csr_rresp[*]": "constant OKAY response",
    "tok_data[102]": "reserved bit, not read",
    "tok_data[103]": "reserved bit, not read",
}

# TOLERANCE
# The view is read at the block's own slews and loads, so the two agree to the rounding of the view
# (0.01 ps) and the interpolation between its load points (0.6 ps seen). An optimistic view hides a
# miss at the chip, so it may differ by 1 ps at most. A pessimistic one only costs the chip margin, and
# may differ by up to the hold uncertainty, 8 ps. The writer times the enable muxes in front of the
# control registers (AO32x1, OA331x1) 6 to 10 ps faster than the quickest of their state-dependent
# arcs while another input of the gate is free, so its hold on the AXI4-Lite inputs, the only ports
# whose hold paths end in those gates, may read high by up to 10 ps (runs/liberty_hold.rst).
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 8.0
WRITER_MUX_PS = 10.0
WRITER_MUX_ARCS = ("hold", ["csr_*"])

# The chip applies its own derates to the delay arcs of the view, so those are compared with the
# block's timing without derates. Setup and hold carry the block's derated paths and are compared
# with the block as signed off.
DERATE = {"setup": "derated", "hold": "derated", "late": "plain", "early": "plain"}


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [match.group(0) for match in TOKEN.finditer(text)]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """The top group of a Liberty file, with its attributes and inner groups."""
    stream = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[position]
        position += 1
        if expected and token != expected:
            raise ValueError(f"'{expected}' expected, found '{token}' at token {position}")
        return token

    def arguments():
        found = []
        take("(")
        while stream[position] != ")":
            token = take()
            if token != ",":
                found.append(unquote(token))
        take(")")
        return found

    def body(group):
        while True:
            token = take()
            if token == "}":
                return group
            if stream[position] == ":":
                take()
                value = []
                while stream[position] != ";":
                    value.append(unquote(take()))
                take()
                group.attributes[token] = " ".join(value)
            elif stream[position] == "(":
                args = arguments()
                if stream[position] == "{":
                    take()
                    group.groups.append(body(Group(token, args)))
                else:
                    if stream[position] == ";":
                        take()
                    group.complex.setdefault(token, []).append(args)
            else:
                raise ValueError(f"unexpected '{token}' at token {position}")

    kind = take()
    args = arguments()
    take("{")
    return body(Group(kind, args))


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.index = []
        for name in ("index_1", "index_2"):
            if name in group.complex:
                self.index.append(numbers(group.complex[name][0]))
            elif name in template:
                self.index.append(template[name])
        self.values = [numbers([row]) for row in group.complex["values"][0]]

    def lookup(self, first, second):
        """The value at the first and second index; a one-index table is read at the second."""
        if not self.index:
            return self.values[0][0]
        if len(self.index) == 1:
            return interpolate(self.index[0], self.values[0], second)
        column = [interpolate(self.index[1], row, second) for row in self.values]
        return interpolate(self.index[0], column, first)


def read_liberty(path):
    library = parse(open(path).read())
    templates = {template.args[0]: {name: numbers(template.complex[name][0])
                                    for name in ("index_1", "index_2") if name in template.complex}
                 for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"one cell expected, {len(cells)} found")
    pins = {}
    for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
        arcs = []
        for timing in pin.find("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups if "values" in group.complex}
            arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), tables))
        pins[pin.args[0]] = {"capacitance": float(pin.attributes.get("capacitance", 0)), "arcs": arcs}
    return pins


# FIGURES OF THE VIEW
# Each is read at zero slew on the clock and data pins, as the block's own run has no drivers. The load
# index of a delay table counts the pin's own capacitance, so the block's external load is added to it.
def tables(pin, timing_type, names):
    return [table for related, kind, found in pin["arcs"] if related == "clk" and kind == timing_type
            for name, table in found.items() if name in names]


def view_figure(pin, figure, edge, load):
    """The figure for a rising or falling edge at the port, the worst of the view's arcs."""
    if figure in ("setup", "hold"):
        values = [table.lookup(0.0, 0.0) for table in tables(pin, f"{figure}_rising", (f"{edge}_constraint",))]
        return max(values) if values else None
    values = [table.lookup(0.0, load + pin["capacitance"]) for table in tables(pin, "rising_edge", (f"cell_{edge}",))]
    if not values:
        return None
    return max(values) if figure == "late" else min(values)


def pessimism(figure, view, block):
    """How much more the view asks of the chip than the block needs; negative where it asks less."""
    return block - view if figure == "early" else view - block


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def read_table(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "figure", "edge", "derate", "ps", "load_ff"}:
        raise SystemExit(f"FAIL {path}: not a port timing table")
    table = {}
    for number, row in enumerate(rows, 2):
        try:
            table[(row["port"], row["figure"], row["edge"], row["derate"])] = (float(row["ps"]), float(row["load_ff"]))
        except (TypeError, ValueError):
            raise SystemExit(f"FAIL {path}: line {number} unreadable: {row}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="port timing table of the same layout and corner")
    args = parser.parse_args()

    try:
        pins = read_liberty(args.liberty)
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise SystemExit(f"FAIL {args.liberty}: can't read the view: {error}")
    block = read_table(args.ports)
    ports = sorted({key[0] for key in block} | set(pins))

    failed = 0
    for figures, patterns in CHECKED.items():
        for figure in figures:
            derate = DERATE[figure]
            compared = []
            faults = []
            for port in ports:
                if not matches(port, patterns) or matches(port, UNTIMED):
                    continue
                for edge in ("rise", "fall"):
                    own = block.get((port, figure, edge, derate))
                    view = view_figure(pins[port], figure, edge, own[1] if own else 0.0) if port in pins else None
                    if own is None and view is None:
                        continue
                    if own is None:
                        faults.append(f"{port} has a {edge} {figure} arc in the view but no path in the block")
                    elif view is None:
                        faults.append(f"{port} has a {edge} {figure} path in the block but no arc in the view")
                    else:
                        margin = pessimism(figure, view, own[0])
                        compared.append((margin, f"{port} {edge}", view, own[0]))
                        allowed = PESSIMISTIC_PS
                        if figure == WRITER_MUX_ARCS[0] and matches(port, WRITER_MUX_ARCS[1]):
                            allowed = WRITER_MUX_PS
                        if margin < -OPTIMISTIC_PS or margin > allowed:
                            faults.append(f"{port} {edge}: view {view:.2f} ps, block {own[0]:.2f} ps")
            if not compared:
                faults.append("no port compared")
            detail = f"{len(compared)} edges"
            if compared:
                low = min(compared)
                high = max(compared)
                detail += (f", view from {low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]}) "
                           f"against the block ({derate})")
            print(f"{'FAIL' if faults else 'PASS'} {figure}: {detail}")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
            failed += bool(faults)

    others = sorted(port for port in pins if not any(matches(port, patterns) for patterns in CHECKED.values())
                    and pins[port]["arcs"] and port != "clk")
    if others:
        print(f"INFO not compared: {', '.join(others[:6])}{' ...' if len(others) > 6 else ''} ({len(others)} ports)")
    print(f"liberty: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
