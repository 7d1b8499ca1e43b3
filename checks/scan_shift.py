#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
DECLARATION = re.compile(
    r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)
ANSI_PORT = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
MODULE = re.compile(
    r"^\s*module\s+([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.M)
FLIP = str.maketrans("01", "10")


SPARE_PREFIX = "spare_"

def log(text):
    print(f"scan_shift: {text}", flush=True)


class CheckError(Exception):
    pass


def bit_name(name, index):
    return f"{name}[{index}]"


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def port_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def declared(direction, msb, lsb):
    if msb in (None, ""):
        return (direction, None, None)
    return (direction, int(msb), int(lsb))


class CellModel:
    def __init__(self, name, pins):
        self.name = name
        self.pins = pins  # pin -> (direction, msb, lsb); msb is None for a scalar
        self.function = None  # "buf" or "inv" for a one-input, one-output cell

    def direction(self, pin_bit):
        base = pin_bit.split("[")[0]
        return self.pins[base][0] if base in self.pins else None

    def inputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "output"]


# Read model ports and buffer functions
def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        for match in MODULE.finditer(text):
            name, _, header, body = match.groups()
            header = header or ""
            pins = {}
            if re.search(r"\b(input|output|inout)\b", header):
                for direction, msb, lsb, pin in ANSI_PORT.findall(header):
                    pins[pin] = declared(direction, msb, lsb)
            else:
                for direction, msb, lsb, names in DECLARATION.findall(body):
                    for pin in [item.strip() for item in names.split(",")]:
                        if pin:
                            pins[pin] = declared(direction, msb, lsb)
            model = CellModel(name, pins)
            inputs, outputs = model.inputs(), model.outputs()
            gates = PRIMITIVE.findall(body.split("// Timing")[0])
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
                kind, terminals = gates[0]
                if kind in ("buf", "not") and [item.strip() for item in terminals.split(",")] == outputs + inputs:
                    model.function = "buf" if kind == "buf" else "inv"
            models[name] = model
    return models


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.ports = {}  # bit -> direction
        self.port_order = []  # (name, direction, msb, lsb)
        self.ranges = {}
        self.instances = []  # (cell, name, {pin: [nets]})
        self.aliases = {}
        self.parse()

    def tokens(self):
        for token in TOKEN.findall(self.path.read_text(errors="replace")):
            if token.startswith("//") or token.startswith("/*"):
                continue
            yield token[1:] if token.startswith("\\") else token

    # Expand a connection, MSB first
    def expand(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = CONSTANT.fullmatch(token)
            if constant:
                width, base, digits = constant.groups()
                digits = digits.replace("_", "")
                if base in "bB":
                    value = digits
                elif base in "hH":
                    value = "".join(digit * 4 if digit in "xXzZ?" else format(int(digit, 16), "04b")
                                    for digit in digits)
                else:
                    value = format(int(digits), "b")
                width = int(width) if width else len(value)
                bits.extend(f"const{bit.lower()}" for bit in value.rjust(width, "0")[-width:])
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                inside = tokens[position + 2: close]
                if ":" in inside:
                    bits.extend(bit_name(token, index) for index in bit_range(int(inside[0]), int(inside[2])))
                else:
                    bits.append(bit_name(token, int(inside[0])))
                position = close + 1
                continue
            if token in self.ranges:
                bits.extend(bit_name(token, index) for index in bit_range(*self.ranges[token]))
            else:
                bits.append(token)
            position += 1
        return bits

    def parse(self):
        statement = []
        for token in self.tokens():
            statement.append(token)
            if token == ";" or (token == "endmodule" and len(statement) == 1):
                self.statement(statement)
                statement = []
        if self.name is None:
            raise CheckError(f"{self.path}: no module found")

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            if self.name is not None:
                raise CheckError(f"{self.path}: more than one module; the check needs a flat netlist")
            self.name = tokens[1]
            return
        if head == "endmodule":
            return
        if head in ("input", "output", "inout", "wire"):
            body = tokens[1:-1]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            for name in [token for token in body if token != ","]:
                if msb is not None:
                    self.ranges[name] = (msb, lsb)
                if head == "wire":
                    continue
                self.port_order.append((name, head, msb, lsb))
                for bit in ([name] if msb is None else [bit_name(name, index) for index in bit_range(msb, lsb)]):
                    self.ports[bit] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            for target, source in zip(self.expand(tokens[1:equal]), self.expand(tokens[equal + 1:-1])):
                self.aliases[target] = source
            return

        # Instance: CELL NAME ( .PIN(expr), ... ) ;
        cell, name = tokens[0], tokens[1]
        if name == "#":
            raise CheckError(f"{self.path}: parameterized instance of {cell}")
        connections = {}
        position = 3
        while position < len(tokens) - 2:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            start = scan = position + 2
            depth = 0
            while True:
                if tokens[scan] == "(":
                    depth += 1
                elif tokens[scan] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                scan += 1
            connections[pin] = self.expand(tokens[start + 1: scan])
            position = scan + 1
        self.instances.append((cell, name, connections))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# Bind a netlist to its models
class Design:
    def __init__(self, netlist, models, flavour_map):
        self.netlist = netlist
        self.models = models
        self.flavour_map = flavour_map
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.missing = set()
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))
        for cell, name, connections in netlist.instances:
            model = self.model(cell)
            if model is None:
                self.missing.add(cell)
                continue
            self.cells[name] = model
            self.pins[name] = self.bind(name, model, connections)

    def bind(self, name, model, connections):
        bits = {}
        for pin, nets in connections.items():
            if not nets:
                continue
            if pin not in model.pins:
                raise CheckError(f"{name}: {model.name} has no pin {pin}")
            _, msb, lsb = model.pins[pin]
            names = [pin] if msb is None else [bit_name(pin, index) for index in bit_range(msb, lsb)]
            if len(names) != len(nets):
                raise CheckError(f"{name}: pin {pin} has {len(names)} bits, its connection {len(nets)}")
            for pin_bit, net in zip(names, nets):
                net = self.netlist.resolve(net)
                bits[pin_bit] = net
                if net.startswith("const"):
                    continue
                if model.direction(pin_bit) == "output":
                    self.driver[net] = (name, pin_bit)
                else:
                    self.loads.setdefault(net, []).append((name, pin_bit))
        return bits

    def model(self, cell):
        if cell in self.models:
            return self.models[cell]
        for suffix, replacement in self.flavour_map:
            if cell.endswith(suffix) and cell[: -len(suffix)] + replacement in self.models:
                return self.models[cell[: -len(suffix)] + replacement]
        return None

    def is_scan_flop(self, name):
        pins = self.cells[name].pins
        return {"SI", "SE", "CLK"} <= set(pins) and ("QN" in pins or "Q" in pins)

    def flop_output(self, name):
        return ("QN", 1) if "QN" in self.cells[name].pins else ("Q", 0)

    # Walk back to a port or cell
    def source(self, net, through_gates):
        inversions = 0
        for _ in range(10000):
            if net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            if instance is None:
                return "port", pin, inversions
            model = self.cells[instance]
            if model.function in ("buf", "inv"):
                inversions ^= model.function == "inv"
                net = self.pins[instance][model.inputs()[0]]
            elif through_gates and pin == "GCLK" and "CLK" in model.pins:
                net = self.pins[instance]["CLK"]
            else:
                return "cell", instance, inversions
        raise CheckError(f"loop behind net {net}")


# Find loads that carry a chain on
def chain_terminals(design, net, inversions, scan_outs, box_inputs):
    found = []
    stack = [(net, inversions)]
    visited = set()
    while stack:
        net, inversions = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                if pin in scan_outs:
                    found.append(("port", pin, inversions))
                continue
            model = design.cells[instance]
            if model.function in ("buf", "inv"):
                output = design.pins[instance].get(model.outputs()[0])
                if output:
                    stack.append((output, inversions + (model.function == "inv")))
            elif pin == "SI" and design.is_scan_flop(instance):
                found.append(("flop", instance, inversions))
            elif (instance, pin) in box_inputs:
                found.append(("box", (instance, pin), inversions))
    return found


# Follow each chain from its input
def trace_chains(design, scan_in, scan_out, boxes):
    netlist = design.netlist
    inputs = sorted((port for port, direction in netlist.ports.items()
                     if direction == "input" and port.split("[")[0] == scan_in), key=port_index)
    scan_outs = {port for port, direction in netlist.ports.items()
                 if direction == "output" and port.split("[")[0] == scan_out}
    if not inputs:
        raise CheckError(f"{netlist.path}: no {scan_in} port")
    chains = []
    used = {}
    for port in inputs:
        chain = {"in": port, "out": None, "flops": [], "boxes": [], "order": [], "inverted": 0, "inversions": 0,
                 "error": None, "index": port_index(port), "domains": {}}
        net = netlist.resolve(port)
        inversions = 0
        while True:
            terminals = chain_terminals(design, net, inversions, scan_outs, boxes)
            if not terminals:
                last = chain["flops"][-1] if chain["flops"] else port
                chain["error"] = f"broken after {len(chain['flops'])} flops: nothing carries on from {last}"
                break
            if len(terminals) > 1:
                names = ", ".join(str(item[1]) for item in terminals[:4])
                chain["error"] = f"forks after {len(chain['flops'])} flops into {names}"
                break
            kind, target, inversions = terminals[0]
            if kind == "port":
                chain["out"] = target
                chain["inversions"] = int(inversions)
                chain["inverted"] = int(inversions) % 2
                break
            if kind == "flop":
                if target in used:
                    chain["error"] = f"reaches {target} again, already in the chain from {used[target]}"
                    break
                used[target] = port
                chain["flops"].append(target)
                chain["order"].append((target, None))
                pin, inverting = design.flop_output(target)
                inversions += inverting
                net = design.pins[target].get(pin)
            else:
                instance, pin = target
                box = boxes[target]
                chain["boxes"].append((instance, pin, box))
                chain["order"].append((f"{instance}/{pin}", box))
                inversions += box["inversions"]
                net = design.pins[instance].get(box["out_pin"])
            if net is None:
                chain["error"] = f"{target} has an open chain output"
                break
        chain["length"] = len(chain["flops"]) + sum(box["length"] for _, _, box in chain["boxes"])
        chains.append(chain)
    return chains, used


def clock_source(design, instance):
    kind, where, _ = design.source(design.pins[instance].get("CLK", ""), True)
    if kind == "port":
        return where
    return f"cell {where}" if kind else "undriven"


# Check chain clocks and enables
def check_chain_controls(design, chains, scan_enable):
    problems = []
    for chain in chains:
        for flop in chain["flops"]:
            clock = clock_source(design, flop)
            chain["domains"][clock] = chain["domains"].get(clock, 0) + 1
            kind, where, inversions = design.source(design.pins[flop].get("SE", ""), False)
            if kind != "port" or where != scan_enable or inversions:
                problems.append(f"{flop}: SE comes from {kind} {where}" + (" inverted" if inversions else ""))
    return problems


# Trace the blocks' own chains
def load_blocks(args, models, flavour_map):
    blocks = {}
    for item in args.blackbox:
        name, path = item.split("=", 1)
        if not Path(path).is_file():
            raise CheckError(f"missing block netlist {path}")
        netlist = Netlist(path)
        if netlist.name != name:
            raise CheckError(f"{path} holds {netlist.name}, not {name}")
        design = Design(netlist, models, flavour_map)
        if design.missing:
            raise CheckError(f"{path}: no model for {', '.join(sorted(design.missing))}")
        chains, _ = trace_chains(design, args.scan_in, args.scan_out, {})
        for chain in chains:
            if chain["error"]:
                raise CheckError(f"{name} chain from {chain['in']} {chain['error']}")
            log(f"block {name}: {chain['in']} -> {chain['out']}, {chain['length']} flops, "
                f"{chain['inversions']} inversions, {'inverting' if chain['inverted'] else 'true'}")
        pins = {port: (direction, msb, lsb) for port, direction, msb, lsb in netlist.port_order}
        blocks[name] = {"model": CellModel(name, pins), "chains": chains, "netlist": netlist}
    return blocks


def write_patterns(work, sim_chains, cycles, seed):
    random.seed(seed)
    patterns = [[random.randint(0, 1) for _ in sim_chains] for _ in range(cycles)]
    with open(work / "patterns.txt", "w") as out:
        for row in patterns:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return patterns


def write_setup(work, sim_chains, cycles, period):
    with open(work / "scan_shift_setup_pkg.sv", "w") as out:
        out.write("// Scan shift bench setup\n\npackage scan_shift_setup_pkg;\n")
        out.write(f"  localparam int CHAINS = {len(sim_chains)};\n")
        out.write(f"  localparam int CYCLES = {cycles};\n")
        out.write(f"  localparam real PERIOD_NS = {period};\n")
        out.write(f"  localparam string PATTERN_FILE = \"{work / 'patterns.txt'}\";\n")
        out.write(f"  localparam string TRACE_FILE = \"{work / 'trace.txt'}\";\n")
        out.write("endpackage\n")


# Wrap the design for shift
# Every input other than clocks, scan_en and chain heads is X, so that shift
# can lean on none of them.
def write_wrapper(args, work, netlist, sim_chains, clocks):
    lane_in = {chain["in"]: position for position, chain in enumerate(sim_chains)}
    lane_out = {chain["out"]: position for position, chain in enumerate(sim_chains)}
    connections = []
    spares = []
    for name, direction, msb, lsb in netlist.port_order:
        bits = [name] if msb is None else [bit_name(name, index) for index in bit_range(msb, lsb)]
        if direction == "output":
            parts = [f"chain_out[{lane_out[bit]}]" if bit in lane_out else f"spare_{name}[{len(bits) - 1 - offset}]"
                     for offset, bit in enumerate(bits)]
            spares.append(f"  wire [{len(bits) - 1}:0] spare_{name};\n")
        else:
            parts = []
            for bit in bits:
                if name in clocks:
                    parts.append("shift_clk")
                elif name == args.scan_enable:
                    parts.append("1'b1")
                elif bit in lane_in:
                    parts.append(f"chain_in[{lane_in[bit]}]")
                elif name == args.scan_in:
                    parts.append("1'b0")
                else:
                    parts.append("1'bx")
        connections.append(f"    .{name}({{{', '.join(parts)}}})")
    last = len(sim_chains) - 1
    with open(work / "scan_shift_dut.sv", "w") as out:
        out.write("// Scan shift DUT wrapper\n\nmodule scan_shift_dut (\n  input logic shift_clk,\n"
                  f"  input logic [{last}:0] chain_in,\n  output logic [{last}:0] chain_out\n);\n\n")
        out.writelines(spares)
        out.write(f"\n  {netlist.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def write_module_head(out, name, pins):
    out.write(f"module {name} ({', '.join(pins)});\n")
    for pin, (direction, msb, lsb) in pins.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        out.write(f"  {direction} {width}{pin};\n")


# Write wrappers, stubs and file list
def write_sources(args, work, designs, blocks):
    # Map other Vt flavours onto the modelled twin, which has the same function
    with open(work / "flavours.v", "w") as out:
        out.write("// Cell flavour wrappers\n\n")
        written = set()
        for design in designs:
            for cell, _, _ in design.netlist.instances:
                if cell in design.models or cell in written or cell in blocks:
                    continue
                model = design.model(cell)
                write_module_head(out, cell, model.pins)
                out.write(f"  {model.name} twin ({', '.join(f'.{pin}({pin})' for pin in model.pins)});\n")
                out.write("endmodule\n\n")
                written.add(cell)

    # Leave skipped blocks empty
    with open(work / "blocks.v", "w") as out:
        out.write("// Hardened block stubs\n\n")
        if not args.simulate_blocks:
            for name, block in blocks.items():
                write_module_head(out, name, block["model"].pins)
                out.write("endmodule\n\n")

    files = [str(Path(path).resolve()) for path in args.cell_model + args.macro_model]
    files += [str(work / "flavours.v"), str(work / "blocks.v"), str(Path(args.netlist).resolve())]
    if args.simulate_blocks:
        files += [str(block["netlist"].path.resolve()) for block in blocks.values()]
    files += [str(work / "scan_shift_setup_pkg.sv"), str(work / "scan_shift_dut.sv"), str(BENCH)]
    (work / "files.f").write_text("\n".join(files) + "\n")


# Compare outputs with delayed inputs
def judge(sim_chains, patterns, rows):
    failed = False
    cycles = len(patterns)
    if len(rows) != cycles:
        log(f"trace holds {len(rows)} edges, expected {cycles}")
        return True
    for position, chain in enumerate(sim_chains):
        length = chain["length"]
        sent = "".join(str(row[position]) for row in patterns)
        seen = "".join(row[-1 - position] if len(row) > position else "?" for row in rows)

        # Expect the bit sent before edge k - length + 1 after edge k
        expected = sent[: cycles - length + 1]
        if chain["inverted"]:
            expected = expected.translate(FLIP)
        got = seen[length - 1:]
        wrong = [index for index, (want, have) in enumerate(zip(expected, got)) if want != have]

        # Measure delay and polarity
        measured = None
        for delay in range(1, cycles - 63):
            reference = sent[: cycles - delay + 1]
            window = seen[delay - 1:]
            if window == reference:
                measured = f"measured {delay} edges, true"
            elif window == reference.translate(FLIP):
                measured = f"measured {delay} edges, inverting"
            if measured:
                break
        measured = measured or "no delay or polarity matches"
        if wrong:
            failed = True
            log(f"chain {chain['index']}: FAIL, {len(wrong)} of {len(expected)} bits wrong from edge "
                f"{wrong[0] + length - 1} (got {got[wrong[0]]}, expected {expected[wrong[0]]}); {measured}")
        else:
            log(f"chain {chain['index']}: PASS, {len(expected)} bits out after exactly {length} edges, "
                f"{'inverted' if chain['inverted'] else 'true'}; {measured}")
    return failed


def report_chains(chains):
    failed = False
    for chain in chains:
        if chain["error"]:
            failed = True
            log(f"chain {chain['index']}: {chain['in']} {chain['error']}")
            continue
        text = (f"chain {chain['index']}: {chain['in']} -> {chain['out']}, length {chain['length']}, "
                f"{chain['inversions']} inversions, {'inverting' if chain['inverted'] else 'true'}")
        if chain["boxes"]:
            parts = ", ".join(f"{instance}/{pin} ({box['length']})" for instance, pin, box in chain["boxes"])
            text += f", {len(chain['flops'])} flops here and the rest through {parts}"
        if chain["domains"]:
            text += "; clocks " + ", ".join(f"{clock} {count}" for clock, count in sorted(chain["domains"].items()))
        log(text)
        if len(chain["domains"]) > 1:
            log(f"chain {chain['index']}: note: crosses clock domains, so shift hold between them rests on "
                f"the trees' balance")
        if port_index(chain["out"]) != chain["index"]:
            failed = True
            log(f"chain {chain['index']}: FAIL, ends at {chain['out']}, not at its own index")
    return failed


# Place each used spare flop on its chain
# Each chain's ends, length and polarity, then its flops from scan in to scan out
def write_chain_description(path, netlist, chains):
    lines = [f"# Scan chains of {netlist.name}, traced by checks/scan_shift.py from {netlist.path}",
             "# chain scan_in scan_out length inversions output"]
    for chain in chains:
        output = "inverted" if chain["inverted"] else "true"
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {chain['length']} "
                     f"{chain['inversions']} {output}" + (f" error: {chain['error']}" if chain["error"] else ""))
    lines.append("# chain position element (a block's own chain counts as its length in flops)")
    for chain in chains:
        position = 0
        for element, box in chain["order"]:
            position += 1
            if box is None:
                lines.append(f"{chain['index']} {position} {element}")
            else:
                lines.append(f"{chain['index']} {position} {element} block chain of {box['length']} flops")
                position += box["length"] - 1
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    log(f"chain description in {path}")


def report_used_spares(design, chains, spare_flops, used_spares):
    failed = False
    connected = [name for name in spare_flops
                 if any(design.loads.get(design.pins[name].get(pin)) for pin in ("Q", "QN"))]
    for name in used_spares:
        homes = [chain for chain in chains if name in chain["flops"]]
        if not homes:
            failed = True
            log(f"FAIL: used spare flop {name} is on no chain")
            continue
        flops = homes[0]["flops"]
        position = flops.index(name)
        before = flops[position - 1] if position > 0 else homes[0]["in"]
        after = flops[position + 1] if position + 1 < len(flops) else homes[0]["out"]
        log(f"used spare flop {name}: chain {homes[0]['index']}, flop {position + 1} of {len(flops)} here, "
            f"between {before} and {after}")
    unnamed = [name for name in connected if name not in used_spares]
    if unnamed:
        failed = True
        log(f"FAIL: {len(unnamed)} spare flops drive a net but are not named as used, such as {', '.join(unnamed[:3])}")
    idle = [name for name in used_spares if name not in connected]
    if idle:
        failed = True
        log(f"FAIL: {len(idle)} spare flops named as used drive nothing, such as {', '.join(idle[:3])}")
    return failed


# Compare each chain with its reference, less the used spare flops
def compare_chains(design, chains, reference_chains, used_spares):
    failed = False
    reference = {chain["index"]: chain for chain in reference_chains}
    for chain in chains:
        old = reference.get(chain["index"])
        if old is None or old["error"] or chain["error"]:
            failed = True
            log(f"chain {chain['index']}: FAIL, no whole chain to compare in both netlists")
            continue
        added = [name for name in chain["flops"] if name in used_spares]
        turns = sum(design.flop_output(name)[1] for name in added)
        same_flops = [name for name in chain["flops"] if name not in used_spares] == old["flops"]
        same_boxes = [(instance, pin) for instance, pin, _ in chain["boxes"]] == \
            [(instance, pin) for instance, pin, _ in old["boxes"]]
        grown = chain["length"] - old["length"]
        turned = chain["inversions"] - old["inversions"]
        text = (f"length {chain['length']} against {old['length']} ({grown:+d}), "
                f"{chain['inversions']} inversions against {old['inversions']} ({turned:+d}), "
                f"{'polarity flipped' if chain['inverted'] != old['inverted'] else 'same polarity'}")
        if added:
            text += f", holds {', '.join(added)}"
        if same_flops and same_boxes and grown == len(added) and turned == turns:
            log(f"chain {chain['index']}: against the reference: {text}")
        else:
            failed = True
            log(f"chain {chain['index']}: FAIL against the reference: {text}, expected {len(added):+d} flops and "
                f"{turns:+d} inversions" + ("" if same_flops and same_boxes else ", and the other flops differ"))
    extra = sorted(set(reference) - {chain["index"] for chain in chains})
    if extra:
        failed = True
        log(f"FAIL: chains {extra} of the reference are missing")
    return failed


def run_simulation(args, work, sim_chains):
    command = args.simulator.format(files=work / "files.f", top="scan_shift_tb")
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    start = time.time()
    with open(work / "sim.log", "w") as out:
        try:
            status = subprocess.run(command, shell=True, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {args.timeout} s; see {work / 'sim.log'}")
    text = (work / "sim.log").read_text(errors="replace")
    log(f"simulation ended with status {status} after {time.time() - start:.1f} s")
    if status != 0 or "scan_shift_tb: done" not in text or not trace.is_file():
        print("\n".join(text.splitlines()[-20:]))
        raise CheckError(f"simulation did not finish; see {work / 'sim.log'}")
    return [line.strip() for line in trace.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and simulate shift through them")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--work", required=True, help="build folder for the bench")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} (an argument file) and {top}, run in the work folder")
    parser.add_argument("--cell-model", nargs="+", required=True, help="cell model files")
    parser.add_argument("--macro-model", nargs="*", default=[], help="behavioural macro models")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="NAME=NETLIST of a hardened block, traced in its own netlist")
    parser.add_argument("--simulate-blocks", action="store_true",
                        help="simulate the blocks' netlists too, so that chains through them run end to end")
    parser.add_argument("--flavour", action="append", default=["_ASAP7_75t_L=_ASAP7_75t_R"],
                        help="SUFFIX=MODELLED for cells that have no model of their own")
    parser.add_argument("--clock", action="append", default=[], help="further clock ports for the shift clock")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--used-spare", action="append", default=[],
                        help="spare flops that a fix has put on a chain, comma separated or repeated")
    parser.add_argument("--reference", help="netlist before the fix, whose chains must match but for the used spares")
    parser.add_argument("--chains-out", help="file for the chain description: each chain's ends, length, "
                        "polarity and its flops in shift order")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=256, help="edges shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flavour_map = [tuple(item.split("=", 1)) for item in args.flavour]
    for path in args.cell_model + args.macro_model + [args.netlist, BENCH] + ([args.reference] if args.reference else []):
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")

    # Read models, blocks and netlist
    start = time.time()
    models = read_models(args.cell_model + args.macro_model)
    log(f"{len(models)} cell and macro models read")
    blocks = load_blocks(args, models, flavour_map)
    for name, block in blocks.items():
        models[name] = block["model"]
    netlist = Netlist(args.netlist)
    design = Design(netlist, models, flavour_map)
    log(f"{netlist.path}: module {netlist.name}, {len(netlist.instances)} instances ({time.time() - start:.1f} s)")
    if design.missing:
        raise CheckError(f"no model for {', '.join(sorted(design.missing))}")

    # Map block chain ends
    boxes = {}
    for instance, model in design.cells.items():
        if model.name in blocks:
            for chain in blocks[model.name]["chains"]:
                boxes[(instance, chain["in"])] = {"out_pin": chain["out"], "length": chain["length"],
                                                  "inverted": chain["inverted"], "inversions": chain["inversions"]}

    # Trace the chains
    chains, used = trace_chains(design, args.scan_in, args.scan_out, boxes)
    problems = check_chain_controls(design, chains, args.scan_enable)
    # Spare flops stand off the chains with every input tied until a fix uses
    # them. A used one, named with --used-spare, is then a chain flop like any other.
    spare_flops = sorted(name for name in design.cells
                         if design.is_scan_flop(name) and name.split("/")[-1].startswith(SPARE_PREFIX))
    used_spares = [name for item in args.used_spare for name in re.split(r"[,\s]+", item) if name]
    unknown = [name for name in used_spares if name not in spare_flops]
    if unknown:
        raise CheckError(f"no spare scan flop named {', '.join(unknown)}")
    kept = [name for name in spare_flops if name not in used_spares]
    spare_chained = [name for name in kept if name in used]
    scan_flops = [name for name in design.cells if design.is_scan_flop(name) and name not in kept]
    other_flops = sorted(name for name, model in design.cells.items()
                         if "CLK" in model.pins and model.function is None and not design.is_scan_flop(name)
                         and "GCLK" not in model.pins)
    log(f"{len(chains)} chains, {len(scan_flops)} scan flops")
    failed = report_chains(chains)
    if args.chains_out:
        write_chain_description(Path(args.chains_out), netlist, chains)
    if used_spares and report_used_spares(design, chains, spare_flops, used_spares):
        failed = True
    log(f"{len(kept)} spare flops left out, {len(spare_chained)} of them on a chain")
    if spare_chained:
        failed = True
        log(f"FAIL: spare flops on a chain, such as {', '.join(spare_chained[:3])}")
    unchained = [name for name in scan_flops if name not in used]
    if unchained:
        failed = True
        log(f"FAIL: {len(unchained)} scan flops in no chain, such as {', '.join(unchained[:3])}")
    if other_flops:
        log(f"{len(other_flops)} flops without scan: {', '.join(other_flops[:6])}")
    for problem in problems[:10]:
        log(problem)
    if problems:
        failed = True
        log(f"FAIL: {len(problems)} chain flops with a wrong scan enable")

    # Compare the chains with the netlist before the fix
    if args.reference:
        reference = Design(Netlist(args.reference), models, flavour_map)
        if reference.missing:
            raise CheckError(f"{args.reference}: no model for {', '.join(sorted(reference.missing))}")
        reference_chains, _ = trace_chains(reference, args.scan_in, args.scan_out, boxes)
        if compare_chains(design, chains, reference_chains, used_spares):
            failed = True

    # Collect clock ports
    sources = {clock_source(design, name) for name in scan_flops + other_flops}
    strays = sorted(source for source in sources if source not in netlist.ports)
    if strays:
        failed = True
        log(f"FAIL: flops clocked from {', '.join(strays[:4])}, which no clock port drives")
    clocks = sorted((sources - set(strays)) | set(args.clock))
    log(f"clocks on the shift clock: {', '.join(clocks)}")

    # Shift the chains that end here
    # A broken chain is shifted too, to show where its data goes.
    sim_chains = []
    for chain in chains:
        if chain["boxes"] and not args.simulate_blocks:
            continue
        if chain["error"]:
            chain["out"] = bit_name(args.scan_out, chain["index"])
            if chain["out"] not in netlist.ports:
                continue
        sim_chains.append(chain)
    if not sim_chains:
        raise CheckError("no chain to simulate")
    cycles = max(chain["length"] for chain in sim_chains) + args.extra
    patterns = write_patterns(work, sim_chains, cycles, args.seed)
    write_setup(work, sim_chains, cycles, args.period_ns)
    write_wrapper(args, work, netlist, sim_chains, clocks)
    write_sources(args, work, [design] + [Design(block["netlist"], models, flavour_map)
                                          for block in blocks.values()], blocks)
    log(f"simulating {len(sim_chains)} chains for {cycles} edges at {args.period_ns} ns")
    rows = run_simulation(args, work, sim_chains)
    if judge(sim_chains, patterns, rows):
        failed = True
    for chain in chains:
        if chain["error"]:
            log(f"chain {chain['index']}: FAIL, broken in the trace")

    # Report two-part chains
    if not args.simulate_blocks:
        for chain in chains:
            if chain["boxes"] and not chain["error"]:
                parts = ", ".join(f"{instance}/{pin}" for instance, pin, _ in chain["boxes"])
                log(f"chain {chain['index']}: traced here through {parts}; the block's own run "
                    f"simulates the part inside it")

    log("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"ERROR: {error}")
        log("FAIL")
        sys.exit(1)
