#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
MARGIN = 64                         # pattern bits beyond twice the longest chain
PHASE_PORT = "ctl_phase"
CLOCK_PORT = "clk"
CAPTURE_EDGES = 10


class Fail(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*) |
    (?P<escaped>\\\S+) | (?P<name>[A-Za-z_][\w$]*) |
    (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+) | (?P<number>\d+) |
    (?P<punct>[(),;.\[\]{}:=])""", re.X)


def tokens(text, path):
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            shown = text[position:text.find("\n", position)]
            raise Fail(f"{path}:{line}: unparsed netlist text '{shown.strip()}'")
        kind, value = match.lastgroup, match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}             # name -> (direction, bits)
        self.vectors = {}           # name -> bits
        self.instances = {}         # name -> (master, {pin: [net, ...]})
        self.assigns = []           # (target, source)
        self.items = list(tokens(path.read_text(), path))
        self.index = 0
        self.parse()

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise Fail(f"{self.path}: netlist ends early")
        if expected is not None and value != expected:
            raise Fail(f"{self.path}:{line}: unparsed netlist line, '{expected}' expected before '{value}'")
        self.index += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise Fail(f"{self.path}:{line}: unparsed netlist line, a name expected before '{value}'")
        self.index += 1
        return value

    def number(self):
        kind, value, line = self.peek()
        if kind != "number":
            raise Fail(f"{self.path}:{line}: unparsed netlist line, a number expected before '{value}'")
        self.index += 1
        return int(value)

    def span(self):
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bits(self, name):
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "constant":
            self.index += 1
            return [f"const:{value}"]
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.index -= 1
            return [f"{name}[{bit}]" for bit in self.span()]
        self.take("]")
        return [f"{name}[{first}]"]

    def declaration(self, keyword):
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            bits = self.span()
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        for name in names:
            if bits is not None:
                self.vectors[name] = bits
            if keyword in ("input", "output", "inout"):
                self.ports[name] = (keyword, self.bits(name))

    def instance(self, master):
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def parse(self):
        self.take("module")
        self.top = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise Fail(f"{self.path}:{line}: assign of unequal widths")
                self.assigns += zip(target, source)
            elif kind in ("name", "escaped"):
                self.take()
                self.instance(value)
            else:
                raise Fail(f"{self.path}:{line}: unparsed netlist line at '{value}'")
        if self.peek()[0] != "end":
            raise Fail(f"{self.path}:{self.peek()[2]}: text after endmodule")


# CELL MODELS
def kit_modules(stdcell_dir):
    """Module text and pin directions of every kit cell, by name without its flavour."""
    modules, primitives = {}, {}
    for file_name in KIT_MODELS:
        path = stdcell_dir / file_name
        if not path.is_file():
            raise Fail(f"missing kit model {path}")
        text = path.read_text()
        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s.*?`endif", text, re.S):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group())
    return modules, primitives


def pin_directions(module_text):
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module_text, re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    return directions


def function_kind(module_text):
    """buffer or inverter where the model's function is a single buf or not gate from its input."""
    body = re.sub(r"specify.*?endspecify", "", module_text, flags=re.S)
    gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", body, re.M)
    if len(gates) != 1 or gates[0][0] not in ("buf", "not"):
        return None
    terminals = [terminal.strip() for terminal in gates[0][1].split(",")]
    directions = pin_directions(module_text)
    if len(terminals) != 2 or sorted(directions.items()) != [(terminals[1], "input"), (terminals[0], "output")]:
        return None
    return "buffer" if gates[0][0] == "buf" else "inverter"


class Library:
    def __init__(self, stdcell_dir, macro_model):
        self.modules, self.primitives = kit_modules(stdcell_dir)
        if not macro_model.is_file():
            raise Fail(f"missing macro model {macro_model}")
        self.macro_model = macro_model
        self.macros = set(re.findall(r"^\s*module\s+(\w+)", macro_model.read_text(), re.M))
        self.kind_cache = {}

    def base(self, master):
        match = FLAVOUR.match(master)
        return match.group(1) if match and match.group(1) in self.modules else None

    def directions(self, master):
        base = self.base(master)
        return pin_directions(self.modules[base]) if base else {}

    def kind(self, master):
        if master not in self.kind_cache:
            base = self.base(master)
            kind = None
            if base:
                directions = pin_directions(self.modules[base])
                if "SI" in directions and ("QN" in directions or "Q" in directions):
                    kind = "scan"
                elif "GCLK" in directions and "ENA" in directions:
                    kind = "gate"
                else:
                    kind = function_kind(self.modules[base])
            self.kind_cache[master] = kind
        return self.kind_cache[master]

    def combinational(self, master):
        base = self.base(master)
        return base is not None and "altos_" not in self.modules[base]

    def write_models(self, masters, path):
        missing = sorted(master for master in masters if not self.base(master) and master not in self.macros)
        if missing:
            raise Fail(f"no simulation model for {', '.join(missing)}")
        with open(path, "w") as stream:
            stream.write("`timescale 1ns/10ps\n")
            for text in self.primitives.values():
                stream.write(text + "\n\n")
            for master in sorted(masters):
                base = self.base(master)
                if base:
                    text = re.sub(rf"\b{base}_ASAP7_75t_R\b", master, self.modules[base], count=1)
                    stream.write(f"`celldefine\n{text}\n`endcelldefine\n\n")


# CHAIN TRACE
class Chains:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = defaultdict(list)          # net -> [(instance, pin)]
        self.outputs = {}                       # net -> (instance or "port", pin or port bit)
        self.kinds = {}
        self.output_ports = defaultdict(list)   # net -> [port bit]
        for name, (master, pins) in netlist.instances.items():
            kind = library.kind(master)
            self.kinds[name] = kind
            directions = library.directions(master)
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin) == "input":
                        self.loads[net].append((name, pin))
                    elif directions.get(pin) == "output":
                        self.outputs[net] = (name, pin)
        for number, (target, source) in enumerate(netlist.assigns):
            name = f"assign:{number}"
            self.kinds[name] = "buffer"
            netlist.instances[name] = ("assign", {"A": [source], "Y": [target]})
            self.loads[source].append((name, "A"))
            self.outputs[target] = (name, "Y")
        for port, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    self.outputs[bit] = ("port", bit)
        # Functional outputs that a flop also drives are no part of its chain.
        direction, bits = netlist.ports.get("scan_out", ("", []))
        if direction == "output":
            for bit in bits:
                self.output_ports[bit].append(bit)
        self.flops = [name for name, kind in self.kinds.items() if kind == "scan"]
        self.places = {}                        # flop -> (chain, position, inversions up to its SI)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def reach(self, net):
        """Scan inputs and output ports that net reaches through buffers and inverters, with the inversions."""
        sinks, seen, frontier = [], {net}, [(net, 0, [])]
        while frontier:
            net, inversions, cells = frontier.pop()
            for port in self.output_ports.get(net, []):
                sinks.append(("port", port, inversions, cells))
            for instance, pin in self.loads.get(net, []):
                kind = self.kinds[instance]
                if kind == "scan" and pin == "SI":
                    sinks.append(("flop", instance, inversions, cells))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + (kind == "inverter"), cells + [instance]))
        return sinks

    def trace(self, index, claimed):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if self.netlist.ports.get("scan_in", ("", []))[0] != "input" or start not in self.netlist.ports["scan_in"][1]:
            raise Fail(f"chain {index}: no input port {start}")
        net, chain, inversions, cells, position = start, [], 0, 0, start
        while True:
            sinks = self.reach(net)
            if not sinks:
                raise Fail(f"chain {index}: broken after {position}, net {net} reaches no SI pin and no scan_out")
            if len(sinks) > 1:
                names = ", ".join(sink[1] for sink in sinks[:4])
                raise Fail(f"chain {index}: forks after {position} to {names}")
            kind, sink, path_inversions, path_cells = sinks[0]
            inversions += path_inversions
            cells += len(path_cells)
            if kind == "port":
                if sink != end:
                    raise Fail(f"chain {index}: ends on {sink} after {len(chain)} flops, not on {end}")
                return chain, inversions, cells
            if sink in chain:
                raise Fail(f"chain {index}: loops back to {sink} after {len(chain)} flops")
            if sink in claimed:
                raise Fail(f"chain {index}: joins chain {claimed[sink]} at {sink}")
            claimed[sink] = index
            self.places[sink] = (index, len(chain), inversions)
            chain.append(sink)
            master, pins = self.netlist.instances[sink]
            output_pin = "QN" if "QN" in pins else "Q"
            net = self.pin_net(sink, output_pin)
            if net is None:
                raise Fail(f"chain {index}: {sink} ({master}) has no {output_pin} net")
            inversions += output_pin == "QN"
            position = sink

    def output_nets(self, instance):
        master, pins = self.netlist.instances[instance]
        if master == "assign":
            return pins["Y"]
        directions = self.library.directions(master)
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets]

    def registers_fed(self, net):
        """Scan flops whose D input net reaches through combinational cells."""
        found, seen, frontier = set(), {net}, [net]
        while frontier:
            net = frontier.pop()
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                if self.kinds[instance] == "scan":
                    if pin == "D":
                        found.add(instance)
                elif master == "assign" or self.library.combinational(master):
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            frontier.append(output)
        return found

    def gates_enabled(self, net):
        """Clock gates whose ENA net reaches through buffers and inverters, with the inversions."""
        found, seen, frontier = [], {net}, [(net, 0)]
        while frontier:
            net, inversions = frontier.pop()
            for instance, pin in self.loads.get(net, []):
                kind = self.kinds[instance]
                if kind == "gate" and pin == "ENA":
                    found.append((instance, inversions))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + (kind == "inverter")))
        return found

    def source_port(self, net):
        """Input port that drives net through buffers and inverters, or None."""
        for _ in range(len(self.netlist.instances)):
            driver, pin = self.outputs.get(net, (None, None))
            if driver == "port":
                return pin
            if driver is None or self.kinds[driver] not in ("buffer", "inverter"):
                return None
            net = self.pin_net(driver, "A")
        return None


# DIVIDER
class Divider:
    """The enable register of the control clock divider and the clock gate that it drives.

    The register is the scan flop whose D input the ctl_phase port reaches through logic
    and whose output enables a clock gate through buffers and inverters alone.
    """

    def __init__(self, chains):
        direction, bits = chains.netlist.ports.get(PHASE_PORT, ("", []))
        if direction != "input" or len(bits) != 1:
            raise Fail(f"no one-bit input port {PHASE_PORT}")
        pairs = []
        for register in sorted(chains.registers_fed(bits[0])):
            output_pin = "QN" if "QN" in chains.netlist.instances[register][1] else "Q"
            for gate, inversions in chains.gates_enabled(chains.pin_net(register, output_pin)):
                pairs.append((register, gate, inversions + (output_pin == "QN")))
        if len(pairs) != 1:
            shown = ", ".join(f"{register} to {gate}" for register, gate, _ in pairs[:4]) or "none"
            raise Fail(f"expected one register fed by {PHASE_PORT} that enables a clock gate, found {shown}")
        self.register, self.gate, self.enable_inversions = pairs[0]
        self.output_pin = "QN" if "QN" in chains.netlist.instances[self.register][1] else "Q"
        if self.register not in chains.places:
            raise Fail(f"divider register {self.register} is on no scan chain")
        self.chain, self.position, self.load_inversions = chains.places[self.register]
        clock = chains.source_port(chains.pin_net(self.gate, "CLK"))
        if clock != CLOCK_PORT:
            raise Fail(f"divider gate {self.gate} is clocked from {clock or 'logic'}, not from port {CLOCK_PORT}")
        self.clock_net = chains.pin_net(self.gate, "GCLK")
        if self.clock_net is None:
            raise Fail(f"divider gate {self.gate} has no GCLK net")

    def probes(self):
        return (f"wire probe_register = dut.{self.register} .{self.output_pin};\n"
                f"wire probe_clock = dut.{self.gate} .GCLK;\n")

    def state(self, value):
        """Register state from its probed output."""
        return None if value not in "01" else int(value) ^ (self.output_pin == "QN")


# SIMULATION
def patterns(count, length):
    generators = [random.Random(0x5CA0 + index) for index in range(count)]
    return [[generator.getrandbits(1) for _ in range(length)] for generator in generators]


def divider_tests(divider, count, load_cycles):
    """Scan loads that set the divider register to 0 and 1, each with several ctl_phase patterns."""
    generator = random.Random(0x5C42)
    phase_patterns = [[1] * CAPTURE_EDGES,
                      [1 - edge % 2 for edge in range(CAPTURE_EDGES)],
                      [edge % 2 for edge in range(CAPTURE_EDGES)],
                      [1, 1, 0, 1, 1, 1, 0, 0, 1, 1]]
    tests = []
    for state in (1, 0):
        for phases in phase_patterns:
            load = [[generator.getrandbits(1) for _ in range(load_cycles)] for _ in range(count)]
            load[divider.chain][load_cycles - 1 - divider.position] = state ^ divider.load_inversions % 2
            tests.append((state, phases, load))
    return tests


def write_words(stream, columns):
    for cycle in range(len(columns[0])):
        stream.write("".join(str(columns[index][cycle]) for index in reversed(range(len(columns)))) + "\n")


def simulate(netlist_path, library, masters, out_dir, cycles, stimulus, threads, divider, tests, load_cycles):
    out_dir = out_dir.absolute()
    models = out_dir / "cells.v"
    library.write_models(masters, models)
    with open(out_dir / "scan_in.mem", "w") as stream:
        write_words(stream, stimulus)
    (out_dir / "scan_probes.svh").write_text(
        divider.probes() if divider else "wire probe_register = 1'bx;\nwire probe_clock = 1'b0;\n")
    file_list = out_dir / "sim.f"
    file_list.write_text("\n".join([
        "--timescale 1ns/1ps", "-nospecify", f"--threads {threads}", f"--build-threads {threads}",
        f"+incdir+{out_dir}",
        str(models), str(library.macro_model.absolute()), str(netlist_path.absolute()),
        str(ROOT / "checks" / "scan_shift_tb.sv")]) + "\n")
    log = out_dir / "sim.log"
    command = [str(ROOT / "tools" / "sim.sh"), "scan_shift_tb", str(file_list), "1",
               f"+cycles={cycles}", f"+stimulus={out_dir / 'scan_in.mem'}"]
    if tests:
        with open(out_dir / "loads.mem", "w") as stream:
            for _, _, load in tests:
                write_words(stream, load)
        with open(out_dir / "phases.mem", "w") as stream:
            for _, phases, _ in tests:
                stream.write("".join(str(bit) for bit in reversed(phases)) + "\n")
        command += [f"+tests={len(tests)}", f"+load_cycles={load_cycles}", f"+capture_edges={CAPTURE_EDGES}",
                    f"+loads={out_dir / 'loads.mem'}", f"+phases={out_dir / 'phases.mem'}"]
    with open(log, "w") as stream:
        code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    if code != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise Fail(f"simulation exited with {code}, see {log}\n{tail}")
    samples = {}
    for number, value in re.findall(r"^SAMPLE (\d+) ([01xzXZ]+)$", text, re.M):
        samples[int(number)] = value.lower()
    if sorted(samples) != list(range(1, cycles + 1)):
        raise Fail(f"simulation gave {len(samples)} of {cycles} samples, see {log}")
    return samples, text


def arrival(observed, pattern, polarity, first):
    """Shifts at which the observed bits equal the pattern from sample first on."""
    found = []
    for delay in range(0, len(observed) - 64):
        start = max(first, delay)
        if all(observed[sample] == str(pattern[sample - delay] ^ polarity)
               for sample in range(start, len(observed))):
            found.append(delay)
    return found


def expected_clock(enable, phases):
    """ctl_clk rises at edge n+1 when ctl_phase is sampled high at edge n and ctl_clk did not rise at n."""
    rises = [enable]
    for phase in phases[:-1]:
        rises.append(phase & (1 - rises[-1]))
    return rises


def check_capture(divider, tests, text, log):
    loads = dict(re.findall(r"^LOAD (\d+) ([01xz])$", text, re.M))
    windows = {}
    for test, edge, rises, unknowns in re.findall(r"^EDGE (\d+) (-?\d+) (\d+) (\d+)$", text, re.M):
        windows[int(test), int(edge)] = (int(rises), int(unknowns))
    wanted = {(test, edge) for test in range(len(tests)) for edge in range(-1, CAPTURE_EDGES)}
    if len(loads) != len(tests) or set(windows) != wanted:
        raise Fail(f"simulation gave {len(loads)} of {len(tests)} loads and {len(windows)} of "
                   f"{len(wanted)} capture windows, see {log}")

    failed = False
    for test, (state, phases, _) in enumerate(tests):
        loaded = divider.state(loads[str(test)])
        enable = state ^ divider.enable_inversions % 2
        rises = [windows[test, edge][0] for edge in range(CAPTURE_EDGES)]
        unknown = sum(windows[test, edge][1] for edge in range(-1, CAPTURE_EDGES))
        doubles = [edge for edge in range(CAPTURE_EDGES - 1) if rises[edge] and rises[edge + 1]]
        expected = expected_clock(enable, phases)
        if loaded != state:
            result = f"FAIL register holds {loads[str(test)]} at its {divider.output_pin} after the load"
        elif unknown:
            result = f"FAIL ctl_clk unknown {unknown} times"
        elif windows[test, -1][0]:
            result = "FAIL ctl_clk rises after scan_en falls, before the first capture edge"
        elif max(rises) > 1:
            result = f"FAIL ctl_clk rises {max(rises)} times in one core cycle"
        elif doubles:
            result = f"FAIL ctl_clk rises on consecutive core edges {doubles[0]} and {doubles[0] + 1}"
        elif rises != expected:
            result = f"FAIL ctl_clk differs from the divider rule, {''.join(map(str, expected))} expected"
        else:
            result = "PASS"
        failed |= result != "PASS"
        print(f"divider load {test}  register {state}  ctl_phase {''.join(map(str, phases))}  "
              f"ctl_clk {''.join(str(min(rise, 9)) for rise in rises)}  {result}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--macro-model", type=Path, default=ROOT / "tb" / "models" / "fakeram7_2048x39.v")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    failed = False
    try:
        if "FLOW_HOME" not in os.environ:
            raise Fail("FLOW_HOME is not set, so the kit's cell models can't be found")
        library = Library(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell",
                          args.macro_model)
        if not args.netlist.is_file():
            raise Fail(f"missing netlist {args.netlist}")
        netlist = Netlist(args.netlist)
        chains = Chains(netlist, library)
        count = len(netlist.ports.get("scan_in", ("", []))[1])
        if count == 0 or count != len(netlist.ports.get("scan_out", ("", []))[1]):
            raise Fail("scan_in and scan_out differ in width or are missing")

        # TRACE
        traced, claimed = [], {}
        for index in range(count):
            try:
                flops, inversions, cells = chains.trace(index, claimed)
                traced.append((flops, inversions, cells))
            except Fail as error:
                print(f"FAIL {error}")
                traced.append(None)
                failed = True
        stray = [flop for flop in chains.flops if flop not in claimed]
        if stray:
            print(f"FAIL {len(stray)} scan flops on no chain, first {stray[0]}")
            failed = True
        if failed:
            raise Fail("")
        print(f"{args.netlist}: {len(chains.flops)} scan flops in {count} chains")

        # DIVIDER
        try:
            divider = Divider(chains)
            print(f"divider register {divider.register} (chain {divider.chain}, position {divider.position}), "
                  f"gate {divider.gate}, ctl_clk net {divider.clock_net}")
        except Fail as error:
            print(f"FAIL {error}")
            divider = None
            failed = True

        # SHIFT
        cycles = 2 * max(len(flops) for flops, _, _ in traced) + MARGIN
        stimulus = patterns(count, cycles)
        args.out.mkdir(parents=True, exist_ok=True)
        masters = {master for master, _ in netlist.instances.values() if master != "assign"}
        load_cycles = max(len(flops) for flops, _, _ in traced)
        tests = divider_tests(divider, count, load_cycles) if divider else []
        samples, text = simulate(args.netlist, library, masters, args.out, cycles, stimulus, args.threads,
                                 divider, tests, load_cycles)

        # COMPARE
        for index, (flops, inversions, cells) in enumerate(traced):
            length, polarity = len(flops), inversions % 2
            observed = [None] + [samples[sample][count - 1 - index] for sample in range(1, cycles + 1)]
            unknown = [sample for sample in range(length, cycles + 1) if observed[sample] not in "01"]
            delays = arrival(observed, stimulus[index], polarity, length)
            other = arrival(observed, stimulus[index], 1 - polarity, length)
            if unknown:
                result = f"FAIL unknown scan_out from cycle {unknown[0]}"
            elif delays == [length]:
                result = "PASS"
            elif other:
                result = f"FAIL arrives after {other[0]} cycles with the opposite polarity"
            elif delays:
                result = f"FAIL arrives after {delays[0]} cycles"
            else:
                misses = sum(observed[sample] != str(stimulus[index][sample - length] ^ polarity)
                             for sample in range(length, cycles + 1))
                result = f"FAIL pattern not found, {misses} of {cycles + 1 - length} bits differ"
            failed |= result != "PASS"
            print(f"chain {index}  length {length:4d}  inversions {inversions:4d} "
                  f"({'inverting' if polarity else 'true'})  buffers and inverters {cells:3d}  "
                  f"{cycles} cycles  {result}")

        # CAPTURE
        if divider:
            failed |= check_capture(divider, tests, text, args.out / "sim.log")
    except Fail as error:
        if str(error):
            print(f"FAIL {error}")
        failed = True

    print(f"scan shift {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
