import argparse
import gzip
import os
import re
import subprocess
import sys
import time

import settings

ROUNDS = 4


# LEAKAGE
# The ordering of the swaps only needs each cell's leakage at SS: the mean of its state-dependent
# values, which is what the timer charges with every input state equally likely.
def leakage_table(libraries, path):
    cells = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-\d.eE+]+)", body)]
            single = re.search(r"cell_leakage_power\s*:\s*\"?([-\d.eE+]+)", body)
            if values:
                cells[match.group(1)] = sum(values) / len(values)
            elif single:
                cells[match.group(1)] = float(single.group(1))
    if not cells:
        sys.exit("recover: no cell leakage read from the slow libraries")
    with open(path, "w") as stream:
        stream.write("# cell\tleakage_pw\n")
        for cell in sorted(cells):
            stream.write(f"{cell}\t{cells[cell]:.3f}\n")
    return cells


def run(args, number, role, **extra):
    env = dict(os.environ)
    env.update({
        "LAYOUT_DIR": args.layout, "ROLE": role, "RECOVER_IN": args.input, "RECOVER_OUT": args.output,
        "SWAPS": args.swaps, "TAKEN_BACK": args.taken_back, "LEAKAGE": args.leakage,
        "HOLD_ROOM": args.hold_room,
    })
    env.update({key: str(value) for key, value in extra.items()})
    label = "_".join([role] + [str(value) for key, value in sorted(extra.items()) if key in ("MODE", "STEP")])
    log = os.path.join(args.layout, f"{args.output}_{number:02d}_{label}.log")
    started = time.time()
    result = subprocess.run([args.pnr, "flow/recover.tcl", log], env=env)
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith("recover")]
    print(f"{number:02d} {label}: {time.time() - started:.0f} s")
    for line in lines:
        print(f"   {line}")
    if result.returncode:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.exit(f"recover: session {label} failed (log {log}):\n{''.join(tail)}")


def content(*paths):
    text = []
    for path in paths:
        with open(path) as stream:
            text.append(stream.read())
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--input", default="9_ports_shift")
    parser.add_argument("--output", default="9_recover")
    args = parser.parse_args()
    prefix = os.path.join(args.layout, args.output)
    args.swaps = prefix + "_swaps.tsv"
    args.taken_back = prefix + "_taken_back.tsv"
    args.leakage = prefix + "_leakage.tsv"
    args.hold_room = prefix + "_hold_room.tsv"

    values = settings.load(args.settings)
    leakage_table(values["slow_libs"].split(), args.leakage)
    for path in (args.swaps, args.taken_back, args.hold_room):
        with open(path, "w") as stream:
            stream.write("")

    # Hold room of every end before the recovery, each mode alone
    number = 0
    rooms = []
    for mode in ("func", "shift"):
        number += 1
        room = f"{prefix}_hold_room_{mode}.tsv"
        run(args, number, "hold", MODE=mode, ROOM_OUT=room)
        rooms.append(room)
    with open(args.hold_room, "w") as stream:
        for room in rooms:
            stream.write(open(room).read())

    # SLVT to LVT, then LVT to RVT, each followed by hold in both modes
    for step in ("lvt", "rvt"):
        number += 1
        run(args, number, "setup", MODE="func", STEP=step)
        for mode in ("func", "shift"):
            number += 1
            run(args, number, "hold", MODE=mode)

    # Take-backs for hold can move setup and the reverse, so the rules are checked again in every
    # session until a whole round changes nothing.
    for _ in range(ROUNDS):
        before = content(args.swaps, args.taken_back)
        for role, mode in (("setup", "func"), ("setup", "shift"), ("hold", "func"), ("hold", "shift")):
            number += 1
            if role == "setup":
                run(args, number, role, MODE=mode, STEP="none")
            else:
                run(args, number, role, MODE=mode)
        if content(args.swaps, args.taken_back) == before:
            break
    else:
        sys.exit(f"recover: the swaps still changed after {ROUNDS} rounds of checks")

    number += 1
    run(args, number, "write")


if __name__ == "__main__":
    main()
