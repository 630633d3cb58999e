import os
import re
import sys
from pathlib import Path

# The spare AOI22 of the write guard takes the busy flag and address bit 11 on swapped inputs, so the
# edited netlist no longer matches the RTL.
path = Path(sys.argv[1])
text = path.read_text()
first = re.search(r"\{\{(spare_\w+_aoi22)\} A1 \{[^}]*\} \{([^}]*)\}\}", text)
if not first:
    raise SystemExit(f"{path}: no AOI22 edit")
name = first.group(1)
second = re.search(r"\{\{" + name + r"\} B1 \{[^}]*\} \{([^}]*)\}\}", text)
if not second:
    raise SystemExit(f"{path}: no B1 edit of {name}")
a1, b1 = first.group(2), second.group(1)
text = text.replace(first.group(0), first.group(0).replace("{" + a1 + "}}", "{" + b1 + "}}"))
text = text.replace(second.group(0), second.group(0).replace("{" + b1 + "}}", "{" + a1 + "}}"))
temporary = path.with_name(path.name + ".damaged")
temporary.write_text(text)
os.replace(temporary, path)
print(f"{path}: {name} takes {b1} on A1 and {a1} on B1")
