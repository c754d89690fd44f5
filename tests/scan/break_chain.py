#!/usr/bin/env python3
# ----------------------------------------------------------------
# break_chain.py    Bad netlists for the scan shift check
# ----------------------------------------------------------------
#
# Usage:
#   break_chain.py swap NETLIST ORDER OUT CHAIN POS_A POS_B
#       the scan inputs (SCD) of the flip-flops at two positions of one
#       chain exchange their nets, so the chain skips POS_B - POS_A
#       flip-flops and the skipped ones form a loop
#   break_chain.py cut NETLIST ORDER OUT CHAIN POS
#       the scan input of the flip-flop at POS is tied low
#
# ORDER is chain_order.txt from write_netlist.tcl. Prints what it changed.

import re
import sys


def verilog_name(db_name):
    """Name of an instance in the written netlist, without escape."""
    return db_name.replace("\\", "")


def load_order(path):
    order = {}
    for line in open(path):
        chain, pos, name = line.split(maxsplit=2)
        order[(int(chain), int(pos))] = verilog_name(name.strip())
    return order


def scd_span(text, inst):
    """Start and end of the net inside .SCD(...) of instance inst."""
    head = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(inst) + r"\s+\(", re.M)
    found = head.search(text)
    if not found:
        sys.exit(f"FAIL instance {inst} not found")
    end = text.index(");", found.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)")
    match = pin.search(text, found.end(), end)
    if not match:
        sys.exit(f"FAIL instance {inst} has no SCD connection")
    return match.start(1), match.end(1)


def main():
    mode, netlist, order_file, out = sys.argv[1:5]
    args = [int(a) for a in sys.argv[5:]]
    text = open(netlist).read()
    order = load_order(order_file)

    if mode == "swap":
        chain, pos_a, pos_b = args
        inst_a = order[(chain, pos_a)]
        inst_b = order[(chain, pos_b)]
        a0, a1 = scd_span(text, inst_a)
        b0, b1 = scd_span(text, inst_b)
        net_a, net_b = text[a0:a1], text[b0:b1]
        first, second = sorted([(a0, a1, net_b), (b0, b1, net_a)])
        text = (text[:first[0]] + first[2] + text[first[1]:second[0]]
                + second[2] + text[second[1]:])
        print(f"chain {chain}: SCD of {inst_a} (position {pos_a}) and {inst_b} "
              f"(position {pos_b}) swapped: {net_a.strip()} <-> {net_b.strip()}")
    elif mode == "cut":
        chain, pos = args
        inst = order[(chain, pos)]
        a0, a1 = scd_span(text, inst)
        net = text[a0:a1]
        text = text[:a0] + "1'b0" + text[a1:]
        print(f"chain {chain}: SCD of {inst} (position {pos}) cut from {net.strip()} and tied low")
    else:
        sys.exit(f"FAIL unknown mode {mode}")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
