#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed DEF or a flat Verilog netlist.

Usage: vt_share.py FILE [--limit PERCENT]
Exits 0 when the share is at most the limit, 1 when it is over, 2 when the file cannot be read in full.
"""
import argparse
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps have no function, so they are left out of both counts.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"component not understood: {statement.strip()[:80]}")
        masters.append(tokens[2])
    if len(masters) != declared:
        raise ParseError(f"COMPONENTS declares {declared}, found {len(masters)}")
    return masters


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise ParseError(f"expected one flat module, found {len(modules)}")
    body = text.split("endmodule")[0]
    masters = []
    for statement in body.split(";")[1:]:
        tokens = statement.split()
        if not tokens or tokens[0] in VERILOG_KEYWORDS:
            continue
        is_instance = len(tokens) >= 3 and (tokens[2].startswith("(") or tokens[1].endswith("("))
        if not is_instance:
            raise ParseError(f"statement not understood: {statement.strip()[:80]}")
        masters.append(tokens[0])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of standard cells")
    args = parser.parse_args()

    try:
        text = read_text(args.file)
        is_def = re.search(r"^DESIGN\s", text, re.M) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL vt_share: {args.file}: {error}")
        return 2

    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
        elif not match:
            others += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL vt_share: {args.file}: no standard cells found")
        return 2

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_share: {args.file}: SLVT {counts['SL']} of {cells} standard cells = {share:.2f}% "
          f"(limit {args.limit:g}%); LVT {counts['L']}, RVT {counts['R']}, other instances {others}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
