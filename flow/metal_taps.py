"""Setup slack at SS through each net that a metal change taps, before and after the change.

Reads the two dumps of flow/metal_paths.tcl with TAPS=1 (the base layers and the final layout) and
prints one row a net, worst change first. A net whose slack falls under the setup margin of the plan
(15 ps), or that is missing from either dump, fails: the plan's rule is that a new load on a net with
little margin goes through a spare buffer or taps a less critical copy of the signal.
"""
import sys

MARGIN_PS = 15.0


def read(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["corner", "net", "check", "slack_ps", "start", "end"]:
            raise SystemExit(f"FAIL {path}: not a metal path dump")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"FAIL {path}: unreadable line '{line.strip()}'")
            if fields[2] == "setup":
                rows[fields[1]] = (None if fields[3] == "none" else float(fields[3]), fields[4], fields[5])
    return rows


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    failed = 0
    nets = sorted(set(before) | set(after))
    if not nets:
        print("FAIL no tapped nets in the dumps")
        return 1
    rows = []
    for net in nets:
        if net not in before or net not in after or before[net][0] is None or after[net][0] is None:
            print(f"FAIL {net}: not timed in both layouts")
            failed += 1
            continue
        change = after[net][0] - before[net][0]
        rows.append((change, net, before[net][0], after[net][0], after[net][1], after[net][2]))
    print(f"{'net':<14} {'before':>8} {'after':>8} {'change':>8}  worst path after")
    for change, net, old, new, start, end in sorted(rows):
        verdict = "" if new >= MARGIN_PS else f"  FAIL under {MARGIN_PS:.0f} ps"
        failed += bool(verdict)
        print(f"{net:<14} {old:>+8.1f} {new:>+8.1f} {change:>+8.1f}  {start} -> {end}{verdict}")
    print(f"metal taps: {len(rows)} nets, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
