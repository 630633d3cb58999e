import argparse
import re
from pathlib import Path

# An output pin's line: fanout, load, slew, delay, time, edge, pin and cell
STAGE = re.compile(r"^\s*\d+\s+[\d.]+\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")


def paths(report):
    """Each path of a timing report: start, end, slack and its data-path stages."""
    found = []
    for block in re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((\w+)\)", block, re.M)
        if not (start and end and slack):
            continue
        stages, launched = [], False
        for line in block.splitlines():
            if "data arrival time" in line:
                break
            match = STAGE.match(line)
            if match and (match.group(5) == start.group(1) or match.group(5).startswith(start.group(1) + "/")):
                launched = True
            if launched and match:
                stages.append((float(match.group(2)) * 1000.0, match.group(5), match.group(6)))
        found.append({"start": start.group(1), "end": end.group(1), "slack_ps": float(slack.group(1)) * 1000.0,
                      "stages": stages})
    if not found:
        raise SystemExit(f"{report}: no path read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--stages", type=int, default=4)
    args = parser.parse_args()

    root = Path(args.timing)
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        candidates = []
        for mode in ("func", "shift"):
            report = root / mode / corner / f"{kind}.rpt"
            if not report.exists():
                raise SystemExit(f"{report} missing")
            candidates += [(path, mode) for path in paths(report)]
        path, mode = min(candidates, key=lambda item: item[0]["slack_ps"])
        print(f"worst {kind} at {corner}, mode {mode}: {path['slack_ps']:+.1f} ps")
        print(f"  from {path['start']}")
        print(f"  to   {path['end']}")
        total = sum(stage[0] for stage in path["stages"])
        print(f"  {len(path['stages'])} stages, {total:.1f} ps; the largest:")
        for delay, pin, cell in sorted(path["stages"], reverse=True)[:args.stages]:
            print(f"    {delay:6.1f} ps  {pin} ({cell})")


if __name__ == "__main__":
    main()
