import argparse
import os
import re
import shutil
from pathlib import Path

VIEWS = ["mataro_hb.lef", "mataro_hb_chip.sdc", "mataro_hb_ss.lib", "mataro_hb_ff.lib"]
DROPPED = re.compile(r"\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"group at line {start + 1} is not closed")


def drop_checks(lines, pin):
    """The lines without the setup and hold groups of the pin, and how many groups went."""
    heading = re.compile(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    start = next((index for index, line in enumerate(lines) if heading.match(line)), None)
    if start is None:
        raise SystemExit(f"pin {pin} not found")
    end = group_end(lines, start)
    kept = lines[:start]
    dropped = 0
    index = start
    while index <= end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            last = group_end(lines, index)
            if any(DROPPED.match(line) for line in lines[index:last + 1]):
                dropped += 1
                index = last + 1
                continue
        kept.append(lines[index])
        index += 1
    return kept + lines[end + 1:], dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of one revision's views, damaged in place unless --out is given")
    parser.add_argument("pin")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--out", help="folder that gets the views with the damaged one among them")
    args = parser.parse_args()

    # Each file is replaced, not written over, because the fault's copy may share the old one's storage.
    folder = Path(args.folder)
    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        for name in VIEWS:
            temporary = Path(args.out) / f"{name}.copy"
            shutil.copyfile(folder / name, temporary)
            os.replace(temporary, Path(args.out) / name)
        folder = Path(args.out)
    path = folder / f"mataro_hb_{args.corner}.lib"
    lines, dropped = drop_checks(path.read_text().split("\n"), args.pin)
    if not dropped:
        raise SystemExit(f"{path}: {args.pin} has no setup or hold group")
    temporary = path.with_name(path.name + ".damaged")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, path)
    print(f"{path}: {dropped} setup and hold groups of {args.pin} removed")


if __name__ == "__main__":
    main()
