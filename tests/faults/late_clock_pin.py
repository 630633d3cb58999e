import csv
import os
import sys
from pathlib import Path

# The latest flop of one clock arrives 100 ps later, beyond the 80 ps skew limit.
path, mode, clock = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
with open(path, newline="") as stream:
    rows = list(csv.reader(stream, delimiter="\t"))
header = rows[0]
columns = {key: header.index(key) for key in ("mode", "clock", "pin", "kind", "early_ps", "late_ps")}
flops = [row for row in rows[1:] if row[columns["kind"]] == "flop" and row[columns["mode"]] == mode
         and row[columns["clock"]] == clock]
if not flops:
    raise SystemExit(f"{path}: no flops of {clock} in {mode}")
latest = max(flops, key=lambda row: float(row[columns["late_ps"]]))
for key in ("early_ps", "late_ps"):
    latest[columns[key]] = f"{float(latest[columns[key]]) + 100.0:.3f}"

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
with open(temporary, "w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(rows)
os.replace(temporary, path)
print(f"{path}: {latest[columns['pin']]} of {clock} in {mode} now at {latest[columns['late_ps']]} ps")
