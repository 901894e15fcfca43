#!/usr/bin/env python3
"""Hand-off view checks: the timing model against flat timing, and the abstract's pins against the layout's.

  check_views.py wrapper MODEL.lib WRAPPER.v
  check_views.py timing FLAT.txt MODEL.txt
  check_views.py pins VIEW.lef LAYOUT.def
"""
import re
import sys

# Through the model a port's slack may read at most 2 ps better than flat timing, since a model that hides a miss
# is the hazard, and at most 5 ps worse. The integration notes give the reason, section Views handed off.
OPTIMISM_PS = 2.0
PESSIMISM_PS = 5.0


def fail(message):
    print(f"FAIL {message}")
    return 1


# WRAPPER
def write_wrapper(lib_path, out_path):
    text = open(lib_path).read()
    widths = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            widths[name] = int(width.group(1))
    cell = re.search(r"cell\s*\(\s*\"?ogma_llr\"?\s*\)", text)
    if not cell:
        raise SystemExit("FAIL model: no cell ogma_llr")
    ports = []
    for kind, name, body_start in [(m.group(1), m.group(2), m.end()) for m in
                                   re.finditer(r"\b(bus|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text[cell.end():])]:
        start = cell.end() + body_start
        direction = re.search(r"direction\s*:\s*(\w+)", text[start:start + 4000])
        if kind == "pin" and "[" in name:
            continue
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", text[start:start + 400]) if kind == "bus" else None
        width = widths[bus_type.group(1)] if bus_type else 1
        ports.append((name, direction.group(1), width, kind == "bus"))
    if not ports:
        raise SystemExit("FAIL model: no ports")
    lines = [f"module ogma_llr_wrapper ({', '.join(name for name, _, _, _ in ports)});"]
    for name, direction, width, is_bus in ports:
        size = f"[{width - 1}:0] " if is_bus else ""
        lines.append(f"  {direction} {size}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _, _ in ports)
    lines.append(f"  ogma_llr u_model ({connections});")
    lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of the model")
    return 0


# TIMING
def read_slacks(path):
    slacks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, clocks, setup, hold = line.split()
        slacks[name] = (clocks, setup, hold)
    return slacks


def as_ps(value):
    return None if value == "none" else float(value)


def compare_timing(flat_path, model_path):
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    if not flat:
        return fail(f"timing: no ports in {flat_path}")
    failures = 0
    worst = {check: {"better": (0.0, ""), "worse": (0.0, "")} for check in ("setup", "hold")}
    compared = 0
    for name in sorted(flat):
        if name not in model:
            failures += fail(f"timing {name}: not in the model")
            continue
        if flat[name][0] != model[name][0]:
            failures += fail(f"timing {name}: clock {flat[name][0]} flat, {model[name][0]} model")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            flat_ps = as_ps(flat[name][index])
            model_ps = as_ps(model[name][index])
            if flat_ps is None and model_ps is None:
                continue
            if flat_ps is None or model_ps is None:
                failures += fail(f"timing {name} {check}: {flat[name][index]} flat, {model[name][index]} model")
                continue
            compared += 1
            difference = model_ps - flat_ps
            for side, (largest, _) in worst[check].items():
                if (side == "better") == (difference > 0) and abs(difference) > abs(largest):
                    worst[check][side] = (difference, name)
            if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                failures += fail(f"timing {name} {check}: model {model_ps:.2f} ps, flat {flat_ps:.2f} ps, "
                                 f"{difference:+.2f} (from -{PESSIMISM_PS:g} to +{OPTIMISM_PS:g})")
    for name in sorted(set(model) - set(flat)):
        failures += fail(f"timing {name}: in the model only")
    for check, sides in worst.items():
        for side, (difference, name) in sides.items():
            print(f"timing {check}: model {side} by at most {difference:+.2f} ps, at {name or 'no port'}")
    if compared == 0:
        failures += fail("timing: no slack compared")
    print(f"{'PASS' if failures == 0 else 'FAIL'} timing: {compared} slacks at {len(flat)} ports, "
          f"{failures} out of tolerance")
    return 1 if failures else 0


# PINS
def read_lef_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 3) for value in rect.groups())))
        pins[name] = shapes
    obstructions = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                obstructions.setdefault(layer, []).append(tuple(round(float(v), 3) for v in rect.groups()))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    blockages = {}
    with open(path) as layout:
        section = None
        current = None
        layer = None
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("BLOCKAGES "):
                section = "blockages"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("END BLOCKAGES"):
                break
            elif section == "pins":
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    current = start.group(1)
                    pins[current] = {"shapes": [], "at": None}
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    pins[current]["shapes"].append((shape.group(1), tuple(int(v) for v in shape.groups()[1:])))
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    pins[current]["at"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "blockages":
                shape = re.search(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    blockages.setdefault(shape.group(1), []).append(
                        tuple(round(int(v) / units, 3) for v in shape.groups()[1:]))
    # Each pin shape in die coordinates; pins here are placed without rotation.
    placed_pins = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            continue
        x, y, orientation = pin["at"]
        if orientation != "N":
            raise SystemExit(f"FAIL pins: {name} is placed {orientation}, which this check does not turn")
        placed_pins[name] = [(layer, tuple(round(value / units, 3)
                                           for value in (x + box[0], y + box[1], x + box[2], y + box[3])))
                             for layer, box in pin["shapes"]]
    return die, placed_pins, blockages


def side_of(box, die):
    width, height = die
    left, bottom, right, top = box
    sides = []
    if left <= 0.0:
        sides.append("west")
    if right >= width:
        sides.append("east")
    if bottom <= 0.0:
        sides.append("south")
    if top >= height:
        sides.append("north")
    return ",".join(sides) or "inside"


def compare_pins(lef_path, def_path):
    lef_size, lef_pins, obstructions = read_lef_pins(lef_path)
    die, def_pins, blockages = read_def_pins(def_path)
    failures = 0
    if lef_size is None or abs(lef_size[0] - die[0]) > 0.001 or abs(lef_size[1] - die[1]) > 0.001:
        failures += fail(f"pins: abstract size {lef_size}, die {die}")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            failures += fail(f"pins {name}: not in the abstract")
            continue
        if name not in def_pins:
            failures += fail(f"pins {name}: in the abstract only")
            continue
        lef_shapes = sorted(lef_pins[name])
        def_shapes = sorted(def_pins[name])
        if lef_shapes == def_shapes:
            continue
        if len(lef_shapes) != len(def_shapes):
            failures += fail(f"pins {name}: {len(lef_shapes)} shapes in the abstract, {len(def_shapes)} in the layout")
            continue
        for (lef_layer, lef_box), (def_layer, def_box) in zip(lef_shapes, def_shapes):
            if lef_layer != def_layer:
                failures += fail(f"pins {name}: layer {lef_layer} in the abstract, {def_layer} in the layout")
            elif side_of(lef_box, die) != side_of(def_box, die):
                failures += fail(f"pins {name}: side {side_of(lef_box, die)} in the abstract, "
                                 f"{side_of(def_box, die)} in the layout")
            else:
                failures += fail(f"pins {name}: at {lef_box} in the abstract, {def_box} in the layout")
    supplies = [name for name in lef_pins if name in ("VDD", "VSS")]
    for name in supplies:
        layers = {layer for layer, _ in lef_pins[name]}
        if layers != {"M9"}:
            failures += fail(f"pins {name}: supply on {sorted(layers)}, not on M9 alone")
    if sorted(supplies) != ["VDD", "VSS"]:
        failures += fail(f"pins: supplies {supplies}")
    full = (0.0, 0.0, round(die[0], 3), round(die[1], 3))
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if full not in obstructions.get(layer, []):
            failures += fail(f"obstruction {layer}: the abstract does not close the whole block")
    for layer, boxes in sorted(blockages.items()):
        for box in boxes:
            if box not in obstructions.get(layer, []):
                failures += fail(f"obstruction {layer}: keep-out {box} missing from the abstract")
    signal = [name for name in def_pins if name not in ("VDD", "VSS")]
    print(f"{'PASS' if failures == 0 else 'FAIL'} pins: {len(signal)} signal pins and {len(supplies)} supplies, "
          f"{sum(len(boxes) for boxes in blockages.values())} keep-out obstructions, {failures} faults")
    return 1 if failures else 0


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("wrapper", "timing", "pins"):
        print(__doc__)
        return 2
    command, first, second = sys.argv[1:]
    if command == "wrapper":
        return write_wrapper(first, second)
    if command == "timing":
        return compare_timing(first, second)
    return compare_pins(first, second)


if __name__ == "__main__":
    sys.exit(main())
