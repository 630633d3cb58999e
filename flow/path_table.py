"""Path-class table of one grade's layouts: the worst setup slack at the slow corner and the worst
hold slack at the fast corner of each class, at each step, with the leakage at the typical corner.

Reads paths_STEP_CORNER.tsv (paths_CORNER.tsv for the final layout) that flow/path_classes.tcl writes,
and prints a reStructuredText table. A missing or unreadable dump fails.
"""
import argparse
import sys
from pathlib import Path

CLASS_NAMES = [
    ("worst", "worst path"),
    ("pending_to_sequencer", "pending flags into the sequencer"),
    ("near_select", "near-buffer select into hb_stage"),
    ("sram_to_bank", "SRAM to bank register"),
    ("bank_to_stage", "bank register to hb_stage"),
    ("into_sram", "into the SRAM"),
    ("input_ports", "input ports"),
    ("output_ports", "output ports"),
    ("control_clock", "control clock"),
    ("core_from_control", "control to core"),
    ("clock_gate_enable", "into a clock gate's enable"),
]
STEP_NAMES = {"5_place": "placed", "6_cts": "clock tree", "final": "final"}


def read_dump(path, corner):
    rows = {}
    leakage = None
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["corner", "class", "check", "slack_ps", "start", "end", "cells"]:
        raise ValueError(f"{path} is not a path-class dump")
    for line in lines[1:]:
        if line.startswith("# leakage_mw "):
            leakage = float(line.split()[-1])
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != corner:
            raise ValueError(f"{path}: unreadable line '{line}'")
        rows[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    if leakage is None:
        raise ValueError(f"{path}: no leakage line")
    return rows, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the grade's layout folder, such as build/grade_1250")
    parser.add_argument("--variants", nargs="+", default=["base", "strip"])
    parser.add_argument("--steps", nargs="+", default=["5_place", "6_cts", "final"])
    args = parser.parse_args()

    columns = []
    try:
        for variant in args.variants:
            for step in args.steps:
                dumps = {}
                for corner in ("slow", "typical", "fast"):
                    name = f"paths_{corner}.tsv" if step == "final" else f"paths_{step}_{corner}.tsv"
                    dumps[corner] = read_dump(Path(args.layout) / variant / name, corner)
                columns.append((f"{variant} {STEP_NAMES.get(step, step)}", dumps))
    except (OSError, ValueError) as error:
        print(f"FAIL path table: {error}")
        return 1

    def cell(dumps, name):
        setup = dumps["slow"][0].get((name, "setup"))
        hold = dumps["fast"][0].get((name, "hold"))
        text = lambda value: "none" if value is None else f"{value:+.1f}"
        return f"{text(setup)} / {text(hold)}"

    header = ["class (setup SS / hold FF, ps)"] + [label for label, _ in columns]
    body = [[title] + [cell(dumps, name) for _, dumps in columns] for name, title in CLASS_NAMES]
    body.append(["leakage at TT, mW"] + [f"{dumps['typical'][1]:.3f}" for _, dumps in columns])
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
