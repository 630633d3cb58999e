import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist_model as model
import settings

# SIGNALS OF THE CHANGE
ARMED = "u_inj_ctl.inj_armed"
PENDING = "u_stage.pending[{}]"
INJECTED = "g_bank[{}].u_bank.inject_q"
READ_DATA = "u_csr.read_data[{}]"
READ_ADDRESS = "csr_araddr"
WRITE_GUARDED = ("u_csr.inj_data[", "u_csr.inj_check[", "u_csr.inj_bank[", "u_csr.inj_fire")
ID_ADDRESS = 0x000
ID_CLEARED_BIT = 0
ID_SET_BIT = 1
ARM_BIT = 8
BUFFERS = ("BUF", "HB", "INV")
LONG_WIRE_UM = 40.0


class Change:
    """Edits of a routed netlist that use spare cells alone, and the netlist as they leave it."""

    def __init__(self, netlist, places, spares):
        self.netlist = netlist
        self.places = places
        self.free = spares
        self.edits = []
        self.new_nets = []
        self.used = []

    # Edits
    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def move(self, instance, pin, net, kind):
        old = self.pin_net(instance, pin)
        self.netlist.instances[instance][1][pin] = net
        self.edits.append((kind, instance, pin, old or "", net))

    def new_net(self, name):
        self.new_nets.append(name)
        return name

    def spare(self, role, near):
        """The nearest free spare of a role to a point."""
        best = None
        for name in self.free.get(role, []):
            x, y = self.places[name]
            distance = abs(x - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise SystemExit(f"metal edits: no free spare {role} left")
        self.free[role].remove(best[1])
        self.used.append((best[1], role, round(best[0], 1)))
        return best[1]

    def place_of_net(self, net):
        """Where a net's driver sits, or where its first load sits for a port."""
        drivers, loads = self.netlist.drivers_and_loads()
        if net in drivers:
            return self.places[drivers[net][0]]
        for instance, _ in loads.get(net, []):
            if instance in self.places:
                return self.places[instance]
        raise SystemExit(f"metal edits: net {net} has no placed pin")

    def gate(self, role, inputs, output, near=None):
        """A spare gate of the given role with its inputs joined to nets and its output driving one.
        Inputs not named keep their tie."""
        points = [self.place_of_net(net) for net in inputs.values() if net not in ("LOW", "HIGH")]
        if near is None:
            near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        name = self.spare(role, near)
        for pin, net in inputs.items():
            self.move(name, pin, net, "tie cut, net joined")
        self.move(name, "Y", output, "net joined")
        return name


def read_places(path):
    """Component places from a DEF, in um."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for part in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", part, re.S)
        if match:
            places[model.plain(match.group(1))] = (float(match.group(3)) / scale, float(match.group(4)) / scale)
    return places


def free_spares(netlist):
    """Spare gates whose output drives nothing, by role."""
    _, loads = netlist.drivers_and_loads()
    free = defaultdict(list)
    for name, (master, pins, _) in netlist.instances.items():
        match = re.match(r"spare_(\w+?)_(inv\d|nand2|nor2|aoi22|oai22|xor2|buf)$", name)
        if not match:
            continue
        output = pins.get("Y")
        if output is None or not loads.get(output):
            free["inv" if match.group(2).startswith("inv") else match.group(2)].append(name)
    for role in free:
        free[role].sort()
    return free


def register(netlist, key):
    found = [name for name in netlist.instances if model.register_key(name) == key]
    if len(found) != 1:
        raise SystemExit(f"metal edits: {len(found)} registers named {key}")
    return found[0]


def register_fanout(netlist, loads, instance):
    """Registers and macros that a gate's output reaches through logic alone."""
    seen, reached, stack = {instance}, set(), [instance]
    while stack:
        master, pins, _ = netlist.instances[stack.pop()]
        for pin, net in pins.items():
            if not netlist.is_output(master, pin):
                continue
            for load, load_pin in loads.get(net, []):
                if netlist.kind(netlist.instances[load][0]) != "logic":
                    reached.add((model.register_key(load), load_pin))
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
    return reached


def fanin_cone(netlist, drivers, net, depth):
    """Nets in the logic cone of a net, nearest first."""
    cone, frontier, seen = [], [net], {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            cone.append(current)
            if current not in drivers:
                continue
            master, pins, _ = netlist.instances[drivers[current][0]]
            if netlist.kind(master) != "logic":
                continue
            for pin, source in pins.items():
                if not netlist.is_output(master, pin) and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return cone


def resimulate(simulation, netlist, changed):
    """Values of the nets downstream of the changed ones, after the change."""
    drivers, loads = netlist.drivers_and_loads()
    values = dict(simulation.values)
    values.update(changed)
    order, seen = [], set()

    def visit(net):
        for load, _ in loads.get(net, []):
            master = netlist.instances[load][0]
            if netlist.kind(master) == "logic" and load not in seen:
                seen.add(load)
                for pin, output in netlist.instances[load][1].items():
                    if netlist.is_output(master, pin):
                        visit(output)
                order.append(load)

    for net in changed:
        visit(net)
    for load in reversed(order):
        master, pins, _ = netlist.instances[load]
        inputs = {pin: values[net] for pin, net in pins.items() if not netlist.is_output(master, pin)}
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                code = simulation.compiled.get((master, pin))
                if code is None:
                    code = model.compile_function(simulation.functions[master][pin])
                    simulation.compiled[(master, pin)] = code
                values[net] = eval(code, {}, {"v": inputs, "m": simulation.mask}) & simulation.mask
    return values


class NextState:
    """Next state of registers from net values, with each register's clock enable worked out once."""

    def __init__(self, simulation, netlist):
        self.simulation = simulation
        self.netlist = netlist
        self.drivers, _ = netlist.drivers_and_loads()
        self.known = {}

    def __call__(self, key, values):
        if key not in self.known:
            pins = self.netlist.instances[register(self.netlist, key)][1]
            self.known[key] = (pins["D"], self.simulation.clock_enable(pins["CLK"], self.drivers),
                               self.simulation.leaf_value(("register", key)))
        data, enable, state = self.known[key]
        return (values[data] & enable) | (state & ~enable & self.simulation.mask)


# THE CHANGE
def injection_busy(change, netlist):
    """busy = armed | any bank whose write register holds the injected word before the macro stores
    it. Built from the registers' inverted outputs: OAI22 of two banks' inverted pending and
    injected flags is high when either bank holds it."""
    pairs = []
    for pair in range(4):
        inputs = {}
        for pins, bank in (("A1", "A2"), 2 * pair), (("B1", "B2"), 2 * pair + 1):
            pending = netlist.instances[register(netlist, PENDING.format(bank))][1]["QN"]
            injected = netlist.instances[register(netlist, INJECTED.format(bank))][1]["QN"]
            inputs[pins[0]] = pending
            inputs[pins[1]] = injected
        pairs.append(change.gate("oai22", inputs, change.new_net(f"eco_inject_pair_{pair}")))
    nets = [netlist.instances[name][1]["Y"] for name in pairs]
    low = change.gate("nor2", {"A": nets[0], "B": nets[1]}, change.new_net("eco_inject_none_low"))
    high = change.gate("nor2", {"A": nets[2], "B": nets[3]}, change.new_net("eco_inject_none_high"))
    held = change.gate("nand2", {"A": netlist.instances[low][1]["Y"], "B": netlist.instances[high][1]["Y"]},
                       change.new_net("eco_inject_held"))
    # The armed flag in its true sense, from an inverter that the netlist has on the register's
    # output where there is one
    armed_low = netlist.instances[register(netlist, ARMED)][1]["QN"]
    _, loads = netlist.drivers_and_loads()
    inverters = [netlist.instances[load][1]["Y"] for load, pin in loads[armed_low]
                 if netlist.instances[load][0].startswith("INV") and "Y" in netlist.instances[load][1]]
    if inverters:
        armed = sorted(inverters)[0]
    else:
        armed = netlist.instances[change.gate("inv", {"A": armed_low}, change.new_net("eco_armed"))][1]["Y"]
    held_net = netlist.instances[held][1]["Y"]
    busy_low = change.gate("nor2", {"A": armed, "B": held_net}, change.new_net("eco_busy_n"))
    busy = change.gate("inv", {"A": netlist.instances[busy_low][1]["Y"]}, change.new_net("eco_busy"))
    return netlist.instances[busy][1]["Y"], netlist.instances[busy_low][1]["Y"]


def insert_at_driver(change, netlist, net, suffix):
    """Moves every load of a net onto a new one, so that a gate put between the driver and them
    reaches every buffer and clone downstream. Returns the new net."""
    _, loads = netlist.drivers_and_loads()
    moved = change.new_net(f"eco_{suffix}")
    for instance, pin in list(loads.get(net, [])):
        change.move(instance, pin, moved, "load moved")
    return moved


def write_guard(change, netlist, simulation, golden, busy, busy_low, busy_value):
    """INJ_CTRL, INJ_DATA and INJ_CHECK ignore writes while busy. Their write enables are found by
    simulation: each net of their cones whose every register load is one of them, and which, gated by
    busy, gives all those registers the changed RTL's next state. The nets that cover the most
    registers are gated, the one nearest the registers among equals, since busy comes from far."""
    drivers, loads = netlist.drivers_and_loads()
    next_state = NextState(simulation, netlist)
    targets = {model.register_key(name) for name in netlist.instances
               if model.register_key(name).startswith(WRITE_GUARDED)
               and netlist.kind(netlist.instances[name][0]) == "register"}
    depth = {}
    for key in sorted(targets):
        for level, net in enumerate(fanin_cone(netlist, drivers, netlist.instances[register(netlist, key)][1]["D"], 12)):
            depth[net] = min(depth.get(net, level), level)
    choices = []
    for net in sorted(depth, key=lambda name: (depth[name], name)):
        if net not in drivers or netlist.kind(netlist.instances[drivers[net][0]][0]) != "logic":
            continue
        reached = register_fanout(netlist, loads, drivers[net][0])
        keys = {key for key, pin in reached}
        if not reached or not keys <= targets or any(pin != "D" for key, pin in reached):
            continue
        value = simulation.values[net]
        for sense, gated in (("high", value & ~busy_value), ("low", value | busy_value)):
            values = resimulate(simulation, netlist, {net: gated})
            if all(next_state(key, values) == golden[("register", key)] for key in keys):
                choices.append((net, sense, keys))
                break
    uncovered = set(targets)
    chosen = []
    while uncovered:
        best = max(choices, key=lambda choice: (len(choice[2] & uncovered), -depth[choice[0]]), default=None)
        if best is None or not best[2] & uncovered:
            raise SystemExit(f"metal edits: no write enable found for {sorted(uncovered)[:4]}")
        chosen.append(best)
        uncovered -= best[2]

    # An enable high to write is ANDed with busy_n (NAND2, then an inverter that drives its loads);
    # one low to write is ORed with busy (NAND2 of its inverse and busy_n). The gates sit at the
    # enable's loads, so that the enable's own driver takes its wire.
    for net, sense, keys in chosen:
        points = [change.places[load] for load, pin in loads.get(net, [])]
        near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        gated = insert_at_driver(change, netlist, net, f"guard_{len(change.new_nets)}")
        if sense == "high":
            merged = change.gate("nand2", {"A": net, "B": busy_low}, change.new_net(f"{gated}_n"), near)
            change.gate("inv", {"A": netlist.instances[merged][1]["Y"]}, gated, near)
        else:
            inverted = change.gate("inv", {"A": net}, change.new_net(f"{gated}_n"), near)
            change.gate("nand2", {"A": netlist.instances[inverted][1]["Y"], "B": busy_low}, gated, near)
    print(f"metal edits: {len(chosen)} write enables of {len(targets)} injection registers gated by busy")


def arm_read(change, netlist, busy, busy_low):
    """The ARM bit reads busy: the gates that take the armed flag into the read data alone move to the
    busy net of the same sense. The flag's other gates keep it, the guard of INJ_CTRL among them,
    which the write enable's gate covers."""
    drivers, loads = netlist.drivers_and_loads()
    armed = register(netlist, ARMED)
    stack = [(netlist.instances[armed][1]["QN"], True)]
    moved = []
    while stack:
        net, inverted = stack.pop()
        for load, pin in list(loads.get(net, [])):
            master, pins, _ = netlist.instances[load]
            if netlist.kind(master) != "logic" or load.startswith("spare_"):
                continue
            if master.startswith(BUFFERS) and len(pins) == 2:
                output = [value for key, value in pins.items() if netlist.is_output(master, key)][0]
                stack.append((output, inverted ^ master.startswith("INV")))
                continue
            reached = register_fanout(netlist, loads, load)
            if reached and reached <= {(READ_DATA.format(ARM_BIT), "D")}:
                change.move(load, pin, busy_low if inverted else busy, "load moved")
                moved.append(load)
    if not moved:
        raise SystemExit("metal edits: no gate takes the armed flag into the read data")


def address_decode(simulation, plan, cone, address):
    """A net of the cone that is high for exactly one read address, whatever else holds."""
    first, block = plan["araddr_first"], plan["araddr_block"]
    expected = 0
    for start in range(0, block, 4096):
        expected |= 1 << (start + address)
    for net in cone:
        value = simulation.values.get(net)
        if value is not None and (value >> first) & ((1 << block) - 1) == expected:
            return net
    return None


def identity(change, netlist, simulation, plan, golden):
    """ID reads 0x4842_0002: the read data bit 0 loses the ID decode, bit 1 takes it."""
    drivers, loads = netlist.drivers_and_loads()
    next_state = NextState(simulation, netlist)
    cleared = register(netlist, READ_DATA.format(ID_CLEARED_BIT))
    cone = fanin_cone(netlist, drivers, netlist.instances[cleared][1]["D"], 8)
    decode = address_decode(simulation, plan, cone, ID_ADDRESS)
    if decode is None:
        raise SystemExit("metal edits: no decode of the ID address in the read data")

    # Bit 0: the decode's load in its cone moves to a tie, whichever makes the bit right.
    key = READ_DATA.format(ID_CLEARED_BIT)
    done = False
    for load, pin in loads[decode]:
        if netlist.kind(netlist.instances[load][0]) != "logic":
            continue
        if register_fanout(netlist, loads, load) != {(key, "D")}:
            continue
        for tie in ("LOW", "HIGH"):
            saved = netlist.instances[load][1][pin]
            netlist.instances[load][1][pin] = f"eco_tie_{tie}"
            values = resimulate(simulation, netlist, {f"eco_tie_{tie}": 0 if tie == "LOW" else simulation.mask})
            good = next_state(key, values) == golden[("register", key)]
            netlist.instances[load][1][pin] = saved
            if good:
                change.move(load, pin, tie, "load moved to a tie")
                done = True
                break
        if done:
            break
    if not done:
        raise SystemExit("metal edits: no load of the ID decode clears the ID bit alone")

    # Bit 1: the decode is ORed into the first net of its cone where that makes the bit right.
    key = READ_DATA.format(ID_SET_BIT)
    target = register(netlist, key)
    for net in fanin_cone(netlist, drivers, netlist.instances[target][1]["D"], 6):
        if net not in drivers or netlist.kind(netlist.instances[drivers[net][0]][0]) != "logic":
            continue
        if register_fanout(netlist, loads, drivers[net][0]) != {(key, "D")}:
            continue
        values = resimulate(simulation, netlist, {net: simulation.values[net] | simulation.values[decode]})
        if next_state(key, values) == golden[("register", key)]:
            merged_net = insert_at_driver(change, netlist, net, "id_bit_1")
            merged = change.gate("nor2", {"A": net, "B": decode}, change.new_net("eco_id_bit_1_n"))
            change.gate("inv", {"A": netlist.instances[merged][1]["Y"]}, merged_net)
            return
    raise SystemExit("metal edits: no net of the read data bit 1 takes the ID decode")


def drive_long_nets(change, netlist):
    """A spare gate is the weakest drive of its kind. Where one of them drives a load farther than
    LONG_WIRE_UM, the far loads move behind a spare buffer placed at the gate."""
    _, loads = netlist.drivers_and_loads()
    buffered = 0
    for net in list(change.new_nets):
        drivers, loads = netlist.drivers_and_loads()
        if net not in drivers or not drivers[net][0].startswith("spare_"):
            continue
        origin = change.places[drivers[net][0]]
        far = [(load, pin) for load, pin in loads.get(net, [])
               if abs(change.places[load][0] - origin[0]) + abs(change.places[load][1] - origin[1]) > LONG_WIRE_UM]
        if not far:
            continue
        driven = change.new_net(f"{net}_far")
        for load, pin in far:
            change.move(load, pin, driven, "load moved")
        change.gate("buf", {"A": net}, driven, origin)
        buffered += 1
    return buffered


# OUTPUT
def write_tcl(path, change, netlist):
    with open(path, "w") as stream:
        stream.write("set metal_new_nets {\n")
        for net in change.new_nets:
            stream.write(f"  {net}\n")
        stream.write("}\nset metal_edits {\n")
        for kind, instance, pin, old, new in change.edits:
            stream.write(f"  {{{{{instance}}} {pin} {{{old}}} {{{new}}}}}\n")
        stream.write("}\n")


def write_table(path, change, netlist, places):
    with open(path, "w") as stream:
        stream.write("edit\tinstance\tmaster\tpin\tfrom\tto\n")
        for kind, instance, pin, old, new in change.edits:
            stream.write(f"{kind}\t{instance}\t{netlist.instances[instance][0]}\t{pin}\t{old}\t{new}\n")
        stream.write("\nspare\trole\tx\ty\tdistance_um\n")
        for name, role, distance in change.used:
            x, y = places[name]
            stream.write(f"{name}\t{role}\t{x:.2f}\t{y:.2f}\t{distance}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the base layers")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for the places")
    parser.add_argument("--golden", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    config = settings.load(args.settings)
    libraries = config["slow_libs"].split()
    functions, directions = model.read_functions(libraries)
    netlist = model.Netlist(args.netlist, directions)
    golden_netlist = model.Netlist(args.golden, directions)
    places = read_places(args.def_file)

    # Golden next states, and the netlist before the change
    plan = model.patterns()
    golden = model.Simulation(golden_netlist, functions, plan, 1)
    golden.run()
    golden_state = golden.observed()
    simulation = model.Simulation(netlist, functions, plan, 1)
    simulation.run()
    spare_key = lambda key: key[1].startswith("spare_")
    differ, only_netlist, only_golden = model.compare(simulation.observed(), golden_state, spare_key)
    if only_netlist or only_golden:
        raise SystemExit(f"metal edits: registers on one side only: {only_netlist[:3]} {only_golden[:3]}")
    print(f"metal edits: {len(differ)} registers, macro inputs and outputs differ from the changed RTL "
          f"before the change, first {[key[1] for key in differ[:4]]}")

    # The edits
    change = Change(netlist, places, free_spares(netlist))
    identity(change, netlist, simulation, plan, golden_state)
    busy, busy_low = injection_busy(change, netlist)
    busy_value = simulation.leaf_value(("register", ARMED))
    for bank in range(8):
        busy_value |= simulation.leaf_value(("register", PENDING.format(bank))) & \
            simulation.leaf_value(("register", INJECTED.format(bank)))
    write_guard(change, netlist, simulation, golden_state, busy, busy_low, busy_value)
    arm_read(change, netlist, busy, busy_low)
    buffers = drive_long_nets(change, netlist)
    print(f"metal edits: {buffers} spare buffers drive the loads beyond {LONG_WIRE_UM:.0f} um of a spare gate")

    # Ties of the edits come from the nearest spare cluster of each gate.
    for index, (kind, instance, pin, old, new) in enumerate(change.edits):
        if new in ("LOW", "HIGH"):
            cluster = instance.rsplit("_", 1)[0] if instance.startswith("spare_") else None
            if cluster is None:
                x, y = places[instance]
                cluster = min((name for name in places if name.endswith("_tielo")),
                              key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y)).rsplit("_", 1)[0]
            tie = f"{cluster}_{'low' if new == 'LOW' else 'high'}"
            change.edits[index] = (kind, instance, pin, old, tie)
            netlist.instances[instance][1][pin] = tie

    # The netlist after the change must match the changed RTL everywhere.
    after = model.Simulation(netlist, functions, plan, 1)
    after.run()
    differ, _, _ = model.compare(after.observed(), golden_state, spare_key)
    if differ:
        raise SystemExit(f"metal edits: {len(differ)} points still differ after the edits, first "
                         f"{[key[1] for key in differ[:6]]}")
    write_tcl(args.tcl, change, netlist)
    write_table(args.table, change, netlist, places)
    print(f"metal edits: {len(change.edits)} pin edits, {len(change.new_nets)} new nets, "
          f"{len(change.used)} spare gates; the edited netlist matches the changed RTL on "
          f"{plan['width']} patterns")


if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    main()
