#!/usr/bin/env python3
"""Ties the scan enable of the middle flop of one chain low, so that the chain loses its pattern there.

Usage: break_scan_chain.py NETLIST OUTPUT [CHAIN]
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    drivers, cells, _, _ = scan_chains.read_netlist(netlist)
    flops, _ = scan_chains.trace(chain, drivers, cells)
    victim = flops[len(flops) // 2]

    with open(netlist) as handle:
        text = handle.read()
    start = text.index(" " + victim + " ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"break_scan_chain: no single SE pin on {victim}")
    with open(output, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"break_scan_chain: chain {chain}, flop {len(flops) // 2 + 1} of {len(flops)} ({victim}) has SE tied low")


if __name__ == "__main__":
    main()
