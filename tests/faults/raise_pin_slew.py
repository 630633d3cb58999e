import sys
from pathlib import Path

# The first data pin of a transition table, raised to the given transition in ps
path, slew = Path(sys.argv[1]), float(sys.argv[2])
lines = path.read_text().splitlines()
header = lines[0][2:].split("\t")
fields = lines[1].split("\t")
fields[header.index("pin_slew_ps")] = f"{slew:.1f}"
lines[1] = "\t".join(fields)
path.write_text("\n".join(lines) + "\n")
print(f"{fields[0]} raised to {slew:.1f} ps")
