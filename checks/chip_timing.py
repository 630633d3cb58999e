import argparse
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = "mataro_hb"

# PORT CLASSES
# First match wins. Each class names the arcs that every one of its ports must have in the view.
CLASSES = [
    ("clock", ["clk"], "input", set()),
    ("tokens in", ["tok_valid", "tok_data[*]", "ctl_phase"], "input", {"setup", "hold"}),
    ("token ready", ["tok_ready"], "output", {"clock_to_output"}),
    ("stream out", ["out_*"], "output", {"clock_to_output"}),
    ("stream ready", ["out_tready"], "input", {"setup", "hold"}),
    ("control in", ["csr_*"], "input", {"setup", "hold"}),
    ("control out", ["csr_*", "irq"], "output", {"clock_to_output"}),
    ("resets", ["rst_n", "ctl_rst_n"], "input", {"setup", "hold"}),
    ("scan", ["scan_in[*]", "scan_en"], "input", {"setup", "hold"}),
    ("scan", ["scan_out[*]"], "output", {"clock_to_output"}),
]

# ARCS LEFT OUT OF THE FUNCTIONAL VIEW
# The views are written from the functional constraints alone, and these ports lose arcs there on
# purpose. Each is accepted only while the view has none of the named arcs for the port. An arc that
# comes back is timed like the rest of its class.
CUT = [
    # Each reset feeds only the first stage of a two-flop synchronizer, which takes any arrival, so
    # the block has no hold check on it. Its setup arc is the block's bound on the wire.
    (["rst_n", "ctl_rst_n"], {"hold"}, "no hold check at the reset synchronizer"),

    # Functional mode cuts scan_in and holds scan_en low. Their timing is that of scan shift, for
    # which no view is released, so they are reported as not timed.
    (["scan_in[*]"], {"setup", "hold"}, "cut in functional mode, shift has no view"),
    (["scan_en"], {"setup", "hold"}, "held low in functional mode, shift has no view"),

    # No logic stands behind these pins
    (["tok_data[102]", "tok_data[103]"], {"setup", "hold"}, "reserved token bits, not read"),
    (["csr_bresp[*]", "csr_rresp[*]"], {"clock_to_output"}, "tied to the OKAY response"),
]


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def port_class(port, direction):
    for name, patterns, side, arcs in CLASSES:
        if side == direction and matches(port, patterns):
            return name, arcs
    return None, set()


def cut_arcs(port):
    for patterns, arcs, reason in CUT:
        if matches(port, patterns):
            return arcs, reason
    return set(), ""


# ABSTRACT
def read_pins(path):
    """Signal pins of the block's abstract, each with its direction."""
    pins = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == CELL and words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL":
                    pins[pin["name"]] = pin["direction"]
                pin = None
            elif macro == CELL and words[0] == "END" and len(words) > 1 and words[1] == CELL:
                break
    return pins


# CHIP NETLIST
# Every input of the block is driven by its own buffer from a chip port, and every output drives a
# chip port, where the constraints put the load and the budget.
def buses(pins):
    found = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = found.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise ValueError(f"bus {base} has pins of both directions")
        if index is not None:
            entry["bits"].append(index)
    for base, entry in found.items():
        bits = sorted(entry["bits"])
        if bits and bits != list(range(len(bits))):
            raise ValueError(f"bus {base} is not contiguous from bit 0")
        entry["width"] = len(bits)
    return found


def write_netlist(pins, path):
    ports = buses(pins)
    lines = [f"module {CELL}_chip ({', '.join(ports)});"]
    for base, entry in ports.items():
        width = f"[{entry['width'] - 1}:0] " if entry["width"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
        if entry["direction"] == "input":
            lines.append(f"  wire {width}{base}_block;")
    for base, entry in ports.items():
        if entry["direction"] != "input":
            continue
        driver = "BUFx4_ASAP7_75t_R" if base == "clk" else "BUFx2_ASAP7_75t_R"
        bits = [f"[{index}]" for index in range(entry["width"])] if entry["width"] else [""]
        for bit in bits:
            suffix = f"_{bit[1:-1]}" if bit else ""
            lines.append(f"  {driver} drive_{base}{suffix} (.A({base}{bit}), .Y({base}_block{bit}));")
    connections = [f".{base}({base}_block)" if entry["direction"] == "input" else f".{base}({base})"
                   for base, entry in ports.items()]
    lines.append(f"  {CELL} u_{CELL} (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# SESSIONS
def core_period(views):
    """The core clock's period in ps, from the block's written functional constraints among the views,
    so that each speed grade's chip is timed at its own clock."""
    path = os.path.join(views, f"{CELL}_func.sdc")
    for line in open(path).read().splitlines():
        if line.startswith("create_clock") and "-name core_clk" in line:
            match = re.search(r"-period\s+([\d.]+)", line)
            if match:
                return match.group(1)
    raise ValueError(f"no period of core_clk in {path}")


def run_session(views, corner, netlist, folder):
    table = os.path.join(folder, f"{corner}.tsv")
    log = os.path.join(folder, f"{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, VIEWS=views, CORNER=corner, NETLIST=netlist, TABLE=table,
                       PERIOD=core_period(views))
    command = [os.path.join(ROOT, "tools", "pnr.sh"), os.path.join(ROOT, "checks", "chip_timing.tcl"), log]
    result = subprocess.run(command, env=environment)
    if result.returncode:
        tail = open(log).read().splitlines()[-10:] if os.path.exists(log) else ["no log"]
        raise ValueError(f"the timing session ended with {result.returncode} ({log}):\n    " + "\n    ".join(tail))
    return read_table(table)


def number(text):
    return None if text == "-" else float(text)


def read_table(path):
    if not os.path.exists(path):
        raise ValueError(f"the timing session wrote no table ({path})")
    lines = open(path).read().splitlines()
    clock = re.fullmatch(r"# register_latency_ps ([-\d.]+) period_ps ([\d.]+)", lines[0]) if lines else None
    end = re.fullmatch(r"# end (\d+)", lines[-1]) if lines else None
    header = ["pin", "direction", "arcs", "setup_ps", "setup_edge_ps", "hold_ps", "hold_edge_ps"]
    if not clock or not end or len(lines) < 3 or lines[1].split("\t") != header:
        raise ValueError(f"{path} is not a complete chip timing table")
    rows = {}
    for line in lines[2:-1]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}: unreadable row '{line}'")
        row = dict(zip(header, fields))
        try:
            for key in ("setup_ps", "setup_edge_ps", "hold_ps", "hold_edge_ps"):
                row[key] = number(row[key])
        except ValueError:
            raise ValueError(f"{path}: unreadable row '{line}'")
        row["arcs"] = set() if row["arcs"] == "-" else set(row["arcs"].split(","))
        rows[row["pin"]] = row
    if len(rows) != int(end.group(1)) or not rows:
        raise ValueError(f"{path} holds {len(rows)} pins, {end.group(1)} written")
    return float(clock.group(1)), float(clock.group(2)), rows


# VERDICT
ARC_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output"}
TWO_CYCLE_CLASSES = {"control in", "control out"}


def short(pins):
    """Pins of a bus as one range, such as scan_in[0:7]."""
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        groups.setdefault(match.group(1) if match else pin, []).append(int(match.group(2)) if match else None)
    parts = []
    for base, bits in groups.items():
        bits = sorted(bit for bit in bits if bit is not None)
        if not bits:
            parts.append(base)
        elif bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            parts.append(f"{base}[{bits[0]}:{bits[-1]}]")
        else:
            parts.extend(f"{base}[{bit}]" for bit in bits)
    return ", ".join(parts)


def judge(label, period, rows, pins):
    """Failures and the per-class figures of one revision at one corner."""
    failures = []
    classes = {}
    misplaced = {}
    if set(rows) != set(pins):
        extra = sorted(set(rows) - set(pins))
        lost = sorted(set(pins) - set(rows))
        failures.append(f"{label}: the linked block and the abstract differ in pins "
                        f"(only linked: {short(extra) or 'none'}; only in the abstract: {short(lost) or 'none'})")
    for pin, row in sorted(rows.items()):
        if pin in pins and pins[pin] != row["direction"]:
            failures.append(f"{label}: {pin} is an {pins[pin]} in the abstract and an {row['direction']} in the view")
        name, required = port_class(pin, row["direction"])
        if name is None:
            failures.append(f"{label}: {pin} ({row['direction']}) belongs to no port class")
            continue
        entry = classes.setdefault(name, {"ports": 0, "setup": [], "hold": [], "edges": set(), "cut": {}})
        entry["ports"] += 1
        for arc in sorted(row["arcs"]):
            if "@" in arc:
                role, start = arc.split("@")
                failures.append(f"{label} {name}: {pin} has a {role} arc from {start}, and the block has no path "
                                f"from an input to an output")
        cut, reason = cut_arcs(pin)
        missing = [arc for arc in ARC_NAMES if arc in required - row["arcs"] - cut]
        if missing:
            failures.append(f"{label} {name}: {pin} has no {' or '.join(ARC_NAMES[arc] for arc in missing)} "
                            f"arc in the view")
        unused = [arc for arc in ARC_NAMES if arc in required & cut - row["arcs"]]
        if unused:
            entry["cut"].setdefault((tuple(unused), reason), []).append(pin)
        if name == "clock":
            for kind, check in (("setup", "minimum period"), ("hold", "pulse width")):
                slack = row[f"{kind}_ps"]
                if slack is None:
                    failures.append(f"{label} clock: no {check} check at {pin}, so the chip clock does not reach it")
                else:
                    entry[kind].append((slack, pin))
            continue
        timed = {"setup": bool(row["arcs"] & {"setup", "clock_to_output"}),
                 "hold": bool(row["arcs"] & {"hold", "clock_to_output"})}
        for kind in ("setup", "hold"):
            slack = row[f"{kind}_ps"]
            if timed[kind] and slack is None:
                failures.append(f"{label} {name}: {pin} has its arc in the view but no {kind} path at the chip level")
            if slack is None:
                continue
            entry[kind].append((slack, pin))
            edge = row[f"{kind}_edge_ps"]
            cycles = 0 if kind == "hold" else 2 if name in TWO_CYCLE_CLASSES else 1
            if edge is None or abs(edge - cycles * period) > 0.1:
                misplaced.setdefault((name, kind, edge, cycles), []).append(pin)
            else:
                entry["edges"].add((kind, cycles))
    for (name, kind, edge, cycles), pins_found in misplaced.items():
        failures.append(f"{label} {name}: {kind} of {short(pins_found)} is captured at {edge} ps, "
                        f"{cycles * period:.1f} ps expected")
    for name, entry in classes.items():
        for kind in ("setup", "hold"):
            negative = sorted(item for item in entry[kind] if item[0] < 0)
            if negative:
                failures.append(f"{label} {name}: {kind} slack {negative[0][0]:.2f} ps at {negative[0][1]}"
                                + (f", {len(negative)} pins negative" if len(negative) > 1 else ""))
        if not entry["setup"] and not entry["hold"]:
            failures.append(f"{label} {name}: no port of the class is timed at the chip level")
    for name, _, _, _ in CLASSES:
        if name not in classes:
            failures.append(f"{label} {name}: the block has no port of this class")
    return failures, classes


def figure(items):
    if not items:
        return "-", "-"
    slack, pin = min(items)
    return f"{slack:+.2f}", pin


def report(label, latency, classes):
    print(f"{label}: register clock at {latency:.2f} ps through clk")
    print(f"  {'class':<14} {'ports':>5} {'setup ps':>9}  {'at':<15} {'hold ps':>9}  {'at':<15} setup/hold cycles")
    notes = []
    order = []
    for name, _, _, _ in CLASSES:
        if name in classes and name not in order:
            order.append(name)
    for name in order:
        entry = classes[name]
        setup, setup_pin = figure(entry["setup"])
        hold, hold_pin = figure(entry["hold"])
        if name == "clock":
            cycles = "period, pulse width"
        else:
            cycles = "/".join(str(count) for kind in ("setup", "hold")
                              for found, count in sorted(entry["edges"]) if found == kind) or "-"
        print(f"  {name:<14} {entry['ports']:>5} {setup:>9}  {setup_pin:<15} {hold:>9}  {hold_pin:<15} {cycles}")
        for (arcs, reason), pins in entry["cut"].items():
            notes.append(f"  not timed: {short(pins)} {' and '.join(ARC_NAMES[arc] for arc in arcs)} ({reason})")
    for note in notes:
        print(note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="folder of one revision's views, such as release/base")
    parser.add_argument("--out", default="build/chiptiming")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    args = parser.parse_args()

    failures = []
    for views in args.views:
        variant = os.path.basename(os.path.normpath(views))
        folder = os.path.join(args.out, variant)
        os.makedirs(folder, exist_ok=True)
        needed = [f"{CELL}.lef", f"{CELL}_chip.sdc", f"{CELL}_func.sdc"] + [f"{CELL}_{corner}.lib" for corner in args.corners]
        absent = [name for name in needed if not os.path.isfile(os.path.join(views, name))]
        if absent:
            failures.append(f"{variant}: {', '.join(absent)} missing in {views}")
            continue
        try:
            pins = read_pins(os.path.join(views, f"{CELL}.lef"))
            if not pins:
                raise ValueError(f"no pins of {CELL} in the abstract")
            netlist = os.path.join(folder, "chip.v")
            write_netlist(pins, netlist)
        except (OSError, ValueError) as error:
            failures.append(f"{variant}: can't write the chip netlist: {error}")
            continue
        for corner in args.corners:
            label = f"{variant} {corner}"
            try:
                latency, period, rows = run_session(views, corner, netlist, folder)
            except (OSError, ValueError) as error:
                failures.append(f"{label}: {error}")
                continue
            found, classes = judge(label, period, rows, pins)
            report(label, latency, classes)
            failures += found

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    variants = ", ".join(os.path.basename(os.path.normpath(views)) for views in args.views)
    runs = f"{variants} at {', '.join(args.corners)}"
    if failures:
        print(f"chip timing FAIL: {len(failures)} {'failure' if len(failures) == 1 else 'failures'} ({runs})")
        return 1
    print(f"chip timing PASS ({runs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
