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

# CROSSINGS
# Every clock is asynchronous to every other (specification, Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.wr_gray", "g_lane[*].u_rx_lane.rd_gray", "g_lane[*].u_rx_lane.drop_gray",
        "g_lane[*].u_rx_lane.hunt_toggle", "u_csr_apb.request_toggle", "u_csr_apb.acknowledge_toggle"]
reason = "Gray pointers of each lane's elastic buffer and its drop count, and single-bit request toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_lane.g_entry[*].data"]
to = ["g_lane[*].u_rx_lane.word_data", "g_lane[*].u_rx_lane.word_first"]
reason = "elastic buffer words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_csr_apb.hold_addr", "u_csr_apb.hold_wdata", "u_csr_apb.hold_write"]
to = ["u_csr_apb.access_addr", "u_csr_apb.access_wdata", "u_csr_apb.access_write"]
reason = "APB request held from its toggle until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_apb.held_rdata", "u_csr_apb.held_error"]
to = ["u_csr_apb.prdata", "u_csr_apb.pslverr"]
reason = "APB read data and error held from the acknowledge toggle until the next request, a core reset included, taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "g_lane[*].u_rx_lane.u_core_reset_in_rx.stage1",
      "u_csr_apb.u_core_reset_in_pclk.stage1"]
reason = "asynchronous core reset pin, into its own synchronizer and into those of each lane's rx_clk side and of pclk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["g_lane[*].u_rx_lane.u_rx_reset_sync.stage1", "g_lane[*].u_rx_lane.u_rx_reset_sync.stage2",
      "g_lane[*].u_rx_lane.u_rx_reset_in_core.stage1"]
reason = "asynchronous lane reset pins, into each lane's synchronizer and into its core_clk side"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_csr_apb.u_pclk_reset_sync.stage1", "u_csr_apb.u_pclk_reset_sync.stage2", "u_csr_apb.u_preset_in_core.stage1"]
reason = "asynchronous APB reset pin, into its own synchronizer and into core_clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
         "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
         "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and none has a writable bit above 15 (interface, APB registers)"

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

# HAND-OFF VIEWS
# The small views that an integrator reads are committed; make views writes them again from the final layout.
[[rebuilt]]
committed = "views/ogma_llr.lef"
built = "build/views/ogma_llr.lef"

[[rebuilt]]
committed = "views/ogma_llr_SS.lib"
built = "build/views/ogma_llr_SS.lib"

[[rebuilt]]
committed = "views/ogma_llr_TT.lib"
built = "build/views/ogma_llr_TT.lib"

[[rebuilt]]
committed = "views/ogma_llr_FF.lib"
built = "build/views/ogma_llr_FF.lib"

[[rebuilt]]
committed = "views/ogma_llr_func.sdc"
built = "build/views/ogma_llr_func.sdc"

[[rebuilt]]
committed = "views/ogma_llr_shift.sdc"
built = "build/views/ogma_llr_shift.sdc"
