import csv
import os
import sys
from pathlib import Path

# One buffer input of the clock tree gets a transition 30 ps above the constraints' 60 ps limit.
path, mode = Path(sys.argv[1]), sys.argv[2]
with open(path, newline="") as stream:
    rows = list(csv.reader(stream, delimiter="\t"))
header = rows[0]
columns = {key: header.index(key) for key in ("mode", "pin", "kind", "slew_ps")}
inputs = [row for row in rows[1:] if row[columns["kind"]] == "tree" and row[columns["mode"]] == mode
          and row[columns["pin"]].endswith("/A")]
if not inputs:
    raise SystemExit(f"{path}: no buffer inputs of the clock tree in {mode}")
victim = inputs[len(inputs) // 2]
victim[columns["slew_ps"]] = "90.000"

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
with open(temporary, "w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(rows)
os.replace(temporary, path)
print(f"{path}: {victim[columns['pin']]} in {mode} now at 90 ps")
