#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

HOLD_CELL = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+([^\s+;]\S*)(\s+\+.*)?\s*;?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SRAM_NAME = re.compile(r"^u_(retry|reorder)_buffer\.g_bank\\?\[(\d+)\\?\]")
MAX_DEPTH = 32
TEST_PORTS = {"scan_clk", "test_mode", "scan_en"}
CLASSES = ("SRAM inputs", "RX inputs", "shift-mode paths", "other")


class ParseError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open_text(path) as stream:
            for line in stream:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and len(tokens) > 1:
                    macro, pin = tokens[1], None
                elif macro and tokens[0] == "CLASS" and len(tokens) > 1 and tokens[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and tokens[0] == "PIN" and len(tokens) > 1:
                    pin = tokens[1]
                elif macro and pin and tokens[0] == "DIRECTION" and len(tokens) > 1:
                    directions[(macro, pin)] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1:
                    if tokens[1] == pin:
                        pin = None
                    elif tokens[1] == macro:
                        macro = None
    if not directions:
        raise ParseError("no pin directions in the LEF files")
    return directions, blocks


def read_def(path):
    masters = {}
    port_directions = {}
    nets = {}
    section = None
    declared = {}
    current = None
    connecting = False
    port = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped:
                continue
            heading = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;$", stripped)
            if heading and section is None:
                section = heading.group(1)
                declared[section] = int(heading.group(2))
                continue
            if section and stripped == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                component = COMPONENT.match(stripped)
                if component:
                    masters[component.group(1)] = component.group(2)
                elif not stripped.startswith("+"):
                    raise ParseError(f"line {number}: component not understood: {stripped[:80]}")
            elif section == "PINS":
                if stripped.startswith("-"):
                    port = stripped.split()[1]
                elif not stripped.startswith("+"):
                    raise ParseError(f"line {number}: pin not understood: {stripped[:80]}")
                found = re.search(r"\+ DIRECTION (\w+)", stripped)
                if found and port:
                    port_directions[port] = found.group(1)
            elif section == "NETS":
                if stripped.startswith("-"):
                    tokens = stripped.split(None, 2)
                    if len(tokens) < 2:
                        raise ParseError(f"line {number}: net not understood: {stripped[:80]}")
                    current = []
                    nets[tokens[1]] = current
                    connecting = True
                    text = tokens[2] if len(tokens) > 2 else ""
                elif connecting:
                    text = stripped
                else:
                    continue
                if connecting:
                    head = re.split(r"[+;]", text, maxsplit=1)
                    current.extend(CONNECTION.findall(head[0]))
                    if CONNECTION.sub("", head[0]).strip():
                        raise ParseError(f"line {number}: net connection not understood: {stripped[:80]}")
                    if len(head) > 1:
                        connecting = False
    for name, count in (("COMPONENTS", len(masters)), ("NETS", len(nets))):
        if name not in declared:
            raise ParseError(f"no {name} section")
        if declared[name] != count:
            raise ParseError(f"{name} declares {declared[name]}, found {count}")
    return masters, port_directions, nets


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a layout by the endpoint or input that they pad.")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    args = parser.parse_args()

    try:
        directions, blocks = read_lefs(args.lef_files)
        masters, port_directions, nets = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL hold_cells: {args.def_file}: {error}")
        return 1

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if port_directions.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters.get(instance)
            direction = directions.get((master, pin))
            if direction is None:
                print(f"FAIL hold_cells: {args.def_file}: no direction for pin {pin} of {instance} ({master})")
                return 1
            pin_net[(instance, pin)] = net
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    inputs_of = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    for (master, pin), direction in directions.items():
        if direction == "INPUT":
            inputs_of[master].append(pin)
        elif direction == "OUTPUT":
            outputs_of[master].append(pin)

    def first_net(instance, pins):
        for pin in pins:
            if (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    def input_net(instance):
        return first_net(instance, inputs_of[masters[instance]])

    def output_net(instance):
        return first_net(instance, outputs_of[masters[instance]])

    # Registers, clock gates and latches have a clock pin; they and the macros end a path.
    clocked = {master for (master, pin), direction in directions.items() if pin == "CLK"} | blocks

    def is_buffer(instance):
        return instance != "PIN" and (HOLD_CELL.match(instance) or BUFFER_MASTER.match(masters[instance]))

    def is_logic(instance):
        return instance != "PIN" and masters[instance] not in clocked

    # Clock domain of a net on a clock path: the clock ports behind it, the test ports aside
    domains = {}

    def clock_domain(net):
        if net in domains:
            return domains[net]
        domains[net] = frozenset()
        source = driver.get(net)
        found = set()
        if source and source[0] == "PIN":
            if source[1] not in TEST_PORTS:
                found.add(re.sub(r"\\", "", source[1]))
        elif source:
            instance = source[0]
            pins = ["CLK"] if "CLK" in inputs_of[masters[instance]] else inputs_of[masters[instance]]
            for pin in pins:
                if (instance, pin) in pin_net:
                    found |= clock_domain(pin_net[(instance, pin)])
        domains[net] = frozenset(found)
        return domains[net]

    def register_domain(instance):
        for pin in ("CLK", "clk"):
            if (instance, pin) in pin_net:
                return clock_domain(pin_net[(instance, pin)])
        return frozenset()

    # CLASSES
    # A hold cell counts for the endpoints that its fan-out cone reaches through logic: an SRAM pin among them
    # makes it an SRAM cell. Otherwise its source, traced back through buffers, or its endpoints decide.
    hold_cells = sorted(name for name in masters if HOLD_CELL.match(name))
    if not hold_cells:
        print(f"FAIL hold_cells: {args.def_file}: no hold cells (instances named hold<N>)")
        return 1

    counts = collections.Counter()
    by_bank = collections.Counter()
    sram_data = 0
    mixed_scan = 0
    crossings = 0
    mixed_domains = 0
    from_ports = 0
    other_units = collections.Counter()
    for cell in hold_cells:
        start, end = input_net(cell), output_net(cell)
        if start is None or end is None:
            print(f"FAIL hold_cells: {args.def_file}: hold cell {cell} is not connected on both sides")
            return 1

        source = driver.get(start)
        for _ in range(MAX_DEPTH):
            if source is None or not is_buffer(source[0]):
                break
            source = driver.get(input_net(source[0]))

        endpoints = []
        seen = set()
        front = [end]
        for _ in range(MAX_DEPTH):
            following = []
            for net in front:
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in loads[net]:
                    if is_logic(instance) and output_net(instance):
                        following.append(output_net(instance))
                    elif not is_logic(instance):
                        endpoints.append((instance, pin))
            front = following
        if not endpoints:
            print(f"FAIL hold_cells: {args.def_file}: hold cell {cell} reaches no endpoint")
            return 1

        start_domains = set()
        start_ports = set()
        seen = set()
        front = [start]
        for _ in range(MAX_DEPTH):
            following = []
            for net in front:
                origin = driver.get(net)
                if net in seen or origin is None:
                    continue
                seen.add(net)
                if origin[0] == "PIN":
                    start_ports.add(origin[1])
                elif is_logic(origin[0]):
                    following.extend(pin_net[(origin[0], pin)] for pin in inputs_of[masters[origin[0]]]
                                     if (origin[0], pin) in pin_net)
                else:
                    start_domains |= register_domain(origin[0])
            front = following
        end_domains = set()
        for instance, pin in endpoints:
            end_domains |= register_domain(instance) if instance != "PIN" else {"PIN"}

        srams = [(instance, pin) for instance, pin in endpoints if masters.get(instance) in blocks]
        scan = [pin == "SI" or (instance == "PIN" and pin.startswith("scan_out")) for instance, pin in endpoints]
        source_port = source[1] if source and source[0] == "PIN" else ""
        if srams:
            kind = "SRAM inputs"
            instance, pin = srams[0]
            match = SRAM_NAME.match(instance)
            by_bank[f"{match.group(1)} {match.group(2)}" if match else instance] += 1
            sram_data += pin.startswith("wd_in")
        elif source_port.startswith("rx_data"):
            kind = "RX inputs"
        elif all(scan) or source_port.startswith("scan_in"):
            kind = "shift-mode paths"
        elif start_domains and end_domains and not start_ports - TEST_PORTS and not start_domains & end_domains:
            # A crossing between two functional clocks has no hold check in functional mode, and both ends
            # are on scan_clk in shift mode.
            kind = "shift-mode paths"
            crossings += 1
        else:
            kind = "other"
            mixed_scan += any(scan)
            mixed_domains += bool(start_domains - end_domains)
            from_ports += bool(start_ports - TEST_PORTS)
            other_units[re.split(r"[.\\\[]", endpoints[0][0])[0]] += 1
        counts[kind] += 1

    print(f"hold_cells: {args.def_file}: {len(hold_cells)} hold cells of {len(masters)} instances")
    for kind in CLASSES:
        print(f"hold_cells: {kind:18} {counts[kind]:7d}")
    banks = ", ".join(f"{bank} {count}" for bank, count in sorted(by_bank.items(), key=lambda item: -item[1]))
    print(f"hold_cells: SRAM inputs by bank: {banks}; {sram_data} at write data pins")
    print(f"hold_cells: shift-mode paths on clock crossings: {crossings}")
    units = ", ".join(f"{unit} {count}" for unit, count in other_units.most_common(6))
    print(f"hold_cells: other by endpoint unit: {units}; {from_ports} start at input ports, "
          f"{mixed_scan} also reach scan inputs, {mixed_domains} also start in another clock domain")
    print("PASS hold_cells: " + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
