import argparse
import hashlib
import json
import re
from pathlib import Path

ITEM = re.compile(r"^(\d+) pins? over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)$")
ROW = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def flow_table(path):
    """Rows of flow/slew_pins.tcl's table, by pin."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"{path}: no header line")
    header = lines[0][2:].split("\t")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        raise SystemExit(f"{path}: no pins")
    return rows


def signoff_reading(run, mode, corner):
    """The pin that sign-off's slew item names, with its slew, limit and slack in ps."""
    report = json.loads((run / "report.json").read_text())
    name = f"slew/{mode}/{corner}"
    items = [item for item in report["checks"]["electrical"]["items"] if item["name"] == name]
    if len(items) != 1:
        raise SystemExit(f"{run}/report.json: {len(items)} items named {name}")
    match = ITEM.match(items[0]["text"])
    if not match:
        raise SystemExit(f"{run}/report.json: unread item {name}: {items[0]['text']}")
    pin = match.group(2)

    # The timer's own report gives the same pin with more digits
    report_path = run / "timing" / mode / corner / "max_slew.rpt"
    rows = []
    for line in report_path.read_text().splitlines():
        if not line.strip() or line.strip() == "max slew" or line.startswith("Pin ") or set(line) == {"-"}:
            continue
        row = ROW.match(line)
        if not row:
            raise SystemExit(f"{report_path}: unread line: {line}")
        rows.append(row)
    named = [row for row in rows if row.group(1) == pin]
    if len(named) != 1:
        raise SystemExit(f"{report_path}: {pin} of report.json found {len(named)} times")
    limit, slew, slack = (float(named[0].group(index)) * 1000.0 for index in (2, 3, 4))
    return pin, slew, limit, slack, report["inputs"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="table of flow/slew_pins.tcl")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the table was read from")
    parser.add_argument("--corner", default="slow", choices=sorted(CORNERS))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between the two timers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.signoff)
    flow = flow_table(args.flow)
    pin, signoff_slew, signoff_limit, signoff_slack, inputs = signoff_reading(run, args.mode, CORNERS[args.corner])

    # Sign-off's run names its inputs by path and checksum. A copy of its DEF counts by checksum.
    layout = Path(args.layout).as_posix()
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    same = digest in inputs.values()
    if not same and layout not in inputs:
        raise SystemExit(f"{run}/report.json: {layout} is not among sign-off's inputs")

    # Sign-off names only its pin of least slack against the pin's own limit, so that pin must be in the
    # flow's table, and no pin of the table may have less slack in the flow's timer
    if pin not in flow:
        raise SystemExit(f"{pin}, named by sign-off, is not in {args.flow}; list more pins")
    lines = [
        f"# sign-off {run} slew/{args.mode}/{CORNERS[args.corner]}, flow {args.flow}",
        f"# {layout} sha256 {digest[:8]}, sign-off read "
        + ("the same DEF" if same else f"another, sha256 {inputs[layout][:8]}"),
        "\t".join(["pin", "driver_cell", "flow_ps", "flow_limit_ps", "flow_slack_ps", "signoff_ps",
                   "signoff_limit_ps", "signoff_slack_ps", "difference_ps", "note"]),
    ]
    disagree = []
    for name, row in flow.items():
        slew = float(row["pin_slew_ps"])
        limit = row["limit_ps"]
        slack = float(limit) - slew if limit != "none" else None
        if name == pin:
            difference = slew - signoff_slew
            note = "named by sign-off"
            if abs(difference) > args.tolerance:
                disagree.append(f"{name}: {difference:+.1f} ps")
            fields = [f"{signoff_slew:.1f}", f"{signoff_limit:.1f}", f"{signoff_slack:.1f}", f"{difference:+.1f}"]
        else:
            if slack is None:
                note = "not named, no limit in the timer"
            elif slack < signoff_slack - args.tolerance:
                note = "not named, yet less slack than sign-off's pin"
                disagree.append(f"{name}: slack {slack:.1f} ps")
            else:
                note = f"not named, slack over sign-off's {signoff_slack:.1f} ps"
            fields = ["-", "-", "-", "-"]
        lines.append("\t".join([name, row["driver_cell"], f"{slew:.1f}", limit,
                                "-" if slack is None else f"{slack:.1f}"] + fields + [note]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if disagree:
        raise SystemExit("readings differ beyond the tolerance: " + ", ".join(disagree))


if __name__ == "__main__":
    main()
