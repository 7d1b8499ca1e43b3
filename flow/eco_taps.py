#!/usr/bin/env python3
# Tap nets of the post pause ECO

import argparse
import gzip
import math
import re
import sys
from collections import deque
from pathlib import Path

import numpy as np

WORDS = 32
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC)")
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def log(text):
    print(f"eco_taps: {text}", flush=True)


class TapError(Exception):
    pass


# Read the output functions of the combinational cells
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if SEQUENTIAL.match(cell) or cell in functions:
                continue
            depth, index = 1, match.end()
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = head[:head.find("timing")] if "timing" in head else head
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", head)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"p['\1']", expression).strip()
                    outputs[pin.group(1)] = compile(expression, cell, "eval")
            if outputs:
                functions[cell] = outputs
    if not functions:
        raise TapError("no cell functions read")
    return functions


# Read the flat netlist: instances, pins and input ports
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.find(");") + 2:]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        cells.append((master, name.lstrip("\\"), pins))
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1):
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            inputs += [f"{match.group(4)}[{bit}]" for bit in range(low, high + 1)]
        else:
            inputs.append(match.group(4))
    if not cells or not inputs:
        raise TapError(f"{path}: no cells or no inputs read")
    return cells, inputs


# Read the placed origin of every instance
def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise TapError(f"{path}: no placed instances")
    return places


class Simulation:
    """Random patterns through the netlist's logic, 64 a word."""

    def __init__(self, cells, inputs, functions, seed):
        self.random = np.random.default_rng(seed)
        self.signals = {}
        self.state = {}
        self.driver = {}
        self.source = {}
        for port in inputs:
            self.signals[port] = self.word()
        for bus in ("axi_awaddr", "axi_araddr"):
            for bit, plane in enumerate(self.addresses()):
                self.signals[f"{bus}[{bit}]"] = plane
        self.signals["scan_en"] = np.zeros(WORDS, dtype=np.uint64)
        held = self.addresses()
        logic = []
        for master, name, pins in cells:
            if master in functions:
                logic.append((master, name, pins))
                for pin in functions[master]:
                    if pin in pins:
                        self.driver[pins[pin]] = (master, name)
            elif master.startswith("TIELO") or master.startswith("TIEHI"):
                value = np.zeros(WORDS, dtype=np.uint64) if master.startswith("TIELO") else np.full(WORDS, ONES)
                for net in pins.values():
                    self.signals[net] = value
            else:
                register = re.sub(r"\$.*", "", name)
                address = re.match(r"u_regfile\.aw_addr_q\[(\d+)\]$", register)
                value = held[int(address.group(1))] if address else self.word()
                self.state[register] = value
                for pin, net in pins.items():
                    if pin == "QN":
                        self.signals[net] = ~value
                        self.source[net] = (master, name)
                    elif pin == "Q":
                        self.signals[net] = value
                        self.source[net] = (master, name)
        self.evaluate(logic, functions)
        self.source.update(self.driver)

    def word(self):
        return self.random.integers(0, 2**64, size=WORDS, dtype=np.uint64, endpoint=False)

    # Addresses mostly in the register map, so that its decodes are exercised
    def addresses(self):
        count = WORDS * 64
        value = np.where(self.random.random(count) < 0.75, self.random.integers(0, 0x14, size=count) * 4,
                         self.random.integers(0, 4096, size=count))
        value = np.where(self.random.random(count) < 0.9, value, value | self.random.integers(0, 4, size=count))
        planes = []
        weights = np.arange(64, dtype=np.uint64)
        for bit in range(12):
            bits = ((value >> bit) & 1).astype(np.uint64).reshape(WORDS, 64)
            planes.append(np.bitwise_or.reduce(bits << weights, axis=1))
        return planes

    def evaluate(self, logic, functions):
        waiting = {}
        users = {}
        for master, name, pins in logic:
            inputs = [net for pin, net in pins.items() if pin not in functions[master]]
            for net in inputs:
                if net in self.driver:
                    self.signals.pop(net, None)
                    users.setdefault(net, []).append(name)
                elif net not in self.signals:
                    self.signals[net] = self.word()
            waiting[name] = sum(1 for net in inputs if net in self.driver)
        by_name = {entry[1]: entry for entry in logic}
        queue = deque(name for name, count in waiting.items() if count == 0)
        done = 0
        while queue:
            master, name, pins = by_name[queue.popleft()]
            values = {pin: self.signals[net] for pin, net in pins.items() if pin not in functions[master]}
            for pin, code in functions[master].items():
                if pin in pins:
                    net = pins[pin]
                    self.signals[net] = eval(code, {"p": values})
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            queue.append(user)
            done += 1
        if done != len(logic):
            raise TapError(f"{len(logic) - done} cells left unevaluated (a loop or an unread pin)")
        log(f"{done} logic cells and {len(self.state)} registers and blocks, {WORDS * 64} patterns")

    def register(self, name):
        if name not in self.state:
            raise TapError(f"register {name} not found")
        return self.state[name]

    def port(self, name):
        if name not in self.signals:
            raise TapError(f"port {name} not found")
        return self.signals[name]


# The functions that the ECO taps, from the release 1.4 register file
def targets(sim):
    reg, port = sim.register, sim.port
    running = reg("u_ctl_reset_sync.stage2_q")
    held_address = reg("u_regfile.aw_held_q")
    held_data = reg("u_regfile.w_held_q")
    address_fire = port("axi_awvalid") & reg("u_regfile.awready_q") & running
    data_fire = port("axi_wvalid") & reg("u_regfile.wready_q") & running
    write_address = [(held_address & reg(f"u_regfile.aw_addr_q[{bit}]")) | (~held_address & port(f"axi_awaddr[{bit}]"))
                     for bit in range(12)]
    control = ~write_address[0] & ~write_address[1]
    for bit in range(2, 12):
        control &= write_address[bit] if bit == 3 else ~write_address[bit]
    read = [port(f"axi_araddr[{bit}]") for bit in range(12)]
    upper_zero = ~read[4]
    for bit in range(5, 12):
        upper_zero &= ~read[bit]
    return {
        "write_go": (address_fire | held_address) & (data_fire | held_data),
        "write_control": control,
        "write_strobe0": (held_data & reg("u_regfile.w_strb_q[0]")) | (~held_data & port("axi_wstrb[0]")),
        "data1_held_enable": held_data & running,
        "data1_held": reg("u_regfile.w_data_q[1]"),
        "data1_port": port("axi_wdata[1]"),
        "data1_port_enable": ~held_data & running,
        "control_reset": ~running,
        "read_valid": port("axi_arvalid"),
        "read_ready": ~reg("u_regfile.rvalid_q") & running,
        "read_upper_zero": upper_zero,
        "read_aligned_n": ~(~read[0] & ~read[1] & running),
        "read_address2": read[2],
        "read_address3_n": ~read[3],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--group", action="append", required=True,
                        help="ROLE_PREFIX=GROUP: the spare group (such as axi_02) whose cells load these taps")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    cells, inputs = read_netlist(args.netlist)
    places = read_places(args.def_file)
    sim = Simulation(cells, inputs, functions, args.seed)
    wanted = targets(sim)

    # Index every net by its signature
    index = {}
    for net, value in sim.signals.items():
        index.setdefault(value.tobytes(), []).append(net)

    # Centre of each named spare group
    groups = {}
    for entry in args.group:
        prefix, group = entry.split("=")
        members = [xy for name, xy in places.items() if name.startswith(f"{args.spare_prefix}{group}_")]
        if not members:
            raise TapError(f"spare group {group} not found")
        groups[prefix] = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        log(f"{prefix} taps load group {group} at ({groups[prefix][0]:.1f}, {groups[prefix][1]:.1f})")

    # Pick the candidate whose driver stands nearest the spare group
    chosen = {}
    lines = ["# Tap nets found by function in the routed netlist", ""]
    for role, value in wanted.items():
        if not value.any() or not (~value).any():
            raise TapError(f"{role}: the patterns never set or never clear it")
        candidates = [net for net in index.get(value.tobytes(), []) if net in sim.source]
        if not candidates:
            raise TapError(f"{role}: no driven net has this function")
        prefix = next((p for p in groups if role.startswith(p)), None)
        if prefix is None:
            raise TapError(f"{role}: no spare group given for it")
        gx, gy = groups[prefix]
        ranked = []
        for net in candidates:
            master, name = sim.source[net]
            if name not in places:
                raise TapError(f"{role}: driver {name} of {net} has no place")
            x, y = places[name]
            ranked.append((math.hypot(x - gx, y - gy), net, name, master))
        ranked.sort()
        distance, net, name, master = ranked[0]
        chosen[role] = net
        lines.append(f"{role}: {net} from {name} ({master}), {distance:.1f} um from the group; "
                     f"{len(ranked)} candidate(s): " + ", ".join(f"{c[1]} {c[0]:.1f} um" for c in ranked))
        log(lines[-1])
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_taps.py from the routed release 1.4 netlist\n")
        for role, net in chosen.items():
            out.write(f"set eco_tap({role}) {{{net}}}\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except TapError as error:
        log(f"FAIL {error}")
        sys.exit(1)
