# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The clock muxes' outputs do not depend on the functional clocks in shift mode. They are held at 0 here so that
# they are not timed as data into scan_clk.
set_case_analysis 0 [get_ports {core_clk pclk rx_clk[*]}]

source [file join [file dirname [info script]] ogma_llr.sdc]

# TESTER INTERFACE
# The tester drives and strobes every port on scan_clk with 40% of its period outside the block.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] rx_data[*] link_in_data[*] link_in_valid link_out_credit paddr[*] psel penable pwrite pwdata[*]}]
set outputs [all_outputs]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 $outputs
set_output_delay {*}$tester -min 0 $outputs
