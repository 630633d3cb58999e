import argparse
import json
import math

import settings


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor(round((value - origin) / grid, 6)) * grid


def read_cells(path):
    """Master table and instance counts dumped by the floorplan stage."""
    masters = {}
    counts = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "master":
                masters[words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] == "count":
                counts[words[1]] = int(words[2])
    return masters, counts


def cell_area(masters, counts, scan_map, macro_master):
    plain = 0.0
    scanned = 0.0
    flops = 0
    for master, count in counts.items():
        width, height, kind = masters[master]
        if master == macro_master or kind.startswith("BLOCK"):
            continue
        area = width * height * count
        plain += area
        base, _, flavour = master.partition("_ASAP7_75t_")
        target = scan_map.get(base)
        if target:
            target_width, target_height, _ = masters[f"{target}_ASAP7_75t_{flavour}"]
            scanned += target_width * target_height * count
            flops += count
        else:
            scanned += area
    return plain, scanned, flops


def macro_row(config, macro_width, core_llx):
    """West edges of the eight banks: pairs face a channel, pairs meet back to back."""
    site = settings.number(config, "site_width")
    channel = settings.number(config, "channel_width")
    back_gap = settings.number(config, "macro_back_gap")
    edges = []
    x = core_llx
    for bank in range(8):
        edges.append(round(x, 4))
        x += macro_width
        if bank % 2 == 0:
            x = snap_up(x + channel, site, core_llx)
        else:
            x = snap_up(x + back_gap, site, core_llx)
    return edges, x


def tap_estimate(config, width, rows, masters):
    tap_width, tap_height, _ = masters[config["tap_master"]]
    # Taps alternate between rows, so each row has one every two tap distances, and two end caps.
    per_row = 2 + width / (2 * settings.number(config, "tap_distance"))
    return per_row * rows * tap_width * tap_height


def plan(config, masters, counts):
    row = settings.number(config, "row_height")
    site = settings.number(config, "site_width")
    margin = settings.number(config, "core_margin")
    grid_y = settings.number(config, "macro_grid_y")
    halo_bottom = settings.number(config, "halo_bottom")
    target = settings.number(config, "target_utilization")
    growth = settings.number(config, "routed_growth")
    share = settings.number(config, "strip_share")
    macro_master = config["macro_master"]
    macro_width, macro_height, _ = masters[macro_master]
    scan_map = dict(zip(config["scan_map"].split()[0::2], config["scan_map"].split()[1::2]))

    plain, scanned, flops = cell_area(masters, counts, scan_map, macro_master)
    grown = scanned * growth

    # Width from the macro row
    core_llx = margin
    edges, row_end = macro_row(config, macro_width, core_llx)
    core_width = snap_up(row_end - core_llx, site)

    # Band height from the utilization target
    rows = math.ceil(grown / target / core_width / row)
    for _ in range(5):
        taps = tap_estimate(config, core_width, rows, masters)
        rows = round((grown + taps) / target / core_width / row)
    sized_rows = rows
    # The outline is fixed once released: the settings then name the band's rows, whatever the
    # netlist's area, and the sizing above is only reported.
    if config.get("band_rows"):
        rows = int(config["band_rows"])
    band_height = rows * row
    free = core_width * band_height

    core_lly = margin
    band_top = core_lly + band_height
    macro_y = snap_up(band_top + halo_bottom, grid_y)
    core_ury = snap_up(macro_y + macro_height, row, core_lly)

    # North strip of the revision
    strip = round(share * free / core_width / row) * row
    strip_core_ury = core_ury - strip
    strip_macro_y = snap_down(strip_core_ury - macro_height, grid_y)
    strip_band_top = min(band_top - strip, snap_down(strip_macro_y - halo_bottom + 1e-6, row, core_lly))
    strip_free = core_width * (strip_band_top - core_lly)

    def outline(top, macro_bottom, band_upper, free_area):
        return {
            "die": [0.0, 0.0, round(core_llx + core_width + margin, 4), round(top + margin, 4)],
            "core": [round(core_llx, 4), round(core_lly, 4), round(core_llx + core_width, 4), round(top, 4)],
            "band_top": round(band_upper, 4),
            "macro_y": round(macro_bottom, 4),
            "halo_bottom": round(macro_bottom - band_upper, 4),
            "free_area": round(free_area, 2),
            "utilization": round((grown + taps) / free_area, 4),
            "band_density": round((grown + taps) / free_area, 4),
            "placed_density": round((scanned + taps) / free_area, 4),
            "macros": [
                {"bank": bank, "x": edge, "y": round(macro_bottom, 4), "orient": "MY" if bank % 2 == 0 else "R0"}
                for bank, edge in enumerate(edges)
            ],
        }

    channels = [round(edges[bank + 1] - edges[bank] - macro_width, 4) for bank in range(0, 8, 2)]
    return {
        "cell_area": round(plain, 2),
        "scan_cell_area": round(scanned, 2),
        "routed_cell_area": round(grown, 2),
        "tap_area": round(taps, 2),
        "flops": flops,
        "growth": growth,
        "macro": [macro_width, macro_height],
        "channels": channels,
        "strip": round(strip, 4),
        "strip_share": round(strip * core_width / free, 4),
        "band_rows": rows,
        "sized_rows": sized_rows,
        "base": outline(core_ury, macro_y, band_top, free),
        "strip_variant": outline(strip_core_ury, strip_macro_y, strip_band_top, strip_free),
    }


def plan_narrow(config, masters, counts):
    """Two rows of four banks, the band between them, for a slot at most die_width_limit wide."""
    row = settings.number(config, "row_height")
    site = settings.number(config, "site_width")
    margin = settings.number(config, "core_margin")
    grid_y = settings.number(config, "macro_grid_y")
    halo = settings.number(config, "halo_band")
    offset = settings.number(config, "south_macro_offset")
    target = settings.number(config, "target_utilization")
    growth = settings.number(config, "routed_growth")
    channel = settings.number(config, "channel_width")
    back_gap = settings.number(config, "macro_back_gap")
    macro_master = config["macro_master"]
    macro_width, macro_height, _ = masters[macro_master]
    scan_map = dict(zip(config["scan_map"].split()[0::2], config["scan_map"].split()[1::2]))
    north = [int(bank) for bank in config["north_banks"].split()]
    south = [int(bank) for bank in config["south_banks"].split()]

    plain, scanned, flops = cell_area(masters, counts, scan_map, macro_master)
    grown = scanned * growth

    # Width from one row of four: two pairs facing their channels, back to back in the middle
    core_llx = margin
    edges = []
    x = core_llx
    for slot in range(4):
        edges.append(round(x, 4))
        x += macro_width
        if slot == 0 or slot == 2:
            x = snap_up(x + channel, site, core_llx)
        elif slot == 1:
            x = snap_up(x + back_gap, site, core_llx)
    core_width = snap_up(x - core_llx, site)

    # Band height from the utilization target, as for the base
    rows = math.ceil(grown / target / core_width / row)
    for _ in range(5):
        taps = tap_estimate(config, core_width, rows, masters)
        rows = round((grown + taps) / target / core_width / row)
    sized_rows = rows
    if config.get("band_rows"):
        rows = int(config["band_rows"])
    band_height = rows * row
    free = core_width * band_height

    core_lly = margin
    south_y = snap_up(core_lly, grid_y) + offset
    band_bottom = snap_up(south_y + macro_height + halo, row, core_lly)
    band_top = band_bottom + band_height
    north_y = snap_up(band_top + halo, grid_y)
    core_ury = snap_up(north_y + macro_height, row, core_lly)

    # Pairs face their channel: the west bank of a pair is mirrored about the vertical axis, and the
    # south row is mirrored about the horizontal axis as well.
    macros = []
    for slot, edge in enumerate(edges):
        west = slot % 2 == 0
        macros.append({"bank": north[slot], "row": "north", "x": edge, "y": round(north_y, 4),
                       "orient": "MY" if west else "R0"})
        macros.append({"bank": south[slot], "row": "south", "x": edge, "y": round(south_y, 4),
                       "orient": "R180" if west else "MX"})
    macros.sort(key=lambda macro: macro["bank"])
    channels = [round(edges[1] - edges[0] - macro_width, 4), round(edges[3] - edges[2] - macro_width, 4)]
    die = [0.0, 0.0, round(core_llx + core_width + margin, 4), round(core_ury + margin, 4)]
    return {
        "cell_area": round(plain, 2),
        "scan_cell_area": round(scanned, 2),
        "routed_cell_area": round(grown, 2),
        "tap_area": round(taps, 2),
        "flops": flops,
        "growth": growth,
        "macro": [macro_width, macro_height],
        "channels": channels,
        "band_rows": rows,
        "sized_rows": sized_rows,
        "narrow": {
            "die": die,
            "core": [round(core_llx, 4), round(core_lly, 4), round(core_llx + core_width, 4), round(core_ury, 4)],
            "band_bottom": round(band_bottom, 4),
            "band_top": round(band_top, 4),
            "north_y": round(north_y, 4),
            "south_y": round(south_y, 4),
            "free_area": round(free, 2),
            "utilization": round((grown + taps) / free, 4),
            "band_density": round((grown + taps) / free, 4),
            "placed_density": round((scanned + taps) / free, 4),
            "die_area": round(die[2] * die[3], 1),
            "macros": macros,
        },
    }


OUTLINES = {"base": "base", "strip": "strip_variant", "narrow": "narrow"}


def write_tcl(result, variant, path):
    chosen = result[OUTLINES[variant]]
    with open(path, "w") as stream:
        stream.write(f"set die_area {{{' '.join(str(v) for v in chosen['die'])}}}\n")
        stream.write(f"set core_area {{{' '.join(str(v) for v in chosen['core'])}}}\n")
        stream.write(f"set band_top {chosen['band_top']}\n")
        if "band_bottom" in chosen:
            stream.write(f"set band_bottom {chosen['band_bottom']}\n")
        stream.write("set macro_places {\n")
        for macro in chosen["macros"]:
            stream.write(f"  {macro['bank']} {macro['x']} {macro['y']} {macro['orient']}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--variant", choices=["base", "strip", "narrow"], required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    config = settings.load(args.settings)
    masters, counts = read_cells(args.cells)
    if args.variant == "narrow":
        result = plan_narrow(config, masters, counts)
    else:
        result = plan(config, masters, counts)
    result["variant"] = args.variant
    with open(args.json, "w") as stream:
        json.dump(result, stream, indent=1)
    write_tcl(result, args.variant, args.tcl)

    chosen = result[OUTLINES[args.variant]]
    if args.variant == "narrow":
        die = chosen["die"]
        print(f"outline {die[2]:.3f} x {die[3]:.3f} um ({chosen['die_area']:.0f} um2), band from "
              f"{chosen['band_bottom']:.2f} to {chosen['band_top']:.2f} um, {result['band_rows']} rows")
        print(f"cells {result['cell_area']:.0f} um2, scanned {result['scan_cell_area']:.0f}, "
              f"routed estimate {result['routed_cell_area']:.0f}, taps {result['tap_area']:.0f}; "
              f"utilization {100 * chosen['utilization']:.1f}% (narrow)")
        return
    die = chosen["die"]
    print(f"outline {die[2]:.3f} x {die[3]:.3f} um, band {chosen['band_top'] - chosen['core'][1]:.2f} um high, "
          f"strip {result['strip']:.2f} um ({100 * result['strip_share']:.1f}% of the free area)")
    print(f"cells {result['cell_area']:.0f} um2, scanned {result['scan_cell_area']:.0f}, "
          f"routed estimate {result['routed_cell_area']:.0f}, taps {result['tap_area']:.0f}; "
          f"utilization {100 * chosen['utilization']:.1f}% ({args.variant})")
    print(f"band of {result['band_rows']} rows; the netlist's area alone would size it at {result['sized_rows']}")


if __name__ == "__main__":
    main()
