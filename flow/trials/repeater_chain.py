"""Delay of a repeated clock line at SS, for the core clock trunk (doc/clock_trunk.rst, section Lines).

Builds a chain of seven equal cells, each driving one wire of the given length to the next, with the wire as a
distributed RC of 20 segments at the platform's M6 values (11.86 ohm/um, 0.176 fF/um), and times it with
OpenSTA on the SLVT SS library. Prints the delay of one stage (mean of stages 2 to 4, away from the chain's ends),
the delay per um and the slew at the end of a stage. With --double the wire has half the resistance and 1.25
times the capacitance, as a wire of double width.

Usage: python3 flow/trials/repeater_chain.py [--double] [CELL ...]
Needs sta on PATH and the ASAP7 platform under $FLOW_HOME (default /opt/orfs/flow).
"""
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz")
R_PER_UM = 0.011862  # kohm/um, M6
C_PER_UM = 0.176146  # fF/um, M6
LENGTHS = [60, 80, 100, 130, 160]
STAGES = 6
SEGMENTS = 20


def stage_delay(cell, length, double, folder):
    r = R_PER_UM / 2 if double else R_PER_UM
    c = C_PER_UM * 1.25 if double else C_PER_UM
    lines = ["module top(input clkin, output out);"]
    lines += [f"wire w{i};" for i in range(STAGES)]
    lines.append(f"{cell} b0 (.A(clkin), .Y(w0));")
    lines += [f"{cell} b{i} (.A(w{i - 1}), .Y(w{i}));" for i in range(1, STAGES)]
    lines.append(f"BUFx2_ASAP7_75t_SL bl (.A(w{STAGES - 1}), .Y(out));")
    lines.append("endmodule")
    with open(os.path.join(folder, "chain.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "top"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
            '*VERSION "-"', '*DESIGN_FLOW "-"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for i in range(STAGES):
        driver = f"b{i}:Y"
        load = f"b{i + 1}:A" if i < STAGES - 1 else "bl:A"
        spef += [f"*D_NET w{i} {c * length:.4f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
        spef += [f"{j} w{i}:{j} {c * length / SEGMENTS:.5f}" for j in range(1, SEGMENTS + 1)]
        spef.append("*RES")
        previous = driver
        for j in range(1, SEGMENTS + 1):
            spef.append(f"{j} {previous} w{i}:{j} {r * length / SEGMENTS:.5f}")
            previous = f"w{i}:{j}"
        spef += [f"{SEGMENTS + 1} {previous} {load} 0.0001", "*END", ""]
    with open(os.path.join(folder, "chain.spef"), "w") as handle:
        handle.write("\n".join(spef) + "\n")
    script = os.path.join(folder, "chain.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {LIB}\nread_verilog chain.v\nlink_design top\nread_spef chain.spef\n"
                     "set_input_transition 30 [get_ports clkin]\n"
                     "report_checks -unconstrained -to [get_ports out] -fields {slew input_pins} -digits 2\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=folder,
                            capture_output=True, text=True)
    arrivals = {}
    for line in result.stdout.splitlines():
        match = re.search(r"^\s*([0-9.]+)\s+[0-9.-]+\s+([0-9.]+)\s+\S\s+b(\d)/A", line)
        if match:
            arrivals[int(match.group(3))] = (float(match.group(2)), float(match.group(1)))
    if not all(i in arrivals for i in (2, 5)):
        sys.exit(f"repeater chain: no arrivals in sta's report for {cell} at {length} um:\n{result.stdout}"
                 f"{result.stderr}")
    return (arrivals[5][0] - arrivals[2][0]) / 3, arrivals[5][1]


def main():
    arguments = sys.argv[1:]
    double = "--double" in arguments
    cells = [a for a in arguments if a != "--double"] or ["BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL",
                                                           "BUFx24_ASAP7_75t_SL", "INVx11_ASAP7_75t_SL"]
    with tempfile.TemporaryDirectory() as folder:
        for cell in cells:
            for length in LENGTHS:
                delay, slew = stage_delay(cell, length, double, folder)
                print(f"{cell} {length} um{' double width' if double else ''}: {delay:.1f} ps a stage, "
                      f"{delay / length:.3f} ps/um, slew {slew:.1f} ps")


if __name__ == "__main__":
    main()
