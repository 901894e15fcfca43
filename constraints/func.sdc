# CLOCKS
create_clock -name core_clk -period 666.67 [get_ports core_clk]
set lanes [llength [get_ports {rx_clk[*]}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name rx_clk$lane -period 666.6 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Functional mode: every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The clock muxes' outputs do not depend on scan_clk in functional mode. It is held at 0 here so that it is not
# timed as data into the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] ogma_llr.sdc]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 270 [get_ports {tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tx_data[*]}]
set_input_delay {*}$core -max 330 [get_ports {link_in_data[*] link_in_valid link_out_credit}]
set_input_delay {*}$core -min 0 [get_ports {link_in_data[*] link_in_valid link_out_credit}]
set_output_delay {*}$core -max 330 [get_ports {link_out_data[*] link_out_valid link_in_credit}]
set_output_delay {*}$core -min 0 [get_ports {link_out_data[*] link_out_valid link_in_credit}]

# RX_CLK INTERFACES
# The PHY sends each lane's data with its own clock, so the budget counts from the clock at the pin.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set data {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend data "rx_data\[$bit\]"
  }
  set_input_delay -clock rx_clk$lane -max 260 [get_ports $data]
  set_input_delay -clock rx_clk$lane -min 60 [get_ports $data]
}

# PCLK INTERFACES
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata[*] pready pslverr}]

# SCAN PORTS
# Functional mode has no use for the scan ports, but each one still meets its chain's flops: scan_in a scan data
# pin, which scan_en = 0 deselects, and scan_out the last flop's output. Each port is timed against its own
# chain's clock. Nothing outside samples them in this mode, so a token 66 ps (a tenth of the core period) is
# left outside and no exception is needed. Chains 0 to 15 are on core_clk, the next one per lane on that lane's
# rx_clk, and the last on pclk, as the layout stitches them.
set chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clocks core_clk
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend chain_clocks rx_clk$lane
}
lappend chain_clocks pclk
# The mean arrival is read from every register of the layout, so it is taken once for each clock.
array set outside [list core_clk $core pclk $apb]
set chain 0
foreach clock $chain_clocks {
  if {![info exists outside($clock)]} {
    set outside($clock) [at_mean_arrival $clock]
  }
  set at $outside($clock)
  set_input_delay {*}$at -max 66 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$at -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$at -max 66 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$at -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# CROSSINGS
# Each Gray bus changes one bit per step, so a bound on every bit keeps the synchronized value within one step of
# the sent one. The specification limits each pointer bus between rx_clk and core_clk to 600 ps.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_rx_lane.wr_gray*] -to [get_cells *u_wr_gray_sync*stage1*]
set_false_path -hold -from [get_cells *u_rx_lane.wr_gray*] -to [get_cells *u_wr_gray_sync*stage1*]
# Read pointer back into rx_clk, bounded as the write pointer.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_rx_lane.rd_gray*] -to [get_cells *u_rd_gray_sync*stage1*]
set_false_path -hold -from [get_cells *u_rx_lane.rd_gray*] -to [get_cells *u_rd_gray_sync*stage1*]
# Count of dropped words into core_clk, a Gray bus like the pointers.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_rx_lane.drop_gray*] -to [get_cells *u_drop_gray_sync*stage1*]
set_false_path -hold -from [get_cells *u_rx_lane.drop_gray*] -to [get_cells *u_drop_gray_sync*stage1*]

# Elastic buffer entries into core_clk: an entry is loaded before the write pointer that announces it, and is read
# only after that pointer has passed two core_clk flops, so it is stable for a period or more when read.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_rx_lane.g_entry*data*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_rx_lane.g_entry*data*] -to [get_clocks core_clk]

# Hunt request toggle from core_clk into rx_clk: it holds until the next request, many flits later.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_hunt_sync.stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_hunt_sync.stage1*]

# APB request toggle from pclk into core_clk, and acknowledge toggle back: each holds until the other side
# answers it.
set_max_delay 600 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells *u_request_sync.stage1*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells *u_request_sync.stage1*]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_acknowledge_sync.stage1*]
# APB address and write data into core_clk: loaded as the request toggles and held until it is acknowledged, so
# they are stable for two core periods or more when the synchronized request takes them.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_csr_apb.hold_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_csr_apb.hold_*] -to [get_clocks core_clk]
# APB read data and error into pclk: loaded as the acknowledge toggles and held until the next request.
set_max_delay 600 -ignore_clock_latency -from [get_cells *u_csr_apb.held_*] -to [get_clocks pclk]
set_false_path -hold -from [get_cells *u_csr_apb.held_*] -to [get_clocks pclk]
