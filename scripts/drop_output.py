#!/usr/bin/env python3
"""Turn one output port of a flat netlist's top module into an internal wire.

The equivalence check compares the layout's netlist with a reference that lacks the scan outputs, so the
netlist's copy must lack them too. Usage: drop_output.py IN.v OUT.v PORT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output.py IN.v OUT.v PORT")
    source, target, port = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # A netlist may open with its writer's comment.
    header = re.match(r"(?:\s*/\*.*?\*/)*\s*module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_output: {port} is not a port of the top module")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, 1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
