import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

INSERTION_LIMIT_PS = {"core_clk": 350.0, "ctl_clk": 420.0}
SKEW_LIMIT_PS = 80.0
# SRAM clock pins ahead of the mean flop, by corner: (least, most or None). The default is the low
# end of the plan's 10 to 20 ps at the fast corner; a grade may give its own band (--lead-band).
LEAD_BAND_PS = {"fast": (10.0, None)}
CORNERS = ("slow", "typical", "fast")
CLOCKS = {"func": ("core_clk", "ctl_clk"), "shift": ("scan_clk",)}
MACROS = 8
FIELDS = ["corner", "mode", "clock", "pin", "kind", "early_ps", "late_ps", "slew_ps"]


SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(.+)\]\s*$")


def constraint_lines(path, seen=()):
    """The lines of a constraints file, with the files that it sources beside itself read in their place
    (a grade's own constraints set their period and read the shared file). A sourced file that can't be
    read fails."""
    path = Path(path)
    if path.resolve() in seen:
        raise SystemExit(f"FAIL sdc: {path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCED.match(line.split("#")[0])
        if match:
            target = path.parent.joinpath(*match.group(1).split())
            if not target.is_file():
                raise SystemExit(f"FAIL sdc: {path} sources {target}, which can't be read")
            lines += constraint_lines(target, seen + (path.resolve(),))
        else:
            lines.append(line)
    return lines


def clock_slew_limit(sdc_files):
    """The tightest set_max_transition on clock paths in the constraints, or None."""
    limits = []
    for path in sdc_files:
        for line in constraint_lines(path):
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                number = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if not number:
                    raise SystemExit(f"FAIL sdc: can't read the limit in '{line.strip()}' of {path}")
                limits.append(float(number.group(1)))
    return min(limits) if limits else None


def read_dump(path, corner):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != FIELDS:
            raise SystemExit(f"FAIL {path}: not a clock dump")
        for number, row in enumerate(reader, 2):
            if len(row) != len(FIELDS) or row[0] != corner:
                raise SystemExit(f"FAIL {path}: line {number} unreadable: {row}")
            entry = dict(zip(FIELDS, row))
            try:
                entry["slew_ps"] = float(entry["slew_ps"])
                if entry["kind"] != "tree":
                    entry["early_ps"] = float(entry["early_ps"])
                    entry["late_ps"] = float(entry["late_ps"])
            except ValueError:
                raise SystemExit(f"FAIL {path}: line {number} unreadable: {row}")
            rows.append(entry)
    return rows


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder with clock_CORNER.tsv of one layout")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--lead-band", nargs="+", metavar="CORNER:MIN:MAX", default=[],
                        help="the SRAM clock lead's band at a corner, in ps, in place of the default")
    args = parser.parse_args()
    bands = dict(LEAD_BAND_PS) if not args.lead_band else {}
    for band in args.lead_band:
        parts = band.split(":")
        try:
            if len(parts) != 3 or parts[0] not in CORNERS:
                raise ValueError
            bands[parts[0]] = (float(parts[1]), float(parts[2]))
        except ValueError:
            raise SystemExit(f"FAIL --lead-band: can't read '{band}', CORNER:MIN:MAX expected")

    report = Report()
    limit = clock_slew_limit(args.sdc)
    for corner in CORNERS:
        path = Path(args.dumps) / f"clock_{corner}.tsv"
        if not path.exists():
            report.check(f"{corner} dump", False, f"{path} missing")
            continue
        rows = read_dump(path, corner)
        sinks = defaultdict(list)
        for row in rows:
            if row["kind"] != "tree":
                sinks[(row["mode"], row["clock"])].append(row)

        for mode, clocks in CLOCKS.items():
            for clock in clocks:
                found = sinks.get((mode, clock), [])
                if not found:
                    report.check(f"{corner} {mode} {clock}", False, "no sinks")
                    continue
                late = [row["late_ps"] for row in found]
                flops = [row["late_ps"] for row in found if row["kind"] == "flop"]
                macros = [row["late_ps"] for row in found if row["kind"] == "macro"]
                skew = max(late) - min(late)
                detail = (f"{len(flops)} flops at {min(flops):.1f} to {max(flops):.1f} ps"
                          + (f", {len(macros)} macro pins at {min(macros):.1f} to {max(macros):.1f} ps" if macros else "")
                          + f", skew {skew:.1f} ps")
                if clock != "ctl_clk" and len(macros) != MACROS:
                    report.check(f"{corner} {mode} {clock} macros", False, f"{len(macros)} macro clock pins, {MACROS} expected")
                report.check(f"{corner} {mode} {clock} skew", skew <= SKEW_LIMIT_PS, detail + f", limit {SKEW_LIMIT_PS:.0f}")
                if clock in INSERTION_LIMIT_PS:
                    report.check(f"{corner} {mode} {clock} insertion", max(late) <= INSERTION_LIMIT_PS[clock],
                                 f"{max(late):.1f} ps, limit {INSERTION_LIMIT_PS[clock]:.0f}")
                if mode == "func" and macros:
                    lead = sum(flops) / len(flops) - sum(macros) / len(macros)
                    detail = f"macro pins {lead:.1f} ps ahead of the mean flop on average"
                    if corner in bands:
                        least, most = bands[corner]
                        report.check(f"{corner} {mode} {clock} macro lead",
                                     lead >= least and (most is None or lead <= most),
                                     detail + (f", at least {least:.0f}" if most is None
                                               else f", band {least:.0f} to {most:.0f}"))
                    else:
                        print(f"INFO {corner} {mode} {clock} macro lead: {detail}")

            tree = [row for row in rows if row["mode"] == mode]
            worst = max(tree, key=lambda row: row["slew_ps"])
            if limit is None:
                print(f"INFO {corner} {mode} clock slew: {worst['slew_ps']:.1f} ps at {worst['pin']}, "
                      f"the constraints set no clock-path limit")
            else:
                over = [row for row in tree if row["slew_ps"] > limit]
                report.check(f"{corner} {mode} clock slew", not over,
                             f"{len(over)} of {len(tree)} clock pins over {limit} ps, worst {worst['slew_ps']:.1f} ps "
                             f"at {worst['pin']}")

    print(f"clock: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
