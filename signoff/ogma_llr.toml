include = "signoff/ogma_llr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ogma_llr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# COVERAGE
[[coverage.exclude]]
module = "wm_control_build"
text = ["ack_step_q <= (ack_step == 12'd0)"]
reason = "unreachable: the register block already turns an ACK_STEP of 0 into 1, so ack_step never arrives as 0"

# PORTS
# The specification gives no drivers or loads: every neighbour sits on the same chiplet.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional mode: nothing outside samples the scan ports, so only a token budget is left outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.066]
output_ns = [0.0, 0.066]

# Shift mode: the tester drives the scan ports with the APB's budget on the 100 MHz scan clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
