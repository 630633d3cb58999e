import os
import re
import sys
from pathlib import Path

# The pin that the ID change ties low is tied high instead, so the edited netlist no longer
# matches the RTL.
path = Path(sys.argv[1])
text = path.read_text()
edit = re.search(r"\{\{(?!spare_)([^}]+)\} (\w+) \{([^}]*)\} \{(spare_\w+)_low\}\}", text)
if not edit:
    raise SystemExit(f"{path}: no pin moved to a tie low")
damaged = edit.group(0).replace(edit.group(4) + "_low}}", edit.group(4) + "_high}}")
temporary = path.with_name(path.name + ".damaged")
temporary.write_text(text.replace(edit.group(0), damaged))
os.replace(temporary, path)
print(f"{path}: {edit.group(1)}/{edit.group(2)} tied to {edit.group(4)}_high")
