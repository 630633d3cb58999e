import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

# The touched nets are routed in a scratch session in which every other net is held as special
# wiring, so that the router neither moves nor rips up any wire that the change does not touch.
# Their new wiring is then put into the base-layer DEF in place of the old.

config = settings.load(str(Path(__file__).resolve().parent / "settings.tcl"))
out = Path(os.environ["LAYOUT_DIR"])
threads = config["threads"]

tech = Tech()
for lef in [config["tech_lef"], *config["cell_lefs"].split(), config["macro_lef"]]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(str(out / "10_edit.def"))
block = design.getBlock()
touched = set(filter(None, (out / "10_touched.txt").read_text().split("\n")))

# A held net that the route of the touched nets shorts or crowds in one attempt is routed again
# with them in the next.
freed_list = out / "10_freed.txt"
if freed_list.exists():
    touched |= set(filter(None, freed_list.read_text().split("\n")))

# HELD NETS
# Each untouched net's wires become special wires of the same shapes, with no width rule of their
# own, and its own wires go. Nets of the supply are special already.
held = shapes = 0
for net in block.getNets():
    name = net.getName().replace("\\", "")
    wire = net.getWire()
    if net.isSpecial() or name in touched or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, piece.point.x(), piece.point.y(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

removed = 0
for net in block.getNets():
    if net.getName().replace("\\", "") in touched and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        removed += 1
print(f"metal change: {held} nets held as {shapes} special shapes, wires of {removed} of {len(touched)} touched "
      "nets taken out")

# ROUTE
# The global route lays guides for the touched nets alone, and the detailed route follows them.
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {config['signal_layers']} -clock {config['clock_layers']}")
design.evalTclString(f"set_global_routing_layer_adjustment {config['signal_layers']} {config['route_adjustment']}")
design.evalTclString("global_route")
design.evalTclString(f"detailed_route -output_drc {out / '10_metal_drc.rpt'} "
                     f"-droute_end_iter {config['route_iterations']} -verbose 1")
design.evalTclString(f"write_def {out / '10_metal_routed.def'}")

report = (out / "10_metal_drc.rpt").read_text()
crowded = set()
for sources in re.findall(r"srcs: (.*)", report):
    for name in re.findall(r"net:(\S+)", sources):
        if name.replace("\\", "") not in touched:
            crowded.add(name.replace("\\", ""))
violations = len(re.findall(r"^violation type", report, re.M))
print(f"metal change: detailed route ends with {violations} violations")
if crowded:
    with open(freed_list, "a") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(crowded)))
    raise SystemExit(f"metal change: {len(crowded)} held nets in the way, listed for the next attempt")
if violations:
    raise SystemExit(f"metal change: {violations} violations among the touched nets")


# SPLICE
def net_entries(text):
    """The statements of the NETS section, by net name."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\n", section.group(2), re.S | re.M):
        entries[match.group(1).replace("\\", "")] = match.group(0)
    return section, entries


routed_text = (out / "10_metal_routed.def").read_text()
_, routed = net_entries(routed_text)
base_text = (out / "10_edit.def").read_text()
section, base = net_entries(base_text)
body = section.group(2)
missing = [name for name in touched if name not in routed or name not in base]
if missing:
    raise SystemExit(f"metal change: touched nets missing from a DEF: {missing[:5]}")
for name in touched:
    body = body.replace(base[name], routed[name], 1)
final_text = base_text[:section.start(2)] + body + base_text[section.end(2):]
(out / "final.def").write_text(final_text)
print(f"metal change: {len(touched)} nets routed again and put into the base-layer DEF")
