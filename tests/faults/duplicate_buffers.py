import os
import re
import sys
from pathlib import Path

# Every buffer and inverter of the layout is placed a second time, as a repair that ran twice would leave it.
path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END COMPONENTS"))

copies = []
for line in lines[start + 1:end]:
    match = re.match(r"(\s*- )(\S+) ((?:BUF|INV)\S+ .*)", line)
    if match:
        copies.append(f"{match.group(1)}{match.group(2)}_twice {match.group(3)}\n")
if not copies:
    raise SystemExit(f"{path}: no buffers or inverters to copy")
count = int(lines[start].split()[1]) + len(copies)
lines[start] = f"COMPONENTS {count} ;\n"
lines[end:end] = copies

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
temporary.write_text("".join(lines))
os.replace(temporary, path)
print(f"{path}: {len(copies)} buffers and inverters placed twice")
