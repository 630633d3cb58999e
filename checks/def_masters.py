import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SHOWN = 20                                      # differences printed
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SLOWER = [("SL", "L"), ("L", "R"), ("SL", "R")]
MASTER = re.compile(r"(.+)_ASAP7_75t_(SL|L|R)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)|\+ UNPLACED")

# A run of text up to the next semicolon or comment, with quoted strings taken whole.
SPAN = re.compile(r'[^;"#]*+(?:"[^"]*+"[^;"#]*+)*+')
QUOTED_TOKEN = re.compile(r'"[^"]*"|\S+')
SPACE = re.compile(r"\s*")


class Unreadable(Exception):
    pass


# READING
def normalise(text):
    if '"' in text:
        return " ".join(QUOTED_TOKEN.findall(text))
    return " ".join(text.split())


def statements(text, path):
    """Whitespace-normalised statements with their first line, and a final unterminated remainder."""
    pieces = []
    start = 0
    position = 0
    line = 1
    counted = 0
    while True:
        span = SPAN.match(text, position)
        pieces.append(span.group())
        position = span.end()
        line += text.count("\n", counted, start)
        counted = start
        if position == len(text):
            yield normalise("".join(pieces)), line, False
            return
        mark = text[position]
        if mark == ";":
            yield normalise("".join(pieces)), line, True
            pieces = []
            position = SPACE.match(text, position + 1).end()
            start = position
        elif mark == '"':
            raise Unreadable(f"{path}:{line + text.count(chr(10), counted, position)}: unterminated string")
        elif position == 0 or text[position - 1].isspace() or text[position - 1] == ";":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        else:
            pieces.append("#")
            position += 1


class Design:
    def __init__(self, path):
        self.path = path
        self.header = []                        # top-level statements
        self.sections = {}                      # name -> (count statement, items)
        self.components = {}                    # name -> (master, attributes)

    def describe(self):
        nets = len(self.sections.get("NETS", ("", []))[1])
        return (f"{self.path}: {len(self.header)} header statements, {len(self.sections)} sections, "
                f"{len(self.components)} components, {nets} nets")


def read_def(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    design = Design(path)
    section = None
    items = None
    ended = False
    line = 1

    def fail(message):
        raise Unreadable(f"{path}:{line}: {message}")

    for statement, line, terminated in statements(text, path):
        while statement:
            words = statement.split(" ", 2)
            first = words[0]
            if first == "END":
                if len(words) < 2:
                    fail("END without a section name")
                if section is None and words[1] == "DESIGN":
                    if ended:
                        fail("second END DESIGN")
                    ended = True
                elif words[1] != section:
                    fail(f"END {words[1]} where {'END ' + section if section else 'no section end'} was due")
                else:
                    section = None
                statement = words[2] if len(words) > 2 else ""
                continue
            if ended:
                fail(f"'{excerpt(statement, 60)}' after END DESIGN")
            if not terminated and not (section is None and first == "PROPERTYDEFINITIONS"):
                fail(f"file ends inside '{excerpt(statement, 60)}'")

            if section is not None:
                items.append(statement)
            elif first == "BEGINEXT":
                fail("BEGINEXT extensions are not read by this check")
            elif first in SECTIONS:
                if first in design.sections:
                    fail(f"second {first} section")
                section = first
                items = []
                if first == "PROPERTYDEFINITIONS":
                    # This section has no count, so its first entry or its END shares the statement.
                    design.sections[first] = (first, items)
                    statement = statement[len(first):].strip()
                    continue
                design.sections[first] = (statement, items)
            else:
                design.header.append(statement)
            break
        else:
            if terminated:
                fail("empty statement")

    if section is not None:
        fail(f"file ends inside {section}")
    if not ended:
        fail("file ends without END DESIGN")
    if "DESIGN" not in {statement.split(" ", 1)[0] for statement in design.header}:
        fail("no DESIGN statement")

    for name, (count, items) in design.sections.items():
        words = count.split(" ")
        if name != "PROPERTYDEFINITIONS" and (len(words) != 2 or words[1] != str(len(items))):
            raise Unreadable(f"{path}: '{count} ;' but {len(items)} entries in {name}")

    for item in design.sections.get("COMPONENTS", ("", []))[1]:
        words = item.split(" ", 3)
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed component '{item[:80]}'")
        if words[1] in design.components:
            raise Unreadable(f"{path}: component {words[1]} given twice")
        design.components[words[1]] = (words[2], words[3] if len(words) > 3 else "")
    return design


# COMPARISON
def excerpt(text, limit=100):
    return text if len(text) <= limit else text[:limit - 3] + "..."


def change(before, after, context=5):
    """The differing stretch of two statements, with a few tokens either side."""
    old, new = before.split(" "), after.split(" ")
    head = 0
    while head < min(len(old), len(new)) and old[head] == new[head]:
        head += 1
    tail = 0
    while tail < min(len(old), len(new)) - head and old[-1 - tail] == new[-1 - tail]:
        tail += 1
    start = max(0, head - context)

    def stretch(words):
        end = min(len(words), len(words) - tail + context)
        text = ("... " if start else "") + " ".join(words[start:end])
        if len(text) > 70:
            return text[:67] + "..."
        return text + (" ..." if end < len(words) else "")

    return f"{stretch(old)}  became  {stretch(new)}"


def keyed(statements, key):
    table = {}
    for statement in statements:
        table.setdefault(key(statement), []).append(statement)
    return table


def compare_group(label, before, after, key, report):
    old, new = keyed(before, key), keyed(after, key)
    for name in list(old) + [name for name in new if name not in old]:
        first, second = old.get(name, []), new.get(name, [])
        if len(first) == 1 and len(second) == 1:
            if first[0] != second[0]:
                report(f"{label} changed", f"{label} {name}: {change(first[0], second[0])}")
            continue
        surplus = Counter(first)
        surplus.subtract(second)
        for statement, count in surplus.items():
            for _ in range(abs(count)):
                side = "before" if count > 0 else "after"
                kind = f"{label} removed" if count > 0 else f"{label} added"
                report(kind, f"{label} only {side}: {excerpt(statement)}")


def header_key(before, after):
    counts = [Counter(statement.split(" ", 1)[0] for statement in design.header) for design in (before, after)]

    def key(statement):
        words = statement.split(" ", 2)
        if words[0] == "ROW" and len(words) > 1:
            return f"ROW {words[1]}"
        return words[0] if counts[0][words[0]] <= 1 and counts[1][words[0]] <= 1 else statement
    return key


def item_key(*groups):
    """Entries are matched by name where every entry of the section has its own, and as whole statements otherwise."""
    for statements in groups:
        names = [statement.split(" ", 2)[1] if statement.startswith("- ") else None for statement in statements]
        if None in names or len(set(names)) != len(names):
            return lambda statement: statement
    return lambda statement: statement.split(" ", 2)[1]


def placement(attributes):
    found = PLACEMENT.search(attributes)
    return found.group() if found else None


def compare_components(before, after, report):
    swaps = Counter()
    table = []
    for name, (master, _) in before.components.items():
        if name not in after.components:
            report("components removed", f"component {name} ({master}) only before")
    for name, (master, _) in after.components.items():
        if name not in before.components:
            report("components added", f"component {name} ({master}) only after")

    for name, (master, attributes) in before.components.items():
        if name not in after.components:
            continue
        new_master, new_attributes = after.components[name]
        if attributes != new_attributes:
            moved = placement(attributes) != placement(new_attributes)
            report("components moved" if moved else "component attributes changed",
                   f"component {name}: {change(attributes, new_attributes)}")
        if master == new_master:
            continue
        table.append((name, master, new_master))
        old_cell, new_cell = MASTER.fullmatch(master), MASTER.fullmatch(new_master)
        if old_cell and new_cell and old_cell.group(1) == new_cell.group(1):
            swaps[old_cell.group(2), new_cell.group(2)] += 1
        else:
            report("masters replaced by another cell", f"component {name}: {master} became {new_master}")
    return swaps, table


def compare(before, after):
    differences = []
    kinds = Counter()

    def report(kind, text):
        kinds[kind] += 1
        differences.append(text)

    # HEADER
    compare_group("header", before.header, after.header, header_key(before, after), report)

    # SECTIONS
    for name in sorted(before.sections.keys() - after.sections.keys()):
        report("sections missing", f"section {name} only before")
    for name in sorted(after.sections.keys() - before.sections.keys()):
        report("sections missing", f"section {name} only after")
    shared = sorted(before.sections.keys() & after.sections.keys())
    for name in shared:
        if before.sections[name][0] != after.sections[name][0]:
            report("section counts changed", f"{before.sections[name][0]} became {after.sections[name][0]}")

    swaps, table = compare_components(before, after, report)

    for name in shared:
        if name != "COMPONENTS":
            old_items, new_items = before.sections[name][1], after.sections[name][1]
            compare_group(name, old_items, new_items, item_key(old_items, new_items), report)
    return swaps, table, differences, kinds


def swap_summary(swaps):
    total = sum(swaps.values())
    parts = [f"{FLAVOURS[old]} to {FLAVOURS[new]} {swaps[old, new]}" for old, new in SLOWER]
    faster = total - sum(swaps[pair] for pair in SLOWER)
    if faster:
        parts.append(f"to a faster flavour {faster}")
    return f"masters changed: {total} ({', '.join(parts)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", metavar="BEFORE.def")
    parser.add_argument("after", metavar="AFTER.def")
    parser.add_argument("--table", metavar="OUT.tsv", help="one row per component whose master changed")
    parser.add_argument("--slower", action="store_true", help="a swap to a faster flavour fails")
    args = parser.parse_args()

    try:
        designs = [read_def(path) for path in (args.before, args.after)]
    except Unreadable as error:
        print(f"FAIL def_masters: can't compare, {error}")
        return 2
    for design in designs:
        print(design.describe())

    swaps, table, differences, kinds = compare(*designs)
    print(swap_summary(swaps))
    for kind, count in kinds.items():
        print(f"{kind}: {count}")
    for text in differences[:SHOWN]:
        print(f"  {text}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more, {len(differences)} in all")

    if args.table:
        with open(args.table, "w") as stream:
            stream.write("component\tbefore\tafter\n")
            stream.writelines(f"{name}\t{old}\t{new}\n" for name, old, new in table)

    faster = sum(swaps.values()) - sum(swaps[pair] for pair in SLOWER)
    if args.slower and faster:
        differences.append(f"{faster} masters changed to a faster flavour")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"def_masters FAIL: {len(differences)} difference{plural} besides flavour swaps")
        return 1
    print("def_masters PASS: no difference besides cell masters changed to another flavour of the same cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
