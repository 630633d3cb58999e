import os
import re
import sys
from pathlib import Path

# The middle scan flop of the netlist gets scan_en tied low, so it captures its D input while the chain shifts.
path = Path(sys.argv[1])
text = path.read_text()
flops = [match for match in re.finditer(r"[^;]*;", text) if ".SI(" in match.group() and ".SE(" in match.group()]
if not flops:
    raise SystemExit(f"{path}: no scan flops")
chosen = flops[len(flops) // 2]
statement = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", chosen.group())
text = text[:chosen.start()] + statement + text[chosen.end():]

# A new file replaces the old, because the fault's copy may share the old one's storage.
temporary = path.with_name(path.name + ".damaged")
temporary.write_text(text)
os.replace(temporary, path)
master, name = statement.split()[:2]
print(f"{path}: scan_en of {name} ({master}) tied low, one of {len(flops)} scan flops")
