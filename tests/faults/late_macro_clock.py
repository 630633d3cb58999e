import csv
import os
import sys
from pathlib import Path

# Every macro clock pin of one corner arrives 10 ps later, which takes the lead below the plan's 10 ps.
path = Path(sys.argv[1])
with open(path, newline="") as stream:
    rows = list(csv.reader(stream, delimiter="\t"))
header = rows[0]
columns = {key: header.index(key) for key in ("kind", "early_ps", "late_ps")}
macros = [row for row in rows[1:] if row[columns["kind"]] == "macro"]
if not macros:
    raise SystemExit(f"{path}: no macro clock pins")
for row in macros:
    for key in ("early_ps", "late_ps"):
        row[columns[key]] = f"{float(row[columns[key]]) + 10.0:.3f}"

temporary = path.with_name(path.name + ".damaged")
with open(temporary, "w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(rows)
os.replace(temporary, path)
print(f"{path}: {len(macros)} macro clock pins now 10 ps later")
