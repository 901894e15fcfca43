#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one short M4 piece added 2 nm beside another net's M4 wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
M4_WIDTH = 24
GAP = 2
LENGTH = 400

with open(source) as stream:
    lines = stream.readlines()

segment = re.compile(r"^\s*NEW M4 \( (\d+) (\d+) \) \( (\d+) \* \)")
in_nets = False
victim = None
victim_line = 0
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    match = segment.match(line)
    if match and victim is None:
        x1, y1, x2 = map(int, match.groups())
        if abs(x2 - x1) >= 2 * LENGTH:
            victim = (min(x1, x2), y1)
            victim_line = index
            continue
    if victim is not None and line.strip().startswith("+ ROUTED") and index > victim_line + 1:
        x, y = victim
        y_new = y + M4_WIDTH + GAP
        lines.insert(index + 1, f"NEW M4 ( {x} {y_new} ) ( {x + LENGTH} {y_new} )\n")
        with open(target, "w") as stream:
            stream.writelines(lines)
        print(f"route_drc_bad: M4 piece at y {y_new / 1000:.3f} um beside the wire at y {y / 1000:.3f} um")
        sys.exit(0)
sys.exit("route_drc_bad: no M4 wire found to place the piece beside")
