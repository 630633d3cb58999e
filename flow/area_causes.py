import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import settings  # noqa: E402
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

BUFFER = re.compile(r"(BUF|HB)")
SYNTH_CELL = re.compile(r"^\s+(\S+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
TOKEN_PORTS = re.compile(r"(tok_|ctl_phase)")
RESET_PORTS = re.compile(r"(rst_n|ctl_rst_n)$")

# Rows of the table, in the order they are printed
ROWS = [
    ("synthesized netlist with scan flops", "synth"),
    ("  synthesized cells taken out", "removed"),
    ("  synthesized cells resized", "resized"),
    ("clock tree, flop tree", "clock flop tree"),
    ("clock tree, channel branches", "clock channel branches"),
    ("clock tree, root delays", "clock root delays"),
    ("hold buffers, token inputs", "hold token inputs"),
    ("hold buffers, other port paths", "hold port paths"),
    ("hold buffers, scan links", "hold scan links"),
    ("hold buffers, macro inputs", "hold macro inputs"),
    ("hold buffers, reset inputs", "hold reset inputs"),
    ("hold buffers, register to register", "hold register to register"),
    ("placement buffers (timing-driven placement)", "placement buffers"),
    ("setup and electrical repair buffers", "repair buffers"),
    ("port buffers", "port buffers"),
    ("scan enable tree and scan-out buffers", "scan buffers"),
    ("taps and end caps", "taps"),
    ("ties", "ties"),
]


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_synth(path, scan_map):
    cells = {}
    for master, name in SYNTH_CELL.findall(Path(path).read_text()):
        base, _, flavour = master.partition("_ASAP7")
        cells[plain(name)] = scan_map.get(base, base) + "_ASAP7" + flavour
    return cells


def hold_class(name, design, drivers, sinks, macro_master):
    """Endpoint class of a hold buffer, from the cells on either side of its chain of buffers."""
    components = design["components"]

    source = name
    for _ in range(64):
        net = sinks_net_of(design, source, "A")
        driver = drivers.get(net)
        if driver is None:
            return "hold register to register"
        owner, term = driver
        if owner == "PIN":
            source = ("PIN", term)
            break
        if not BUFFER.match(components[owner]["master"]):
            source = (owner, term)
            break
        source = owner

    ends, frontier = [], [name]
    for _ in range(64):
        following = []
        for cell in frontier:
            for owner, term in sinks.get(output_net(design, cell), []):
                if owner != "PIN" and BUFFER.match(components[owner]["master"]):
                    following.append(owner)
                else:
                    ends.append((owner, term))
        if not following:
            break
        frontier = following

    if any(owner != "PIN" and components[owner]["master"] == macro_master for owner, _ in ends):
        return "hold macro inputs"
    if source[0] == "PIN" and TOKEN_PORTS.match(source[1]):
        return "hold token inputs"
    if source[0] == "PIN" and RESET_PORTS.match(source[1]):
        return "hold reset inputs"
    if source[0] == "PIN" or any(owner == "PIN" for owner, _ in ends):
        return "hold port paths"
    if any(term == "SI" for _, term in ends):
        return "hold scan links"
    return "hold register to register"


def sinks_net_of(design, cell, term):
    return design["net_of"].get((cell, term))


def output_net(design, cell):
    return design["net_of"].get((cell, "Y"))


def read_lef_outputs(paths):
    outputs, name, pin = defaultdict(set), None, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and name and pin:
                outputs[name].add(pin)
    return outputs


def classify(design, synth, sizes, classes, outputs, input_ports, macro_master):
    components = design["components"]
    design["net_of"] = {}
    drivers, sinks = {}, defaultdict(list)
    for net, entry in design["nets"].items():
        for owner, term in entry["terms"]:
            design["net_of"][(owner, term)] = net
            if owner == "PIN":
                output = term in input_ports
            else:
                output = term in outputs.get(components[owner]["master"], ())
            if output:
                drivers[net] = (owner, term)
            else:
                sinks[net].append((owner, term))

    def area(master):
        width, height = sizes[master]
        return width * height

    table = defaultdict(lambda: [0, 0.0])

    def add(row, count, value):
        table[row][0] += count
        table[row][1] += value

    present = set()
    for name, cell in components.items():
        master = cell["master"]
        if not classes.get(master, "").startswith("CORE") or re.match(r"(FILLER|DECAP)", master):
            continue
        present.add(name)
        if name in synth:
            add("resized", 0, area(master) - area(synth[name]))
            if master != synth[name]:
                table["resized"][0] += 1
        elif classes[master] == "CORE WELLTAP" or master.startswith("TAPCELL"):
            add("taps", 1, area(master))
        elif master.startswith("TIE"):
            add("ties", 1, area(master))
        elif name.startswith("channel_clock_"):
            add("clock channel branches", 1, area(master))
        elif name.startswith("clock_root_delay"):
            add("clock root delays", 1, area(master))
        elif name.startswith("clkbuf") or name.startswith("clkload"):
            add("clock flop tree", 1, area(master))
        elif name.startswith("hold"):
            add(hold_class(name, design, drivers, sinks, macro_master), 1, area(master))
        elif name.startswith("rebuffer") and name in design.get("placed_names", ()):
            add("placement buffers", 1, area(master))
        elif name.startswith(("input", "output")):
            add("port buffers", 1, area(master))
        elif name.startswith(("scan_en_buf", "scan_out_buf")):
            add("scan buffers", 1, area(master))
        else:
            add("repair buffers", 1, area(master))
    for name, master in synth.items():
        add("synth", 1, area(master))
        if name not in present:
            add("removed", 1, -area(master))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--placed", help="DEF after placement, to tell the placement buffers apart")
    parser.add_argument("--free-area", type=float, help="area that macros and halos leave free, um2")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent / "settings.tcl"))
    args = parser.parse_args()

    config = settings.load(args.settings)
    words = config["scan_map"].split()
    scan_map = dict(zip(words[0::2], words[1::2]))
    sizes, classes = read_lef_sizes(config["cell_lefs"].split() + [config["macro_lef"]])
    synth = read_synth(args.synth, scan_map)
    design = read_def(args.def_file)
    design["components"] = {plain(name): cell for name, cell in design["components"].items()}
    design["nets"] = {name: dict(entry, terms=[(plain(owner), term) for owner, term in entry["terms"]])
                      for name, entry in design["nets"].items()}
    if args.placed:
        design["placed_names"] = {plain(name) for name in read_def(args.placed)["components"]}
    outputs = read_lef_outputs(config["cell_lefs"].split() + [config["macro_lef"]])
    input_ports = set(re.findall(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION INPUT", Path(args.def_file).read_text(), re.M))
    input_ports = {plain(name) for name in input_ports}
    table = classify(design, synth, sizes, classes, outputs, input_ports, config["macro_master"])

    total_count = sum(table[key][0] for _, key in ROWS if key not in ("removed", "resized"))
    total_count -= table["removed"][0]
    total_area = sum(table[key][1] for _, key in ROWS)
    print(f"{'cause':48s} {'cells':>7s} {'um2':>9s} {'points':>7s}")
    for label, key in ROWS:
        count, value = table.get(key, [0, 0.0])
        points = f"{100 * value / args.free_area:+7.2f}" if args.free_area and key != "synth" else ""
        print(f"{label:48s} {count:7d} {value:9.1f} {points:>7s}")
    utilization = f"{100 * total_area / args.free_area:7.2f}" if args.free_area else ""
    print(f"{'routed, cells and taps':48s} {total_count:7d} {total_area:9.1f} {utilization:>7s}")


if __name__ == "__main__":
    main()
