import os
import re
import sys
from pathlib import Path

# Every value of one pin's hold tables is raised, as a view written with a longer hold would read.
path = Path(sys.argv[1])
pin = sys.argv[2]
added_ps = float(sys.argv[3])

lines = path.read_text().split("\n")
heading = re.compile(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
start = next((index for index, line in enumerate(lines) if heading.match(line)), None)
if start is None:
    raise SystemExit(f"{path}: pin {pin} not found")

depth = 0
in_hold = False
raised = 0
for index in range(start, len(lines)):
    line = lines[index]
    if re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", line):
        in_hold = True
    if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
        in_hold = False
    if in_hold and re.search(r'"[-\d.,]+"', line):
        lines[index] = re.sub(r'"([-\d.,]+)"', lambda match: '"' + ",".join(
            f"{float(value) + added_ps:.2f}" for value in match.group(1).split(",")) + '"', line)
        raised += 1
    depth += line.count("{") - line.count("}")
    if depth == 0 and index > start:
        break
if not raised:
    raise SystemExit(f"{path}: {pin} has no hold table")

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
temporary.write_text("\n".join(lines))
os.replace(temporary, path)
print(f"{path}: {raised} rows of the hold tables of {pin} raised by {added_ps} ps")
