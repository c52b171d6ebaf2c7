#!/usr/bin/env python3
"""Copy a netlist with one planted fault, as a bad input for a sign-off check.

Usage:
  netlist_faults.py cut-chain --top MODULE --chain N --position K IN.v OUT.v
  netlist_faults.py drop-reset --top MODULE --port NAME IN.v OUT.v
  netlist_faults.py clock-spare --top MODULE --flop NAME IN.v OUT.v
"""
import argparse
import re
import sys

from netlist_reader import Connectivity, Netlist, FLOPS, PASS_CELLS
from scan_chains import ChainError, Tracer

CLOCK_GATES = re.compile(r"^ICG")


def replace_pin(text, instance, pin, value):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    match = pattern.search(statement)
    if match is None:
        sys.exit(f"netlist_faults: no pin {pin} on {instance.name}")
    edited = statement[:match.start(1)] + value + statement[match.end(1):]
    return text[:instance.start] + edited + text[instance.end:]


def cut_chain(args, netlist, module):
    try:
        flops, _, _ = Tracer(netlist).trace(module, f"scan_in[{args.chain}]")
    except ChainError as error:
        sys.exit(f"netlist_faults: {error}")
    if not 1 <= args.position <= len(flops):
        sys.exit(f"netlist_faults: chain {args.chain} has {len(flops)} flops")
    flop = flops[args.position - 1]
    if isinstance(flop, str):
        sys.exit("netlist_faults: the flop lies inside a partition; cut the partition's netlist")
    print(f"cut chain {args.chain} before flop {args.position} of {len(flops)}: {flop.name} SI tied low")
    return replace_pin(module.text, flop, "SI", "1'b0")


def drop_reset(args, netlist, module):
    conn = Connectivity(module, netlist.modules)
    if args.port not in module.direction:
        sys.exit(f"netlist_faults: {module.name} has no port {args.port}")
    net = conn.nets_of_port(args.port)[-1]
    for _ in range(16):
        drivers = conn.drivers.get(net, [])
        if len(drivers) != 1:
            sys.exit(f"netlist_faults: net {net} has {len(drivers)} drivers")
        instance = drivers[0][0]
        if FLOPS.match(instance.cell):
            print(f"register {instance.name} ({instance.cell}) drives {args.port}: D tied to X")
            return replace_pin(module.text, instance, "D", "1'bx")
        if not PASS_CELLS.match(instance.cell):
            sys.exit(f"netlist_faults: {args.port} is driven by {instance.cell} {instance.name}, not a register")
        net = conn.net(instance.bit("A"))
    sys.exit(f"netlist_faults: no register found behind {args.port}")


def clock_spare(args, netlist, module):
    """A spare flop taken into use by a fix that clocks it from a gated leaf (the output net of
    the first clock gate that is not a spare) and leaves SI and SE on its tie net"""
    conn = Connectivity(module, netlist.modules)
    flop = module.instances.get(args.flop)
    if flop is None:
        sys.exit(f"netlist_faults: {module.name} has no instance {args.flop}")
    if not Tracer.tie_low_clock(conn, flop):
        sys.exit(f"netlist_faults: {args.flop} is not a spare: its clock is not on a tie-low net")
    for gate in module.instances.values():
        if not CLOCK_GATES.match(gate.cell) or Tracer.tie_low_clock(conn, gate):
            continue
        leaf = gate.bit("GCLK")
        if leaf is None:
            continue
        print(f"spare flop {flop.name} clocked from {leaf}, the leaf of clock gate {gate.name}; "
              f"SI and SE stay on {flop.bit('SI')}")
        return replace_pin(module.text, flop, "CLK", leaf)
    sys.exit(f"netlist_faults: {module.name} has no clock gate that is not a spare")


def main():
    parser = argparse.ArgumentParser(description="plant a fault in a netlist copy")
    parser.add_argument("fault", choices=["cut-chain", "drop-reset", "clock-spare"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=1)
    parser.add_argument("--port")
    parser.add_argument("--flop")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    netlist = Netlist().read(args.source)
    module = netlist.modules.get(args.top)
    if module is None:
        sys.exit(f"netlist_faults: no module {args.top} in {args.source}")
    if args.fault == "cut-chain":
        text = cut_chain(args, netlist, module)
    elif args.fault == "clock-spare":
        if not args.flop:
            sys.exit("netlist_faults: clock-spare needs --flop")
        text = clock_spare(args, netlist, module)
    else:
        if not args.port:
            sys.exit("netlist_faults: drop-reset needs --port")
        text = drop_reset(args, netlist, module)
    with open(args.copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
