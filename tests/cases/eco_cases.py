#!/usr/bin/env python3
# Bad copies of the ECO top for its checks

import argparse
import re
import sys
from pathlib import Path

SPARE_GROUP = re.compile(r"^(spare_.+_\d+)_[a-z0-9]+_\d+$")


def log(text):
    print(f"eco_cases: {text}", flush=True)


def stop(text):
    log(f"ERROR: {text}")
    sys.exit(1)


def tie_net(instance):
    match = SPARE_GROUP.match(instance)
    if not match:
        stop(f"{instance} is not a spare cell of a group")
    return f"{match.group(1)}_lo"


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


# Hang one pin of a netlist instance on another net
def netlist_case(args):
    text = Path(args.source).read_text()
    instance, pin = args.pin.split("/")
    statement = re.search(rf"^ (\w+) \\?{re.escape(instance)} +\(", text, re.M)
    if not statement:
        stop(f"no instance {instance} in {args.source}")
    end = text.index(";", statement.end())
    body = text[statement.start(): end]
    if args.to == "tie":
        net = tie_net(instance)
        if not re.search(rf"^\s*wire {re.escape(net)};", text, re.M):
            stop(f"no tie net {net} in {args.source}")
    elif args.to == "open":
        net = "eco_case_open"
    else:
        net = args.to
    changed, count = re.subn(rf"\.{re.escape(pin)}\([^)]*\)", f".{pin}({net})", body)
    if count != 1:
        stop(f"{instance} has no {pin} connection")
    old = re.search(rf"\.{re.escape(pin)}\(([^)]*)\)", body).group(1)
    text = text[: statement.start()] + changed + text[end:]
    if args.to == "open":
        header_end = text.index(";", text.index("module ")) + 1
        text = text[:header_end] + f"\n wire {net};" + text[header_end:]
    write(args.output, text)
    log(f"{args.output}: {instance}/{pin} moved from {old} to {net}")


# Move one pin of a DEF from its net to another
def def_case(args):
    text = Path(args.source).read_text()
    instance, pin = args.pin.split("/")
    start = re.search(r"^NETS \d+ ;", text, re.M)
    stop_at = re.search(r"^END NETS", text, re.M)
    if not (start and stop_at):
        stop(f"no NETS section in {args.source}")
    section = text[start.end(): stop_at.start()]
    token = f" ( {instance} {pin} )"
    if section.count(token) != 1:
        stop(f"{instance} {pin} is on {section.count(token)} nets, not one")
    position = section.index(token)
    owner = re.findall(r"^\s*- (\S+)", section[:position], re.M)[-1]
    section = section[:position] + section[position + len(token):]
    net = tie_net(instance) if args.to == "tie" else args.to
    heads = list(re.finditer(rf"^\s*- {re.escape(net)}(?= )", section, re.M))
    if len(heads) != 1:
        stop(f"net {net} found {len(heads)} times")
    section = section[: heads[0].end()] + token + section[heads[0].end():]
    write(args.output, text[: start.end()] + section + text[stop_at.start():])
    log(f"{args.output}: {instance} {pin} moved from {owner} to {net}")


# Take the reset branch off one register
def rtl_case(args):
    text = Path(args.source).read_text()
    pattern = re.compile(rf"if \(!\w+\) begin\s*{re.escape(args.register)} <= [^;]+;\s*end else if", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        stop(f"{len(found)} reset branches of {args.register} in {args.source}, not one")
    write(args.output, pattern.sub("if", text))
    log(f"{args.output}: {args.register} of {args.source} has no reset")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of an ECO netlist, DEF or RTL source")
    kinds = parser.add_subparsers(dest="kind", required=True)
    for kind, action in (("netlist", netlist_case), ("def", def_case)):
        sub = kinds.add_parser(kind)
        sub.add_argument("source")
        sub.add_argument("output")
        sub.add_argument("--pin", required=True, help="INSTANCE/PIN to move")
        sub.add_argument("--to", required=True,
                         help="net name, 'tie' for the group's tie net" + (", or 'open'" if kind == "netlist" else ""))
        sub.set_defaults(action=action)
    sub = kinds.add_parser("rtl")
    sub.add_argument("source")
    sub.add_argument("output")
    sub.add_argument("--register", required=True)
    sub.set_defaults(action=rtl_case)
    args = parser.parse_args()
    if not Path(args.source).is_file():
        stop(f"missing {args.source}")
    args.action(args)


if __name__ == "__main__":
    main()
