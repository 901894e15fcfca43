#!/usr/bin/env python3
"""Bad views for make check-views-bad.

  bad_views.py MODEL.lib VIEW.lef BAD.lib BAD.lef

The model's core_clk arrives 25 ps later, as a driving cell on the clock port would make it: every clock-to-output
delay and hold constraint of core_clk gets 25 ps more and every setup constraint 25 ps less. In the abstract
tx_data[0] moves from M5 to M7, tx_data[1] from the south edge to the north one, and tx_data[2] 0.144 um along
the south edge.
"""
import re
import sys

CLOCK_DELAY_PS = 25.0
TIMED_GROUPS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
SHIFTS = {"rising_edge": CLOCK_DELAY_PS, "hold_rising": CLOCK_DELAY_PS, "setup_rising": -CLOCK_DELAY_PS}


def shift_values(line, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group(0)) + shift:.2f}", line)


def bad_model(text):
    shifted = 0

    def shift_group(match):
        nonlocal shifted
        body = match.group(2)
        kind = re.search(r"timing_type : (\w+);", body)
        if 'related_pin : "core_clk"' not in body or not kind or kind.group(1) not in SHIFTS:
            return match.group(0)
        shift = SHIFTS[kind.group(1)]
        lines = []
        group = None
        for line in body.split("\n"):
            opened = re.match(r"\s*(\w+)\(", line)
            if opened and opened.group(1) != "values":
                group = opened.group(1)
            if group in TIMED_GROUPS and line.lstrip().startswith(("values(", '"')):
                line = shift_values(line.replace("values(", "values@", 1), shift).replace("values@", "values(", 1)
            lines.append(line)
        shifted += 1
        return match.group(1) + "\n".join(lines) + match.group(3)

    text = re.sub(r"(      timing\(\) \{\n)(.*?)(\n      \}\n)", shift_group, text, flags=re.S)
    if shifted == 0:
        raise SystemExit("bad_views: no arc of core_clk in the model")
    print(f"bad_views: {shifted} arcs of core_clk moved by a clock {CLOCK_DELAY_PS:.0f} ps late")
    return text


def move_pin(text, name, change):
    pattern = re.compile(r"(^  PIN " + re.escape(name) + r"\n)(.*?)(\n  END " + re.escape(name) + r"$)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"bad_views: no pin {name} in the abstract")
    return text[:match.start(2)] + change(match.group(2)) + text[match.end(2):]


def to_layer(layer):
    return lambda body: re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", body)


def to_north(height):
    def change(body):
        def rect(match):
            left, bottom, right, top = (float(value) for value in match.groups())
            return f"RECT  {left:g} {height - (top - bottom):g} {right:g} {height:g} ;"
        return re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rect, body)
    return change


def along(distance):
    def change(body):
        def rect(match):
            left, bottom, right, top = (float(value) for value in match.groups())
            return f"RECT  {left + distance:g} {bottom:g} {right + distance:g} {top:g} ;"
        return re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rect, body)
    return change


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    model_in, lef_in, model_out, lef_out = sys.argv[1:]
    with open(model_out, "w") as out:
        out.write(bad_model(open(model_in).read()))
    text = open(lef_in).read()
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
    text = move_pin(text, "tx_data[0]", to_layer("M7"))
    text = move_pin(text, "tx_data[1]", to_north(height))
    text = move_pin(text, "tx_data[2]", along(0.144))
    with open(lef_out, "w") as out:
        out.write(text)
    print("bad_views: tx_data[0] on M7, tx_data[1] on the north edge, tx_data[2] moved 0.144 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
