import argparse
import csv
import json
import math
import re

import settings

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}   # offset and pitch, as the platform's tracks
PIN_LENGTH = 0.24


def bits(ports, prefix):
    """Port bits whose name starts with prefix, bus bits in index order."""
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return sorted((name for name in ports if name.startswith(prefix)), key=key)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(count, low, high, layer):
    """Positions of count pins spread evenly over [low, high], each on its own track."""
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    tracks = last - first + 1
    if tracks < count:
        raise SystemExit(f"{count} pins do not fit on {tracks} tracks of {layer} between {low} and {high}")
    step = (tracks - 1) / max(count - 1, 1)
    return [round(offset + (first + round(index * step)) * pitch, 4) for index in range(count)]


def west_order(ports):
    return ["tok_valid", "tok_ready"] + bits(ports, "tok_data")


def east_order(ports):
    order = ["out_tvalid", "out_tready", "out_tlast"]
    data = bits(ports, "out_tdata")
    keep = bits(ports, "out_tkeep")
    user = bits(ports, "out_tuser")
    for lane in range(len(keep)):
        order += data[8 * lane:8 * lane + 8] + [keep[lane], user[lane]]
    return order


def south_halves(ports):
    write = (["csr_awvalid", "csr_awready"] + bits(ports, "csr_awaddr")
             + ["csr_wvalid", "csr_wready"] + bits(ports, "csr_wdata") + bits(ports, "csr_wstrb")
             + ["csr_bvalid", "csr_bready"] + bits(ports, "csr_bresp"))
    read = (["csr_arvalid", "csr_arready"] + bits(ports, "csr_araddr")
            + ["csr_rvalid", "csr_rready"] + bits(ports, "csr_rdata") + bits(ports, "csr_rresp"))
    left = write + ["scan_en", "ctl_rst_n", "rst_n", "ctl_phase"]
    right = read + ["irq"]
    return left, right


def place_south(ports, core, chains, layer, margin):
    """South pins west to east, clk in the middle, each chain's pins in its own column."""
    left, right = south_halves(ports)
    scan_in = bits(ports, "scan_in")
    scan_out = bits(ports, "scan_out")
    offset, pitch = TRACKS[layer]
    middle = on_track((core[0] + core[2]) / 2, layer)
    column = (core[2] - core[0]) / chains

    places = {"clk": middle}
    for half, chain_range, low, high in ((left, range(chains // 2), core[0] + margin, middle - 4 * pitch),
                                         (right, range(chains // 2, chains), middle + 4 * pitch, core[2] - margin)):
        count = len(half) + 2 * len(chain_range)
        slots = spread(count, low, high, layer)
        anchors = {}
        for chain in chain_range:
            centre = core[0] + (chain + 0.5) * column
            index = min(range(count - 1), key=lambda slot: abs(slots[slot] - centre))
            while index in anchors or index + 1 in anchors:
                index += 1
            anchors[index] = scan_in[chain]
            anchors[index + 1] = scan_out[chain]
        others = iter(half)
        for index in range(count):
            name = anchors.get(index) or next(others)
            places[name] = slots[index]
    return sorted(places.items(), key=lambda item: item[1])


def read_order(path):
    """Edge and order of every pin of a released pin file."""
    edges = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            edges.setdefault(row["edge"], []).append((int(row["order"]), row["name"], row["layer"]))
    return {edge: sorted(pins) for edge, pins in edges.items()}


def place_narrow(plan, config, reference):
    """The base's pins in the base's order on each edge, at new positions: west and east within the
    band, south with clk under the clock column."""
    outline = plan["narrow"]
    core = outline["core"]
    die = outline["die"]
    margin = settings.number(config, "pin_margin")
    edges = read_order(reference)
    if "N" in edges:
        raise SystemExit("the reference pin file has pins on the north edge")
    rows = []
    low = outline["band_bottom"] + margin
    high = outline["band_top"] - margin
    for edge, x in (("W", PIN_LENGTH / 2), ("E", die[2] - PIN_LENGTH / 2)):
        pins = edges[edge]
        layers = {layer for _, _, layer in pins}
        if len(layers) != 1:
            raise SystemExit(f"edge {edge} has pins on several layers: {sorted(layers)}")
        for (order, name, layer), y in zip(pins, spread(len(pins), low, high, layers.pop())):
            rows.append((edge, order, name, x, y, layer))

    # clk stands under the middle of the clock column's south channel.
    pins = edges["S"]
    layer = pins[0][2]
    offset, pitch = TRACKS[layer]
    column = int(config["clock_column"])
    banks = {macro["bank"]: macro for macro in outline["macros"]}
    south = [int(bank) for bank in config["south_banks"].split()]
    west_bank = banks[south[2 * column]]
    east_bank = banks[south[2 * column + 1]]
    clock_x = on_track((west_bank["x"] + plan["macro"][0] + east_bank["x"]) / 2, layer)
    split = [name for _, name, _ in pins].index("clk")
    west = spread(split, core[0] + margin, clock_x - 4 * pitch, layer)
    east = spread(len(pins) - split - 1, clock_x + 4 * pitch, core[2] - margin, layer)
    for (order, name, pin_layer), x in zip(pins, west + [clock_x] + east):
        rows.append(("S", order, name, x, PIN_LENGTH / 2, pin_layer))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--variant", choices=["base", "strip", "narrow"], required=True)
    parser.add_argument("--reference", help="pin file whose order on each edge the narrow outline keeps")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    config = settings.load(args.settings)
    with open(args.floorplan) as stream:
        plan = json.load(stream)
    with open(args.ports) as stream:
        ports = [line.split()[0] for line in stream if line.strip()]

    side_layer = config["pin_layer_side"]
    south_layer = config["pin_layer_south"]
    margin = settings.number(config, "pin_margin")
    chains = int(config["scan_chains"])

    if args.variant == "narrow":
        rows = place_narrow(plan, config, args.reference)
        low, high = plan["narrow"]["band_bottom"] + margin, plan["narrow"]["band_top"] - margin
    else:
        # Positions come from the base outline and the revision's band, so both variants agree.
        base = plan["base"]
        core = base["core"]
        low = core[1] + margin
        high = plan["strip_variant"]["band_top"] - margin
        die = plan["base" if args.variant == "base" else "strip_variant"]["die"]

        rows = []
        west = west_order(ports)
        for order, (name, y) in enumerate(zip(west, spread(len(west), low, high, side_layer))):
            rows.append(("W", order, name, PIN_LENGTH / 2, y, side_layer))
        east = east_order(ports)
        for order, (name, y) in enumerate(zip(east, spread(len(east), low, high, side_layer))):
            rows.append(("E", order, name, die[2] - PIN_LENGTH / 2, y, side_layer))
        for order, (name, x) in enumerate(place_south(ports, core, chains, south_layer, margin)):
            rows.append(("S", order, name, x, PIN_LENGTH / 2, south_layer))

    placed = [row[2] for row in rows]
    missing = sorted(set(ports) - set(placed))
    unknown = sorted(set(placed) - set(ports))
    if missing or unknown or len(placed) != len(set(placed)):
        raise SystemExit(f"pin list does not match the ports: missing {missing[:8]}, unknown {unknown[:8]}")

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["edge", "order", "name", "x", "y", "layer"])
        for row in rows:
            writer.writerow([row[0], row[1], row[2], f"{row[3]:.4f}", f"{row[4]:.4f}", row[5]])
    with open(args.tcl, "w") as stream:
        for edge, order, name, x, y, layer in rows:
            size = f"{PIN_LENGTH} 0.024" if edge in "WE" else f"0.024 {PIN_LENGTH}"
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                         f"-pin_size {{{size}}}\n")
    west = [row for row in rows if row[0] == "W"]
    east = [row for row in rows if row[0] == "E"]
    print(f"pins: {len(west)} west, {len(east)} east, "
          f"{sum(1 for row in rows if row[0] == 'S')} south; west and east between y {low:.2f} and {high:.2f} um")


if __name__ == "__main__":
    main()
