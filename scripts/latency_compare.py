#!/usr/bin/env python3
"""Compares the latency figures of the testbench's latency run on the RTL and on a netlist.

Usage: latency_compare.py RTL_LOG NETLIST_LOG
Exits with 1 when a run did not pass, a figure is missing, over its limit, or differs between the two.
"""
import re
import sys

# Limits of the specification, in core cycles
LIMITS = {"nak_turnaround_cycles": 14, "replay_start_cycles": 18}


def read_run(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, str(error)
    # The simulator's own closing lines start with "- ".
    lines = [line for line in lines if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        return None, f"{path}: the run did not end with BENCH PASS"
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return figures, ""


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    runs = {}
    for name, path in (("RTL", sys.argv[1]), ("netlist", sys.argv[2])):
        figures, problem = read_run(path)
        if figures is None:
            print(f"FAIL latency: {problem}")
            return 1
        runs[name] = figures

    failures = 0
    for figure, limit in LIMITS.items():
        rtl = runs["RTL"].get(figure)
        netlist = runs["netlist"].get(figure)
        ok = rtl is not None and netlist is not None and netlist == rtl and netlist <= limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} latency {figure}: RTL {rtl}, netlist {netlist}, limit {limit}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
