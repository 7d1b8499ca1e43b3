#!/usr/bin/env python3
# Output paths from register to pin

import argparse
import re
import sys
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def log(message):
    print(f"check_output_path: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Trace output ports back to their registers")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--ports", required=True, help="regular expression of the output port names")
    args = parser.parse_args()

    # Read every instance and the net on each of its pins
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    drivers = {}
    inputs = {}
    count = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        count += 1
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name.strip(), pins)
        inputs[name.strip()] = pins
    log(f"{count} instances read from {path}")

    # Collect the output ports that match, bit by bit
    ports = []
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        _, high, low, name = match.groups()
        if not re.fullmatch(args.ports, name):
            continue
        if high is None:
            ports.append(name)
        else:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    if not ports:
        fail(f"no output port matches {args.ports}")
    log(f"{len(ports)} output bits match {args.ports}")

    # Walk back from each pin through buffers and inverters
    shapes = {}
    bad = []
    for port in ports:
        net = port
        chain = []
        while True:
            if net not in drivers:
                bad.append(f"{port}: net {net} has no driver")
                break
            cell, name, pins = drivers[net]
            if REGISTER.match(cell):
                chain.append(cell.split("_")[0])
                break
            if not REPEATER.match(cell):
                bad.append(f"{port}: {cell} {name} lies between the register and the pin")
                break
            chain.append(cell.split("_")[0])
            net = pins.get("A")
            if net is None:
                bad.append(f"{port}: {cell} {name} has no input A")
                break
        if len(chain) and REGISTER.match(chain[-1]):
            shape = " <- ".join(chain)
            shapes[shape] = shapes.get(shape, 0) + 1

    # Report the shapes found and any other cell
    for shape, number in sorted(shapes.items(), key=lambda item: -item[1]):
        log(f"{number} bits: pin <- {shape}")
    if bad:
        for line in bad[:20]:
            log(line)
        fail(f"{len(bad)} of {len(ports)} output bits pass a cell other than a buffer or inverter")
    log(f"PASS: every one of {len(ports)} output bits comes from a register through buffers and inverters only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
