import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

TAP_REACH = 30.0          # ASAP7: every cell within this distance of a tap in its row
SLVT_LIMIT = 0.35
GRID_TOLERANCE = 0.0005
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL def: no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows, channel_rows = [], []
    for match in re.finditer(r"^ROW (\S+) \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        name, x, y, count, step = match.groups()
        row = (float(x) / scale, float(y) / scale, int(count) * float(step) / scale)
        (channel_rows if name.startswith("channel_") else rows).append(row)

    components = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", part)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for part in statements(text, "PINS"):
        words = part.split()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", part)
        pins[words[1]] = {
            "net": re.search(r"\+ NET (\S+)", part).group(1),
            "special": "+ SPECIAL" in part,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        }

    nets = {}
    for part in statements(text, "NETS"):
        name = part.split()[1]
        nets[name] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", part.split("+")[0]),
            # A wire has two points or more; a via alone on a layer (a pin's access) is no wire there.
            "layers": {layer for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)*((?: \( [^)]*\))+)", part)
                       if points.count("(") > 1},
        }

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (\S+) DO (\d+) STEP (\S+) LAYER (\S+)",
                                                      text, re.M):
        tracks[(axis, layer)].append((float(start) / scale, int(count), float(step) / scale))

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for box in re.finditer(r"PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(1)):
            blockages.append([float(value) / scale for value in box.groups()])
    return {"die": die, "rows": rows, "channel_rows": channel_rows, "components": components, "pins": pins,
            "nets": nets, "blockages": blockages, "tracks": tracks}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def on_grid(value, grid, origin=0.0):
    steps = (value - origin) / grid
    return abs(steps - round(steps)) * grid < GRID_TOLERANCE


def check_outline(report, config, plan, design, variant, std_cells, sizes, routed):
    outline = plan["base"] if variant == "base" else plan["strip_variant"]
    core = outline["core"]
    band_top = outline["band_top"]
    row_area = sum(width * settings.number(config, "row_height") for _, _, width in design["rows"])
    report.check("rows", abs(row_area - outline["free_area"]) < 1.0
                 and all(y < band_top - GRID_TOLERANCE for _, y, _ in design["rows"]),
                 f"{row_area:.0f} um2 of rows, all below the band top {band_top:.2f} um")

    die = design["die"]
    report.check("outline", all(abs(a - b) < GRID_TOLERANCE for a, b in zip(die, outline["die"])),
                 f"die {die[2]:.3f} x {die[3]:.3f} um")

    target = settings.number(config, "target_utilization")
    if variant == "strip":
        target /= 1 - settings.number(config, "strip_share")
    report.check("utilization plan", abs(outline["utilization"] - target) < 0.01,
                 f"{100 * outline['utilization']:.1f}% on the routed layout against {100 * target:.1f}%")

    placed = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in std_cells)
    if routed:
        report.check("utilization routed", placed / outline["free_area"] <= target,
                     f"{100 * placed / outline['free_area']:.2f}% of {outline['free_area']:.0f} um2, "
                     f"{placed:.0f} um2 of cells and taps, at most {100 * target:.1f}%")
    else:
        report.check("utilization placed", placed / outline["free_area"] <= outline["utilization"] + 0.005,
                     f"{100 * placed / outline['free_area']:.1f}% of {outline['free_area']:.0f} um2 now, "
                     f"{placed:.0f} um2 of cells and taps")

    limit = float(settings.pairs(config, "band_density_limit")[variant])
    in_band = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in std_cells
                  if cell["y"] + sizes[cell["master"]][1] / 2 < band_top)
    band_area = (core[2] - core[0]) * (band_top - core[1])
    report.check("band density", in_band / band_area <= limit and outline["band_density"] <= limit,
                 f"{100 * in_band / band_area:.1f}% placed, {100 * outline['band_density']:.1f}% routed estimate, "
                 f"limit {100 * limit:.0f}%")
    return outline


def check_strip(report, config, design, base_layout):
    """The revision gives up a tenth of the base's free area, in whole rows, at the north edge."""
    base_plan = json.loads((base_layout / "floorplan.json").read_text())["base"]
    row = settings.number(config, "row_height")
    core = base_plan["core"]
    width = core[2] - core[0]
    expected = round(settings.number(config, "strip_share") * base_plan["free_area"] / width / row) * row
    strip = base_plan["die"][3] - design["die"][3]
    rows = strip / row
    report.check("strip height", abs(strip - expected) < GRID_TOLERANCE and abs(rows - round(rows)) * row < GRID_TOLERANCE,
                 f"{strip:.3f} um ({rows:.0f} rows) given up, a tenth of {base_plan['free_area']:.0f} um2 free "
                 f"is {expected:.3f} um")


def in_box(cell, size, box):
    x, y, width = box
    return x - GRID_TOLERANCE <= cell["x"] and cell["x"] + size[0] <= x + width + GRID_TOLERANCE \
        and abs(cell["y"] - y) < GRID_TOLERANCE


def check_keepouts(report, config, design, outline, std_cells, sizes, classes, routed):
    core = outline["core"]
    band_top = outline["band_top"]
    masters = [dict(cell=cell, size=sizes[cell["master"]]) for cell in std_cells]
    above = [entry for entry in masters if entry["cell"]["y"] + entry["size"][1] > band_top + GRID_TOLERANCE]
    stray = [entry["cell"]["name"] for entry in above
             if not any(in_box(entry["cell"], entry["size"], box) for box in design["channel_rows"])]
    # Above the band only the channel rows hold cells: taps, fill and two clock buffers a channel.
    logic = [entry["cell"]["name"] for entry in above if entry["cell"]["name"] not in stray
             and classes.get(entry["cell"]["master"]) != "CORE WELLTAP"
             and not re.match(r"(FILLER|DECAP)", entry["cell"]["master"])]
    buffers = [name for name in logic if re.fullmatch(r"channel_clock_\d_(top|middle)", name)]
    faults = []
    if stray:
        faults.append(f"{len(stray)} cells above the band top outside the channel rows, first {stray[0]}")
    if len(logic) != len(buffers) or (routed and len(buffers) != 8):
        faults.append(f"channel rows hold {len(logic)} cells besides taps and fill, {len(buffers)} of them "
                      f"channel clock buffers")
    rows_per_channel = defaultdict(int)
    for x, y, width in design["channel_rows"]:
        rows_per_channel[round(x)] += 1
        if y < band_top:
            faults.append(f"a channel row at y {y:.2f} um lies in the band")
    if any(count > 2 * int(config["channel_rows"]) for count in rows_per_channel.values()):
        faults.append(f"channel rows {dict(rows_per_channel)}")
    report.check("keep-out", not faults, "; ".join(faults) if faults else
                 f"no cell above the band top {band_top:.2f} um but in {len(design['channel_rows'])} channel rows "
                 f"({len(buffers)} clock buffers)")
    if not routed:
        # Placement blockages go before filling, so the routed layout has none.
        covered = any(box[0] <= core[0] + GRID_TOLERANCE and box[2] >= core[2] - GRID_TOLERANCE
                      and abs(box[1] - band_top) < GRID_TOLERANCE and box[3] >= core[3] - GRID_TOLERANCE
                      for box in design["blockages"])
        report.check("blockage", covered, "a placement blockage covers the macro row from the band top to the core top")
    halo = settings.number(config, "halo_bottom")
    report.check("halo", outline["macro_y"] - band_top >= halo - settings.number(config, "macro_grid_y"),
                 f"{outline['macro_y'] - band_top:.3f} um between the band and the macros, {halo} um stated")


def check_vt(report, std_cells, classes):
    logic = [cell for cell in std_cells if classes.get(cell["master"]) != "CORE WELLTAP"
             and not re.match(r"(FILLER|DECAP)", cell["master"])]
    slvt = sum(1 for cell in logic if cell["master"].endswith("_ASAP7_75t_SL"))
    share = slvt / len(logic) if logic else 1.0
    report.check("slvt share", bool(logic) and share <= SLVT_LIMIT,
                 f"{slvt} of {len(logic)} cells ({100 * share:.1f}%), limit {100 * SLVT_LIMIT:.0f}%")


def check_macros(report, config, design, outline, sizes):
    master = config["macro_master"]
    macros = sorted(((name, cell) for name, cell in design["components"].items() if cell["master"] == master),
                    key=lambda item: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", item[0])])
    report.check("macro count", len(macros) == 8, f"{len(macros)} instances of {master}")
    if len(macros) != 8:
        return
    width, height = sizes[master]
    core = outline["core"]
    site = settings.number(config, "site_width")
    grid_y = settings.number(config, "macro_grid_y")
    faults = []
    for bank, (name, cell) in enumerate(macros):
        orient = DEF_ORIENT.get(cell["orient"], cell["orient"])
        wanted = "MY" if bank % 2 == 0 else "R0"
        if orient != wanted:
            faults.append(f"bank {bank} is {orient}, not {wanted}")
        if cell["status"] not in ("FIXED", "FIRM"):
            faults.append(f"bank {bank} is {cell['status']}")
        if not on_grid(cell["x"], site, core[0]) or not on_grid(cell["y"], grid_y):
            faults.append(f"bank {bank} off the grid at {cell['x']} {cell['y']}")
        if cell["y"] + height > core[3] + GRID_TOLERANCE or cell["x"] < core[0] - GRID_TOLERANCE \
                or cell["x"] + width > core[2] + GRID_TOLERANCE:
            faults.append(f"bank {bank} outside the core")
        if abs(cell["y"] - macros[0][1]["y"]) > GRID_TOLERANCE:
            faults.append(f"bank {bank} is not in the row")
    channel = settings.number(config, "channel_width")
    channels, backs = [], []
    for bank in range(7):
        gap = macros[bank + 1][1]["x"] - macros[bank][1]["x"] - width
        (channels if bank % 2 == 0 else backs).append(gap)
        if gap < -GRID_TOLERANCE:
            faults.append(f"banks {bank} and {bank + 1} overlap")
    if any(abs(gap - channel) > 0.5 for gap in channels) or any(gap > 0.1 for gap in backs):
        faults.append(f"channels {channels}, backs {backs}")
    north = core[3] - (macros[0][1]["y"] + height)
    if north > settings.number(config, "row_height") + grid_y:
        faults.append(f"row is {north:.2f} um below the core top")
    report.check("macros", not faults,
                 "; ".join(faults) if faults else
                 f"one row at y {macros[0][1]['y']:.3f} um, even banks mirrored, "
                 f"channels {min(channels):.3f} to {max(channels):.3f} um, on the placement grid")


def side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"W": x, "E": die[2] - x, "S": y, "N": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, config, design, plan, layout, base):
    with open(layout / "pins.csv") as stream:
        table = list(csv.DictReader(stream))
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    faults = []
    for row in table:
        pin = pins.get(row["name"])
        if pin is None:
            faults.append(f"{row['name']} missing")
            continue
        if abs(pin["x"] - float(row["x"])) > GRID_TOLERANCE or abs(pin["y"] - float(row["y"])) > GRID_TOLERANCE:
            faults.append(f"{row['name']} at {pin['x']} {pin['y']}, pin file {row['x']} {row['y']}")
        if side(pin, die) != row["edge"] or pin["layer"] != row["layer"]:
            faults.append(f"{row['name']} on {side(pin, die)} {pin['layer']}")
    extra = sorted(set(pins) - {row["name"] for row in table})
    if extra:
        faults.append(f"{len(extra)} pins not in the pin file, first {extra[0]}")

    rules = [("tok_", "W"), ("out_", "E")]
    band_line = plan["strip_variant"]["band_top"]
    core = plan["base"]["core"]
    for name, pin in pins.items():
        edge = side(pin, die)
        wanted = next((edge_name for prefix, edge_name in rules if name.startswith(prefix)), "S")
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge")
        if edge in "WE" and not core[1] <= pin["y"] <= band_line:
            faults.append(f"{name} outside the band below {band_line:.2f} um")
    for edge, axis in (("W", "y"), ("E", "y"), ("S", "x")):
        rows = sorted((row for row in table if row["edge"] == edge), key=lambda row: int(row["order"]))
        placed = [pins[row["name"]][axis] for row in rows if row["name"] in pins]
        if placed != sorted(placed) or len(set(placed)) != len(placed):
            faults.append(f"{edge} edge out of order")
    clock = pins.get("clk")
    if clock and abs(clock["x"] - (core[0] + core[2]) / 2) > 0.05:
        faults.append(f"clk at x {clock['x']}, middle {(core[0] + core[2]) / 2:.3f}")
    report.check("pins", not faults, "; ".join(faults[:6]) if faults else
                 f"{len(table)} pins on their edges in the pin file's order, none on the north edge")

    if base:
        with open(base / "pins.csv") as stream:
            reference = {row["name"]: row for row in csv.DictReader(stream)}
        moved = [row["name"] for row in table
                 if row["edge"] in "WES" and (reference.get(row["name"]) is None
                                               or any(reference[row["name"]][key] != row[key]
                                                      for key in ("edge", "order", "x", "y", "layer")))]
        report.check("pins against base", not moved and len(reference) == len(table),
                     f"{len(moved)} pins moved" + (f", first {moved[0]}" if moved else
                                                   f"; all {len(table)} keep edge, order and position"))


# NARROW DERIVATIVE
NARROW_SETTINGS = ["die_width_limit", "north_banks", "south_banks", "south_macro_offset", "halo_band",
                   "band_density_limit", "clock_column"]
# After the clock tree the channel rows hold the trunk's bottom and middle buffers and the end and
# middle buffers of every branch. The mouth buffers and the feed stand in the band.
NARROW_CHANNEL_BUFFERS = re.compile(r"channel_clock_(trunk_(bottom|middle)|(n0|n1|s0|s1)_(end_west|end_east|middle))")
NARROW_CHANNEL_BUFFER_COUNT = 14


def read_macro_pins(path, master):
    """Size of one macro and the shapes of its signal pins."""
    pins = []
    macro = pin = layer = None
    use = "SIGNAL"
    size = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro != master or not words:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL":
            box = [float(value) for value in words[1:5]]
            pins.append({"name": pin, "layer": layer, "box": box})
        elif pin and words == ["END", pin]:
            pin = None
        elif words == ["END", master]:
            macro = None
    return size, pins


def place_point(x, y, size, cell):
    width, height = size
    orient = cell["orient"]
    if orient == "N":
        return cell["x"] + x, cell["y"] + y
    if orient == "FN":
        return cell["x"] + width - x, cell["y"] + y
    if orient == "S":
        return cell["x"] + width - x, cell["y"] + height - y
    if orient == "FS":
        return cell["x"] + x, cell["y"] + height - y
    return None


def track_error(value, patterns):
    """Distance from a coordinate to the nearest track of a layer's TRACKS patterns."""
    error = float("inf")
    for start, count, step in patterns:
        index = min(max(round((value - start) / step), 0), count - 1)
        error = min(error, abs(value - start - index * step))
    return error


def narrow_macros(config, design):
    """Macros by bank number, read from the instance names."""
    master = config["macro_master"]
    banks = {}
    for name, cell in design["components"].items():
        if cell["master"] == master:
            match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
            banks[int(match.group(1)) if match else name] = dict(cell, name=name)
    return banks


def check_outline_narrow(report, config, plan, design, std_cells, sizes, routed):
    outline = plan["narrow"]
    core = outline["core"]
    bottom, top = outline["band_bottom"], outline["band_top"]
    row_height = settings.number(config, "row_height")
    row_area = sum(width * row_height for _, _, width in design["rows"])
    inside = all(bottom - GRID_TOLERANCE <= y and y + row_height <= top + GRID_TOLERANCE for _, y, _ in design["rows"])
    report.check("rows", bool(design["rows"]) and abs(row_area - outline["free_area"]) < 1.0 and inside,
                 f"{len(design['rows'])} band rows, {row_area:.1f} um2 against {outline['free_area']:.1f} um2 free, "
                 f"{'all' if inside else 'not all'} between {bottom:.2f} and {top:.2f} um")

    die = design["die"]
    report.check("outline", all(abs(a - b) < GRID_TOLERANCE for a, b in zip(die, outline["die"])),
                 f"die {die[2]:.3f} x {die[3]:.3f} um, planned {outline['die'][2]:.3f} x {outline['die'][3]:.3f} um")
    limit = settings.number(config, "die_width_limit")
    width = die[2] - die[0]
    report.check("die width", width <= limit + GRID_TOLERANCE, f"{width:.3f} um, at most {limit:.1f} um")

    target = settings.number(config, "target_utilization")
    report.check("utilization plan", abs(outline["utilization"] - target) < 0.01,
                 f"{100 * outline['utilization']:.1f}% on the routed layout against {100 * target:.1f}%")
    placed = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in std_cells)
    share = placed / outline["free_area"]
    if routed:
        report.check("utilization routed", share <= target,
                     f"{100 * share:.2f}% of {outline['free_area']:.0f} um2, {placed:.0f} um2 of cells and taps, "
                     f"at most {100 * target:.1f}%")
    else:
        report.check("utilization placed", share <= outline["utilization"] + 0.005,
                     f"{100 * share:.1f}% of {outline['free_area']:.0f} um2 now, {placed:.0f} um2 of cells and taps")

    density = float(settings.pairs(config, "band_density_limit")["narrow"])
    in_band = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in std_cells
                  if bottom <= cell["y"] + sizes[cell["master"]][1] / 2 <= top)
    band_area = (core[2] - core[0]) * (top - bottom)
    report.check("band density", in_band / band_area <= density and outline["band_density"] <= density,
                 f"{100 * in_band / band_area:.1f}% placed, {100 * outline['band_density']:.1f}% routed estimate, "
                 f"limit {100 * density:.0f}%")
    return outline


def check_keepouts_narrow(report, config, design, outline, std_cells, sizes, classes, routed):
    core = outline["core"]
    bottom, top = outline["band_bottom"], outline["band_top"]
    width, height = sizes[config["macro_master"]]
    faults = []

    # Channel rows stand between the facing banks of a pair, above or below the band
    banks = narrow_macros(config, design)
    gaps = []
    for row_banks in (config["north_banks"].split(), config["south_banks"].split()):
        cells = sorted((banks[int(bank)] for bank in row_banks if int(bank) in banks), key=lambda cell: cell["x"])
        for west, east in zip(cells[0::2], cells[1::2]):
            gaps.append((west["x"] + width, east["x"], min(west["y"], east["y"]), max(west["y"], east["y"]) + height))
    for x, y, length in design["channel_rows"]:
        if bottom - GRID_TOLERANCE < y + settings.number(config, "row_height") and y < top - GRID_TOLERANCE:
            faults.append(f"a channel row at y {y:.2f} um lies in the band")
        elif not any(left - GRID_TOLERANCE <= x and x + length <= right + GRID_TOLERANCE and low <= y <= high
                     for left, right, low, high in gaps):
            faults.append(f"a channel row at {x:.3f} {y:.3f} um lies outside the channels")

    masters = [dict(cell=cell, size=sizes[cell["master"]]) for cell in std_cells]
    outside = [entry for entry in masters if entry["cell"]["y"] + entry["size"][1] > top + GRID_TOLERANCE
               or entry["cell"]["y"] < bottom - GRID_TOLERANCE]
    stray = [entry["cell"]["name"] for entry in outside
             if not any(in_box(entry["cell"], entry["size"], box) for box in design["channel_rows"])]
    logic = [entry["cell"]["name"] for entry in outside if entry["cell"]["name"] not in stray
             and classes.get(entry["cell"]["master"]) != "CORE WELLTAP"
             and not re.match(r"(FILLER|DECAP)", entry["cell"]["master"])]
    buffers = [name for name in logic if NARROW_CHANNEL_BUFFERS.fullmatch(name)]
    if stray:
        faults.append(f"{len(stray)} cells outside the band and the channel rows, first {stray[0]}")
    if len(logic) != len(buffers) or len(set(buffers)) != len(buffers) \
            or (routed and len(buffers) != NARROW_CHANNEL_BUFFER_COUNT):
        others = sorted(set(logic) - set(buffers))
        faults.append(f"channel rows hold {len(logic)} cells besides taps and fill, {len(buffers)} of them channel "
                      f"clock buffers" + (f", first other {others[0]}" if others else ""))
    report.check("keep-out", not faults, "; ".join(faults[:5]) if faults else
                 f"no cell outside the band from {bottom:.2f} to {top:.2f} um but in {len(design['channel_rows'])} "
                 f"channel rows ({len(buffers)} clock buffers)")
    if not routed:
        # Placement blockages go before filling, so the routed layout has none.
        def covered(low, high):
            return any(box[0] <= core[0] + GRID_TOLERANCE and box[2] >= core[2] - GRID_TOLERANCE
                       and box[1] <= low + GRID_TOLERANCE and box[3] >= high - GRID_TOLERANCE
                       for box in design["blockages"])
        spans = (("south", core[1], bottom), ("north", top, core[3]))
        open_rows = [f"the {row} row from {low:.2f} to {high:.2f} um"
                     for row, low, high in spans if not covered(low, high)]
        report.check("blockage", not open_rows,
                     f"no placement blockage covers {' or '.join(open_rows)}" if open_rows else
                     f"placement blockages cover the south row from {core[1]:.2f} to {bottom:.2f} um and the north "
                     f"row from {top:.2f} to {core[3]:.2f} um")


def check_macros_narrow(report, config, design, outline, sizes):
    master = config["macro_master"]
    banks = narrow_macros(config, design)
    north, south = ([int(bank) for bank in config[f"{row}_banks"].split()] for row in ("north", "south"))
    complete = set(banks) == set(range(8)) and sorted(north + south) == list(range(8)) and len(north) == 4
    report.check("macro count", complete,
                 f"{len(banks)} instances of {master}, banks {sorted(banks, key=str)}, "
                 f"north row {north}, south row {south}")
    if not complete:
        return
    width, height = sizes[master]
    core = outline["core"]
    site = settings.number(config, "site_width")
    grid_y = settings.number(config, "macro_grid_y")
    offset = settings.number(config, "south_macro_offset")
    halo = settings.number(config, "halo_band")
    planned = {macro["bank"]: macro for macro in outline["macros"]}
    faults, channels, backs = [], [], []
    rows = {}
    for row, wanted_orients, origin in (("north", ["MY", "R0"], 0.0), ("south", ["R180", "MX"], offset)):
        order = [int(bank) for bank in config[f"{row}_banks"].split()]
        cells = [banks[bank] for bank in order]
        rows[row] = cells
        if [cell["x"] for cell in cells] != sorted(cell["x"] for cell in cells):
            faults.append(f"{row} row is not banks {' '.join(map(str, order))} west to east")
        for slot, (bank, cell) in enumerate(zip(order, cells)):
            orient = DEF_ORIENT.get(cell["orient"], cell["orient"])
            if orient != wanted_orients[slot % 2]:
                faults.append(f"bank {bank} is {orient}, not {wanted_orients[slot % 2]}")
            if cell["status"] not in ("FIXED", "FIRM"):
                faults.append(f"bank {bank} is {cell['status']}")
            if abs(cell["y"] - cells[0]["y"]) > GRID_TOLERANCE:
                faults.append(f"bank {bank} is not in the {row} row")
            if not on_grid(cell["x"], site, core[0]) or not on_grid(cell["y"], grid_y, origin):
                faults.append(f"bank {bank} off the grid at {cell['x']} {cell['y']}")
            if cell["x"] < core[0] - GRID_TOLERANCE or cell["x"] + width > core[2] + GRID_TOLERANCE \
                    or cell["y"] < core[1] - GRID_TOLERANCE or cell["y"] + height > core[3] + GRID_TOLERANCE:
                faults.append(f"bank {bank} outside the core")
            plan = planned.get(bank)
            if plan is None or abs(plan["x"] - cell["x"]) > GRID_TOLERANCE \
                    or abs(plan["y"] - cell["y"]) > GRID_TOLERANCE or plan["orient"] != orient:
                faults.append(f"bank {bank} at {cell['x']} {cell['y']} {orient}, planned "
                              + (f"{plan['x']} {plan['y']} {plan['orient']}" if plan else "nowhere"))
        for slot in range(3):
            gap = cells[slot + 1]["x"] - cells[slot]["x"] - width
            (backs if slot == 1 else channels).append(gap)
            if gap < -GRID_TOLERANCE:
                faults.append(f"banks {order[slot]} and {order[slot + 1]} overlap")
    columns = [abs(north["x"] - south["x"]) for north, south in zip(rows["north"], rows["south"])]
    channel = settings.number(config, "channel_width")
    if any(abs(gap - channel) > 0.5 for gap in channels) or any(gap > 0.1 for gap in backs):
        faults.append(f"channels {channels}, backs {backs}")
    if max(columns) > GRID_TOLERANCE:
        faults.append("the north and south rows do not stand in the same columns")

    south_top = rows["south"][0]["y"] + height
    north_bottom = rows["north"][0]["y"]
    halos = (outline["band_bottom"] - south_top, north_bottom - outline["band_top"])
    if min(halos) < halo - grid_y:
        faults.append(f"halos {halos[0]:.3f} um south and {halos[1]:.3f} um north of the band, {halo} um stated")
    report.check("macros", not faults, "; ".join(faults[:6]) if faults else
                 f"north row banks {config['north_banks']} at y {north_bottom:.3f} um, south row banks "
                 f"{config['south_banks']} at y {rows['south'][0]['y']:.3f} um mirrored, channels "
                 f"{min(channels):.3f} to {max(channels):.3f} um, backs {max(backs):.3f} um, "
                 f"halos {halos[0]:.3f} and {halos[1]:.3f} um")


def check_macro_pins(report, config, design):
    master = config["macro_master"]
    size, pins = read_macro_pins(config["macro_lef"], master)
    banks = narrow_macros(config, design)
    if size is None or not pins or not banks:
        report.check("macro pins", False, f"no signal pins of {master} in {config['macro_lef']}, or no macros")
        return
    width, height = size
    checked, off, faults = 0, [], []
    layers = set()
    for bank, cell in sorted(banks.items(), key=lambda item: str(item[0])):
        for pin in pins:
            left, low, right, high = pin["box"]
            # Pins on a side edge run along horizontal tracks, on the top or bottom edge along vertical ones.
            if left <= GRID_TOLERANCE or right >= width - GRID_TOLERANCE:
                axis = "Y"
            elif low <= GRID_TOLERANCE or high >= height - GRID_TOLERANCE:
                axis = "X"
            else:
                faults.append(f"{pin['name']} lies on no edge of {master}")
                continue
            point = place_point((left + right) / 2, (low + high) / 2, size, cell)
            if point is None:
                faults.append(f"bank {bank} has orientation {cell['orient']}")
                break
            patterns = design["tracks"].get((axis, pin["layer"]))
            if not patterns:
                faults.append(f"no TRACKS {axis} for {pin['layer']} in the DEF")
                break
            layers.add((axis, pin["layer"]))
            value = point[1] if axis == "Y" else point[0]
            error = track_error(value, patterns)
            checked += 1
            if error > GRID_TOLERANCE:
                off.append((bank, pin["name"], f"{axis.lower()} {value:.3f}", error))
    if off:
        bank, name, where, error = off[0]
        faults.append(f"{len(off)} of {checked} pins off their tracks, worst {max(item[3] for item in off):.3f} um, "
                      f"first bank {bank} {name} at {where} um")
    tracks = ", ".join(f"{layer} {'y' if axis == 'Y' else 'x'} = {start:.3f} + {step:.3f} n"
                       for axis, layer in sorted(layers)
                       for start, _, step in design["tracks"][(axis, layer)])
    report.check("macro pins", not faults and checked > 0, "; ".join(faults[:4]) if faults else
                 f"{checked} signal pins of {len(banks)} macros on their tracks ({tracks})")


def check_pins_narrow(report, config, design, outline, layout, sizes):
    with open(layout / "pins.csv") as stream:
        table = list(csv.DictReader(stream))
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    faults = []
    for row in table:
        pin = pins.get(row["name"])
        if pin is None:
            faults.append(f"{row['name']} missing")
            continue
        if abs(pin["x"] - float(row["x"])) > GRID_TOLERANCE or abs(pin["y"] - float(row["y"])) > GRID_TOLERANCE:
            faults.append(f"{row['name']} at {pin['x']} {pin['y']}, pin file {row['x']} {row['y']}")
        if side(pin, die) != row["edge"] or pin["layer"] != row["layer"]:
            faults.append(f"{row['name']} on {side(pin, die)} {pin['layer']}, pin file {row['edge']} {row['layer']}")
    extra = sorted(set(pins) - {row["name"] for row in table})
    if extra:
        faults.append(f"{len(extra)} pins not in the pin file, first {extra[0]}")

    rules = [("tok_", "W"), ("out_", "E")]
    bottom, top = outline["band_bottom"], outline["band_top"]
    for name, pin in pins.items():
        edge = side(pin, die)
        wanted = next((edge_name for prefix, edge_name in rules if name.startswith(prefix)), "S")
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge")
        if edge in "WE" and not bottom <= pin["y"] <= top:
            faults.append(f"{name} outside the band from {bottom:.2f} to {top:.2f} um")
    for edge, axis in (("W", "y"), ("E", "y"), ("S", "x")):
        rows = sorted((row for row in table if row["edge"] == edge), key=lambda row: int(row["order"]))
        placed = [pins[row["name"]][axis] for row in rows if row["name"] in pins]
        if not placed or placed != sorted(placed) or len(set(placed)) != len(placed):
            faults.append(f"{edge} edge out of order")

    # clk stands under the middle of the clock column's south channel
    width = sizes[config["macro_master"]][0]
    banks = narrow_macros(config, design)
    column = int(config["clock_column"])
    south = [int(bank) for bank in config["south_banks"].split()]
    clock = pins.get("clk")
    west, east = banks.get(south[2 * column]), banks.get(south[2 * column + 1])
    middle = None
    if clock is None or west is None or east is None:
        faults.append("no clk pin or no south channel to put it under")
    else:
        middle = (west["x"] + width + east["x"]) / 2
        pitch = max((step for _, _, step in design["tracks"].get(("X", clock["layer"]), [])), default=0.0)
        if pitch == 0.0 or abs(clock["x"] - middle) > pitch + GRID_TOLERANCE:
            faults.append(f"clk at x {clock['x']}, channel {column} middle {middle:.3f}, "
                          f"{clock['layer']} pitch {pitch:.3f} um")
    report.check("pins", not faults, "; ".join(faults[:6]) if faults else
                 f"{len(table)} pins on their edges and layers in the pin file's order, none on the north edge, "
                 f"west and east within the band, clk at x {clock['x']:.3f} under channel {column} "
                 f"({middle:.3f} um)")


def check_taps(report, design, std_cells, sizes, classes):
    taps = defaultdict(list)
    for cell in design["components"].values():
        if classes.get(cell["master"]) == "CORE WELLTAP":
            taps[round(cell["y"], 3)].append(cell["x"] + sizes[cell["master"]][0] / 2)
    worst, where = 0.0, None
    for cell in std_cells:
        row = taps.get(round(cell["y"], 3), [])
        centre = cell["x"] + sizes[cell["master"]][0] / 2
        distance = min((abs(centre - tap) for tap in row), default=float("inf"))
        if distance > worst:
            worst, where = distance, cell["name"]
    report.check("taps", worst <= TAP_REACH, f"farthest cell {worst:.2f} um from a tap in its row ({where})")


def check_chains(report, config, design):
    components = design["components"]
    nets = design["nets"]
    count = int(config["scan_chains"])
    scan_masters = {target for target in config["scan_map"].split()[1::2]}
    first_stage = re.compile("|".join(re.escape(word) for word in config["sync_first_stage"].split()))
    flops = {name for name, cell in components.items() if cell["master"].split("_ASAP7")[0] in scan_masters}
    plain = [name for name, cell in components.items()
             if cell["master"].split("_ASAP7")[0] in config["scan_map"].split()[0::2]]

    by_term = defaultdict(list)
    for net, entry in nets.items():
        for owner, term in entry["terms"]:
            by_term[net].append((owner, term))
    net_of = {}
    for net, terms in by_term.items():
        for owner, term in terms:
            net_of[(owner, term)] = net

    def reach(net):
        """SI pins and ports that a net reaches, also through buffers and inverters that repair put in."""
        found, nets = [], [net]
        for _ in range(64):
            if not nets:
                break
            following = []
            for current in nets:
                for owner, term in by_term.get(current, []):
                    if term == "SI":
                        found.append(owner)
                    elif owner == "PIN":
                        found.append(("PIN", term))
                    elif term == "A" and re.match(r"(BUF|INV|CKINV|HB)", components.get(owner, {}).get("master", "")):
                        following.append(net_of.get((owner, "Y")))
            nets = [current for current in following if current]
        return found

    faults, lengths, seen = [], [], set()
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while len(chain) <= len(flops):
            found = [item for item in reach(net) if item in flops]
            if len(found) != 1:
                break
            chain.append(found[0])
            net = net_of.get((found[0], "QN"))
        reaches = ("PIN", f"scan_out[{index}]") in reach(net)
        if not chain or not reaches:
            faults.append(f"chain {index} breaks after {len(chain)} flops")
        elif first_stage.search(chain[-1]):
            faults.append(f"chain {index} ends on {chain[-1]}")
        lengths.append(len(chain))
        seen.update(chain)
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops not swapped, first {plain[0]}")

    fanout = int(config["scan_en_fanout"])
    gates = {name for name, cell in components.items() if re.match(config["clock_gate_pattern"].replace("*", ".*"),
                                                                      cell["master"])}
    enables = [net for net in by_term
               if sum(1 for owner, term in by_term[net] if term == "SE" and owner in flops | gates) > fanout]
    floating = [name for name in flops | gates if (name, "SE") not in net_of]
    tied = [name for name in gates
            if any(components.get(owner, {}).get("master", "").startswith("TIE")
                   for owner, _ in by_term.get(net_of.get((name, "SE")), []))]
    if enables or floating or tied:
        faults.append(f"scan_en: {len(enables)} nets over fanout {fanout}, {len(floating)} flops or gates without SE, "
                      f"{len(tied)} clock gates with a tied test enable")
    report.check("chains", not faults, "; ".join(faults[:5]) if faults else
                 f"{count} chains of {min(lengths)} to {max(lengths)} flops from scan_in to scan_out, "
                 f"{len(flops)} scan flops, scan_en buffered to them and {len(gates)} clock gates")


def check_layers(report, config, design, routed):
    faults = []
    if config["signal_layers"] != "M2-M7":
        faults.append(f"signal layers {config['signal_layers']}")
    if config["supply_layers"].split() != ["M8", "M9"]:
        faults.append(f"supply layers {config['supply_layers']}")
    top = {"M8", "M9", "Pad"}
    for name, net in design["nets"].items():
        if net["layers"] & (top | {"M1"}):
            faults.append(f"signal net {name} on {sorted(net['layers'] & (top | {'M1'}))}")
            break
    for name, pin in design["pins"].items():
        if pin["special"] and pin["layer"] != "M9":
            faults.append(f"supply pin {name} on {pin['layer']}")
        if not pin["special"] and pin["layer"] in top:
            faults.append(f"signal pin {name} on {pin['layer']}")
    if routed:
        unrouted = [name for name, net in design["nets"].items() if len(net["terms"]) > 1 and not net["layers"]]
        if unrouted:
            faults.append(f"{len(unrouted)} nets without wires, first {unrouted[0]}")
        used = set().union(*(net["layers"] for net in design["nets"].values()))
        if not used:
            faults.append("no signal wiring")
    report.check("routing layers", not faults, "; ".join(faults) if faults else
                 "signals on M2 to M7, supply pins on M9, M8 and M9 carry no signal"
                 + (", every net with two or more pins routed" if routed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="folder of one variant")
    parser.add_argument("--base", help="folder of the base variant, to compare pins with")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default 5_place.def in the folder")
    parser.add_argument("--routed", action="store_true", help="check the final layout, final.def by default")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"))
    args = parser.parse_args()

    layout = Path(args.layout)
    plan = json.loads((layout / "floorplan.json").read_text())
    variant = plan["variant"]
    if variant == "narrow":
        if args.base:
            parser.error("the narrow layout keeps the base's pin order, not its positions: "
                         "compare its pin file with compare_pins.py --order-only")
        # The settings file holds the derivative's values only when VARIANT names it.
        os.environ["VARIANT"] = "narrow"
    config = settings.load(args.settings)
    if variant == "narrow":
        missing = [name for name in NARROW_SETTINGS if name not in config]
        if missing:
            raise SystemExit(f"FAIL settings: {args.settings} has no {', '.join(missing)} for the narrow layout")
    design = read_def(args.def_file or layout / ("final.def" if args.routed else "5_place.def"))
    sizes, classes = read_lef_sizes(config["cell_lefs"].split() + [config["macro_lef"]])

    std_cells = []
    for name, cell in design["components"].items():
        if classes.get(cell["master"], "").startswith("CORE"):
            if cell["x"] is None:
                raise SystemExit(f"FAIL placement: {name} is not placed")
            std_cells.append(dict(cell, name=name))

    report = Report()
    # Utilization counts taps in, fill and decap out.
    counted = [cell for cell in std_cells if not re.match(r"(FILLER|DECAP)", cell["master"])]
    if variant == "narrow":
        outline = check_outline_narrow(report, config, plan, design, counted, sizes, args.routed)
        check_keepouts_narrow(report, config, design, outline, std_cells, sizes, classes, args.routed)
        check_macros_narrow(report, config, design, outline, sizes)
        check_macro_pins(report, config, design)
        check_pins_narrow(report, config, design, outline, layout, sizes)
    else:
        outline = check_outline(report, config, plan, design, variant, counted, sizes, args.routed)
        check_keepouts(report, config, design, outline, std_cells, sizes, classes, args.routed)
        check_macros(report, config, design, outline, sizes)
        check_pins(report, config, design, plan, layout, Path(args.base) if args.base else None)
    if variant == "strip":
        if not args.base:
            report.check("strip height", False, "no base layout given to measure the strip against")
        else:
            check_strip(report, config, design, Path(args.base))
    check_taps(report, design, std_cells, sizes, classes)
    check_chains(report, config, design)
    check_layers(report, config, design, args.routed)
    check_vt(report, std_cells, classes)
    print(f"{variant}: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
