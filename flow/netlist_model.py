import gzip
import random
import re
from collections import defaultdict
from pathlib import Path

# Cells whose state or clock the simulation models by hand, by master prefix
REGISTER_PREFIXES = ("DFFHQN", "SDFH")
CLOCK_GATE_PREFIXES = ("ICG",)
SCAN_ENABLE = "scan_en"


def plain(name):
    """A netlist name without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(name):
    """Registers keep their RTL name up to the type that synthesis appends after '$'."""
    return plain(name).split("$")[0]


# LIBERTY
def read_functions(paths):
    """Output pin functions of every cell in the given Liberty files: {cell: {pin: expression}}."""
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, directions


def compile_function(text):
    """A Liberty function as a Python expression over the dict 'v' and the all-ones word 'm'."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "m", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "0", text)
    return compile(text, text, "eval")


# NETLIST
class Netlist:
    """A flat gate-level netlist: instances with their pin connections, and the module's ports."""

    def __init__(self, path, directions):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.directions = directions
        self.instances = {}      # name -> [master, {pin: net}, (start, end) in text]
        self.inputs, self.outputs = [], []
        self.parse()

    def parse(self):
        body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", self.text, re.S)
        if not body:
            raise SystemExit(f"{self.path}: no module")
        offset = body.start(2)
        text = body.group(2)
        for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [part for part in net.strip("{}").split(",")]
                    for index, part in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = plain(part)
                elif net:
                    connections[pin] = plain(net)
            self.instances[plain(name)] = [master, connections, (offset + match.start(), offset + match.end())]
        if re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit(f"{self.path}: assign statements are not modelled")

    def is_output(self, master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return self.directions.get(master, {}).get(pin) == "output"

    def drivers_and_loads(self):
        drivers, loads = {}, defaultdict(list)
        for name, (master, pins, _) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in drivers:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads

    def kind(self, master):
        if master.startswith(REGISTER_PREFIXES):
            return "register"
        if master.startswith(CLOCK_GATE_PREFIXES):
            return "gate"
        if master.startswith("fakeram"):
            return "macro"
        return "logic"


# SIMULATION
class Simulation:
    """Bit-parallel evaluation of the next state of every register, macro input and output port,
    from random register states, macro outputs and input ports. Scan enable is held low."""

    def __init__(self, netlist, functions, plan, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = plan["width"]
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.fixed = plan["fixed"]
        self.high = plan["high"]
        self.low = plan["low"]
        self.compiled = {}

    def leaf_value(self, key):
        """Fixed values where the plan gives them. Elsewhere random, with ones at seven in eight of
        the patterns that the plan marks high and at one in eight of those it marks low, so that
        wide enables and decodes are met too."""
        if key in self.fixed:
            return self.fixed[key]
        generator = random.Random(f"{self.seed}/{key}")
        words = [generator.getrandbits(self.width) for _ in range(3)]
        value = words[0] & ~(self.high | self.low)
        value |= (words[0] | words[1] | words[2]) & self.high
        value |= words[0] & words[1] & words[2] & self.low
        return value

    def run(self):
        netlist = self.netlist
        values = {"1'b0": 0, "1'b1": self.mask}
        for port in netlist.inputs:
            values[port] = 0 if port == SCAN_ENABLE else self.leaf_value(("port", port))
        logic = []
        for name, (master, pins, _) in netlist.instances.items():
            kind = netlist.kind(master)
            if kind == "register":
                state = self.leaf_value(("register", register_key(name)))
                if "QN" in pins:
                    values[pins["QN"]] = ~state & self.mask
                if "Q" in pins:
                    values[pins["Q"]] = state
            elif kind == "macro":
                for pin, net in pins.items():
                    if netlist.is_output(master, pin) or pin.startswith("rd_out"):
                        values[net] = self.leaf_value(("macro", register_key(name), pin))
            elif kind == "gate":
                # Gated clocks only feed the clock tree, whose values are not used.
                for pin, net in pins.items():
                    if netlist.is_output(master, pin):
                        values[net] = 0
            else:
                logic.append(name)

        # Gates are evaluated once all their inputs are known.
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name in logic:
            master, pins, _ = netlist.instances[name]
            inputs = [net for pin, net in pins.items() if not netlist.is_output(master, pin)]
            unknown = {net for net in inputs if net not in values}
            missing[name] = len(unknown)
            for net in unknown:
                waiting[net].append(name)
            if not unknown:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins, _ = netlist.instances[name]
            inputs = {pin: values[net] for pin, net in pins.items() if not netlist.is_output(master, pin)}
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                code = self.compiled.get((master, pin))
                if code is None:
                    code = compile_function(self.functions[master][pin])
                    self.compiled[(master, pin)] = code
                value = eval(code, {}, {"v": inputs, "m": self.mask}) & self.mask
                values[net] = value
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        if done != len(logic):
            stuck = [name for name in logic if missing[name] > 0][:5]
            raise SystemExit(f"{netlist.path}: {len(logic) - done} gates never evaluated (a loop or an undriven "
                             f"input), first {stuck}")
        self.values = values
        return values

    def clock_enable(self, net, drivers):
        """The enable of the clock gates between a register's clock pin and the clock port."""
        enable = self.mask
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, pin = drivers[net]
            master, pins, _ = self.netlist.instances[name]
            kind = self.netlist.kind(master)
            if kind == "gate":
                enable &= self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
                net = pins.get("CLK")
            else:
                inputs = [value for key, value in pins.items() if not self.netlist.is_output(master, key)]
                if len(inputs) != 1:
                    break
                net = inputs[0]
        return enable

    def observed(self):
        """Next state of each register, each macro input and each output port."""
        netlist = self.netlist
        drivers, _ = netlist.drivers_and_loads()
        result = {}
        for name, (master, pins, _) in netlist.instances.items():
            kind = netlist.kind(master)
            if kind == "register":
                state = self.leaf_value(("register", register_key(name)))
                data = self.values.get(pins.get("D"), 0)
                enable = self.clock_enable(pins.get("CLK"), drivers)
                result[("register", register_key(name))] = (data & enable) | (state & ~enable & self.mask)
            elif kind == "macro":
                for pin, net in pins.items():
                    if not netlist.is_output(master, pin) and not pin.startswith("rd_out"):
                        result[("macro", register_key(name), pin)] = self.values.get(net, 0)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                result[("port", port)] = self.values.get(port, 0)
        return result


def compare(first, second, ignore=lambda key: False):
    """Keys whose values differ, and keys found on one side only."""
    differ = sorted(key for key in first.keys() & second.keys() if first[key] != second[key])
    only_first = sorted(key for key in first.keys() - second.keys() if not ignore(key))
    only_second = sorted(key for key in second.keys() - first.keys() if not ignore(key))
    return differ, only_first, only_second


def enumerated(bus, bits, first, repeats, width):
    """Leaf values that run a port bus through all its values, repeats times over, from pattern first
    on, and are random elsewhere."""
    fixed = {}
    generator = random.Random(f"enumerated/{bus}/{first}")
    for bit in range(bits):
        value = generator.getrandbits(width)
        for pattern in range(repeats << bits):
            position = first + pattern
            if (pattern >> bit) & 1:
                value |= 1 << position
            else:
                value &= ~(1 << position)
        fixed[("port", f"{bus}[{bit}]")] = value
    return fixed


def patterns(width_random=3 * 2048, repeats=24):
    """Random patterns, then every read address and every write address of the control slave, each
    with the other leaves random, in thirds of even, high and low odds."""
    block = repeats << 12
    width = width_random + 2 * block
    fixed = enumerated("csr_araddr", 12, width_random, repeats, width)
    fixed.update(enumerated("csr_awaddr", 12, width_random + block, repeats, width))
    high = low = 0
    third = width_random // 3
    high |= ((1 << third) - 1) << third
    low |= ((1 << third) - 1) << (2 * third)
    for start in (width_random, width_random + block):
        for repeat in range(repeats):
            run = ((1 << 4096) - 1) << (start + repeat * 4096)
            if repeat % 3 == 1:
                high |= run
            elif repeat % 3 == 2:
                low |= run
    return {"width": width, "fixed": fixed, "high": high, "low": low, "araddr_first": width_random,
            "araddr_block": block}
