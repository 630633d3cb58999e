import collections
import json
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s.*?\s([^\s/]+(?:\\.[^\s/]*)*)/(\S+) \((\w+?)_ASAP7_75t_(L|R|SL)\)")


def paths(report):
    """Start, end, slack and the cells of each path in a report_checks file."""
    blocks = report.split("Startpoint: ")[1:]
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        cells = {}
        for line in block.splitlines():
            match = CELL.match(line)
            if match:
                cells[match.group(1)] = match.group(4)
        yield start, end, slack, cells


def vt_mix(cells):
    counts = collections.Counter(FLAVOURS[flavour] for flavour in cells.values())
    return ", ".join(f"{counts[name]} {name}" for name in ("LVT", "SLVT", "RVT") if counts[name])


def main():
    layout = Path(sys.argv[1])
    log = (layout / "5_place.log").read_text()
    plan = json.loads((layout / "floorplan.json").read_text())
    outline = plan[{"base": "base", "strip": "strip_variant", "narrow": "narrow"}[plan["variant"]]]

    def last(pattern):
        found = re.findall(pattern, log)
        return found[-1] if found else "n/a"

    band_bottom = outline.get("band_bottom", outline["core"][1])
    print(f"variant {plan['variant']}: die {outline['die'][2]:.2f} x {outline['die'][3]:.2f} um, "
          f"band {outline['band_top'] - band_bottom:.2f} um, strip {plan.get('strip', 0.0):.2f} um")
    setup = last(r"worst slack max (\S+)")
    hold = last(r"worst slack min (\S+)")
    tns = last(r"tns max (\S+)")
    overflow = last(r"Final overflow: (\S+)")
    displacement = last(r"max displacement\s+(\S+)")
    print(f"worst setup slack {setup} ps, hold {hold} ps, tns {tns} ps")
    print(f"global placement overflow {overflow}, legalizer max displacement {displacement} um")

    census = collections.Counter()
    for line in (layout / "5_cells.txt").read_text().splitlines():
        master = line.split()[0]
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match and not master.startswith("TAPCELL"):
            census[FLAVOURS[match.group(1)]] += 1
    total = sum(census.values())
    print("cells " + ", ".join(f"{name} {census[name]} ({100 * census[name] / total:.1f}%)"
                               for name in ("LVT", "SLVT", "RVT")) + f" of {total}")

    for title, name in (("worst paths", "5_timing_max.rpt"), ("paths from the banks", "5_timing_banks.rpt"),
                        ("paths from the banks to hb_stage", "5_timing_stage.rpt")):
        if not (layout / name).exists():
            print(f"{title}: no report")
            continue
        found = sorted(paths((layout / name).read_text()), key=lambda path: path[2])
        print(title + ("" if found else ": no paths"))
        for start, end, slack, cells in sorted(paths((layout / name).read_text()), key=lambda path: path[2])[:8]:
            print(f"  {slack:8.1f} ps  {start} -> {end}  ({len(cells)} cells: {vt_mix(cells)})")


if __name__ == "__main__":
    main()
