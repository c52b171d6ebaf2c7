#!/usr/bin/env python3
"""Trace each scan chain from scan_in to scan_out, through partitions read from further files.

Usage: scan_chains.py --top MODULE --out EXPECTED.txt NETLIST.v [PARTITION.v...]

Every scan flop of the hierarchy (the top module and each partition instance) must then be on
a chain, save the spares: a flop whose clock pin is on a net driven by a tie-low cell is a
spare by its connection, whatever its name. A spare flop that a fix clocks must also be
stitched, so a scan flop off the chains that is not a spare by that rule fails, by name.
"""
import argparse
import sys

from netlist_reader import (Connectivity, Netlist, INVERTING_CELLS, LATCH_CELLS, PASS_CELLS,
                            SCAN_FLOPS, TIE_LOW_CELLS)

SEARCH_DEPTH = 12


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.connectivity = {}
        self.partition_cache = {}

    def connect(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.netlist.modules)
        return self.connectivity[module.name]

    def terminals(self, module, net, depth=0):
        """Scan stops reachable from a net through buffers, inverters and latches."""
        conn = self.connect(module)
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, 0, []))
        for instance, pin, index in conn.loads.get(net, []):
            if SCAN_FLOPS.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, 0, []))
            elif instance.cell in self.netlist.modules and pin == "scan_in":
                found.append(("partition", instance, index, []))
            elif depth < SEARCH_DEPTH and (PASS_CELLS.match(instance.cell) or
                                           (LATCH_CELLS.match(instance.cell) and pin == "D")):
                if pin not in ("A", "D"):
                    continue
                output = instance.bit("Y") if "Y" in instance.pins else instance.bit("Q")
                if output is None:
                    continue
                flip = 1 if INVERTING_CELLS.match(instance.cell) else 0
                for kind, target, bit, path in self.terminals(module, conn.net(output), depth + 1):
                    found.append((kind, target, bit, [(instance, flip)] + path))
        return found

    def trace(self, module, start_bit):
        conn = self.connect(module)
        net = conn.net(start_bit)
        flops = []
        inversions = 0
        while True:
            stops = self.terminals(module, net)
            if not stops:
                raise ChainError(f"{module.name}: chain from {start_bit} ends at net {net} after "
                                 f"{len(flops)} flops")
            if len(stops) > 1:
                names = ", ".join(_stop_name(stop) for stop in stops)
                raise ChainError(f"{module.name}: chain from {start_bit} forks at net {net}: {names}")
            kind, target, bit, path = stops[0]
            inversions += sum(flip for _, flip in path)
            if kind == "port":
                return flops, inversions, int(target.split("[")[1].rstrip("]"))
            if kind == "flop":
                if target in flops:
                    raise ChainError(f"{module.name}: chain from {start_bit} loops at {target.name}")
                flops.append(target)
                inversions += 1
                output = target.bit("QN")
                if output is None:
                    raise ChainError(f"{module.name}: scan flop {target.name} drives nothing")
                net = conn.net(output)
                continue
            sub = self.netlist.modules[target.cell]
            inner, inner_inversions, out_bit = self.partition(sub, bit)
            flops.extend(f"{target.name}/{name}" for name in inner)
            inversions += inner_inversions
            outputs = target.pins.get("scan_out")
            if not outputs:
                raise ChainError(f"{target.name} has no scan_out connection")
            net = conn.net(outputs[len(outputs) - 1 - out_bit])

    def partition(self, module, bit):
        key = (module.name, bit)
        if key not in self.partition_cache:
            flops, inversions, out_bit = self.trace(module, f"scan_in[{bit}]")
            self.partition_cache[key] = ([flop.name for flop in flops], inversions, out_bit)
        return self.partition_cache[key]


    def scan_flops(self, module, prefix=""):
        """Every scan flop of a module and the modules below it, by hierarchical name, with
        whether it is a spare (clock pin on a net driven by a tie-low cell), and the partition
        instance it lies in ("" for the module itself)."""
        conn = self.connect(module)
        found = []
        for instance in module.instances.values():
            if instance.cell in self.netlist.modules:
                inner = self.scan_flops(self.netlist.modules[instance.cell], f"{prefix}{instance.name}/")
                found.extend((name, spare, where or f"{prefix}{instance.name}")
                             for name, spare, where in inner)
            elif SCAN_FLOPS.match(instance.cell):
                found.append((f"{prefix}{instance.name}", self.tie_low_clock(conn, instance), ""))
        return found

    @staticmethod
    def tie_low_clock(conn, instance):
        clock = instance.bit("CLK")
        if clock is None:
            return False
        drivers = conn.drivers.get(conn.net(clock), [])
        return len(drivers) == 1 and bool(TIE_LOW_CELLS.match(drivers[0][0].cell))


def _stop_name(stop):
    kind, target, bit, _ = stop
    if kind == "port":
        return target
    if kind == "partition":
        return f"{target.name}/scan_in[{bit}]"
    return target.name


def _name(flop):
    return flop if isinstance(flop, str) else flop.name


def main():
    parser = argparse.ArgumentParser(description="trace scan chains")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    netlist = Netlist()
    for path in args.netlists:
        netlist.read(path)
    if args.top not in netlist.modules:
        sys.exit(f"scan_chains: module {args.top} not found")
    top = netlist.modules[args.top]
    if "scan_in" not in top.direction or "scan_out" not in top.direction:
        sys.exit(f"scan_chains: {args.top} has no scan_in or scan_out port")

    tracer = Tracer(netlist)
    chains = len(top.port_bits("scan_in"))
    lines = []
    failed = False
    on_chains = set()
    for chain in range(chains):
        try:
            flops, inversions, out_bit = tracer.trace(top, f"scan_in[{chain}]")
        except ChainError as error:
            print(f"SCAN TRACE FAIL chain {chain}: {error}")
            failed = True
            continue
        if out_bit != chain:
            print(f"SCAN TRACE FAIL chain {chain}: ends at scan_out[{out_bit}]")
            failed = True
            continue
        if not flops:
            print(f"SCAN TRACE FAIL chain {chain}: no flops")
            failed = True
            continue
        print(f"chain {chain} length {len(flops)} inversions {inversions % 2} "
              f"first {_name(flops[0])} last {_name(flops[-1])}")
        lines.append(f"{chain} {len(flops)} {inversions % 2}")
        on_chains.update(_name(flop) for flop in flops)

    # Every scan flop of the hierarchy is on a chain or a spare by its tie-low clock
    levels = {}
    off_chains = []
    for name, spare, where in tracer.scan_flops(top):
        level = levels.setdefault(where or args.top, {"flops": 0, "chained": 0, "spares": 0})
        level["flops"] += 1
        if name in on_chains:
            level["chained"] += 1
        elif spare:
            level["spares"] += 1
        else:
            off_chains.append(name)
    for level, counts in levels.items():
        print(f"scan flops {level}: {counts['flops']}, {counts['chained']} on chains, "
              f"{counts['spares']} spares left out (clock on a tie-low net)")
    for name in off_chains[:20]:
        print(f"SCAN TRACE FAIL flop {name}: not on a chain and not a spare (its clock is not on a tie-low net)")
    if off_chains:
        print(f"SCAN TRACE FAIL: {len(off_chains)} scan flops neither on a chain nor spares")
        failed = True
    if failed:
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
