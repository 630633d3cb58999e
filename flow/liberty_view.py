import argparse
import re
import sys

CONTROL = re.compile(r"(csr_\w+|irq)(\[\d+\])?")

# The chip reads this as the library's comment. No Liberty construct that OpenSTA reads can tie an arc
# to every other edge of a clock pin, so the phase is stated here and in mataro_hb_chip.sdc.
NOTE = ("csr_* and irq are launched and sampled on ctl_clk, the edges of clk that follow a sampled high "
        "ctl_phase, which come every other clk cycle. Their arcs are given against those edges of clk. "
        "The chip's AXI4-Lite clock must rise on the same edges, and mataro_hb_chip.sdc gives these "
        "paths two clk cycles.")


def finish(lines):
    out = []
    pin = None
    related = {}
    for line in lines:
        if "generated-by:" in line:
            continue
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin = match.group(1)
        if match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            if pin and CONTROL.fullmatch(pin):
                related.setdefault(match.group(1), []).append(pin)
        if re.match(r"\s*comment\s*:", line) and not any(re.match(r"\s*comment\s*:", done) for done in out):
            line = f'  comment : "{NOTE}";'
        out.append(line)
    if not any(line.startswith("  comment :") for line in out):
        raise ValueError("the view has no library comment to hold the note on the control ports")
    if set(related) != {"clk"}:
        others = {name: pins[:3] for name, pins in related.items() if name != "clk"}
        raise ValueError(f"control port arcs are related to pins other than clk: {others}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written")
    parser.add_argument("view")
    args = parser.parse_args()
    with open(args.written) as stream:
        lines = stream.read().split("\n")
    try:
        finished = finish(lines)
    except ValueError as error:
        print(f"liberty_view: {args.written}: {error}", file=sys.stderr)
        return 1
    with open(args.view, "w") as stream:
        stream.write("\n".join(finished))
    return 0


if __name__ == "__main__":
    sys.exit(main())
