import os
import re
import sys
from pathlib import Path

# BUFx16f cells are stacked on the first placed cell until the given area is added, as a layout
# that carries that much more repair would have it.
path = Path(sys.argv[1])
added_um2 = float(sys.argv[2])
master = "BUFx16f_ASAP7_75t_L"
master_um2 = 0.32076

lines = path.read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END COMPONENTS"))
place = next((match.group(1) for line in lines[start + 1:end]
              if (match := re.search(r"(\+ PLACED \( \S+ \S+ \) \S+)", line))), None)
if place is None:
    raise SystemExit(f"{path}: no placed cell to stack on")

count = int(added_um2 / master_um2) + 1
cells = [f"    - extra_area_{index} {master} {place} ;\n" for index in range(count)]
lines[start] = f"COMPONENTS {int(lines[start].split()[1]) + count} ;\n"
lines[end:end] = cells

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
temporary.write_text("".join(lines))
os.replace(temporary, path)
print(f"{path}: {count} {master} added, {count * master_um2:.1f} um2")
