#!/usr/bin/env python3
"""Copy a placed DEF with one planted fault, as a bad input for a layout check.

Usage:
  def_faults.py drop-cluster --net TIE_NET IN.def OUT.def
      every cell with a pin on a spare cluster's tie net goes, with the net and any net
      left without pins (a TIEHI's net)
  def_faults.py clock-spare --flop NAME --clock NET IN.def OUT.def
      the flop's CLK pin moves from its net to the clock net; its other pins stay
"""
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def sections(text, name):
    """Start and end offsets of a section's statements (after its header line, before END)."""
    header = re.search(r"^%s\s+(\d+)\s*;[^\n]*\n" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if header is None or end is None:
        sys.exit(f"def_faults: no {name} section")
    return header, end


def statements(body):
    """Each '- name ... ;' statement of a section with its text."""
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)[^;]*;[^\n]*\n", body, re.M | re.S):
        found.append((match.group(1), match.group(0)))
    return found


def rewrite(text, name, keep, edit=None):
    """Section NAME with the statements that keep() accepts, each passed through edit()."""
    header, end = sections(text, name)
    body = text[header.end():end.start()]
    kept = []
    for item, statement in statements(body):
        if keep(item, statement):
            kept.append(edit(item, statement) if edit else statement)
    head = re.sub(r"\d+", str(len(kept)), header.group(0), count=1)
    return text[:header.start()] + head + "".join(kept) + text[end.start():]


def net_pins(text):
    header, end = sections(text, "NETS")
    return {item: PIN.findall(statement) for item, statement in statements(text[header.end():end.start()])}


def drop_cluster(args, text):
    nets = net_pins(text)
    if args.net not in nets:
        sys.exit(f"def_faults: no net {args.net}")
    cells = {inst for inst, _ in nets[args.net] if inst != "PIN"}
    if not cells:
        sys.exit(f"def_faults: net {args.net} has no cells")
    # Nets left without a pin once the cluster's cells are gone
    empty = {net for net, pins in nets.items()
             if net == args.net or (pins and all(inst in cells for inst, _ in pins))}

    def strip(item, statement):
        return PIN.sub(lambda pin: "" if pin.group(1) in cells else pin.group(0), statement)

    text = rewrite(text, "COMPONENTS", lambda item, _: item not in cells)
    text = rewrite(text, "NETS", lambda item, _: item not in empty, strip)
    print(f"dropped {len(cells)} cells on {args.net} and {len(empty)} nets: {' '.join(sorted(empty))}")
    return text


def clock_spare(args, text):
    nets = net_pins(text)
    if args.clock not in nets:
        sys.exit(f"def_faults: no net {args.clock}")
    held = [net for net, pins in nets.items() if (args.flop, "CLK") in pins]
    if len(held) != 1:
        sys.exit(f"def_faults: {args.flop} CLK is on {len(held)} nets")
    pin = re.compile(r"\(\s*%s\s+CLK\s*\)\s?" % re.escape(args.flop))

    def move(item, statement):
        if item == held[0]:
            return pin.sub("", statement, count=1)
        if item == args.clock:
            return re.sub(r"^(\s*-\s+\S+)", r"\1 ( %s CLK )" % args.flop.replace("\\", "\\\\"), statement, count=1)
        return statement

    text = rewrite(text, "NETS", lambda item, _: True, move)
    print(f"{args.flop} CLK moved from {held[0]} to {args.clock}; its other pins stay")
    return text


def main():
    parser = argparse.ArgumentParser(description="plant a fault in a DEF copy")
    parser.add_argument("fault", choices=["drop-cluster", "clock-spare"])
    parser.add_argument("--net")
    parser.add_argument("--flop")
    parser.add_argument("--clock")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    if args.fault == "drop-cluster":
        if not args.net:
            sys.exit("def_faults: drop-cluster needs --net")
        text = drop_cluster(args, text)
    else:
        if not args.flop or not args.clock:
            sys.exit("def_faults: clock-spare needs --flop and --clock")
        text = clock_spare(args, text)
    with open(args.copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
