# CLOCK MARGINS
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single typical view, so they get twice the cells' derate at every corner.
foreach macro {fakeram_256x128 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
# The specification gives no drivers or loads. Every neighbour (PHY, protocol layer, management bus) sits on the
# same chiplet, so each input is driven by a mid-size buffer of the kit and each output sees about 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# RESETS
# Each raw reset is asynchronous at its pin and reaches only the clear pins of its own reset synchronizer and the
# synchronizers that carry it into other domains. Release is taken two clock edges later, so a bound of less than
# one core period keeps the stated reset lengths, and there is no hold check.
# core_rst_n: core reset synchronizer, and into every lane's rx_clk side and into pclk.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# presetn: pclk reset synchronizer, and into core_clk.
set_max_delay 600 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# rx_rst_n: each lane's rx_clk reset synchronizer, and into core_clk.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rx_rst_n[*]}]
set_false_path -hold -from [get_ports {rx_rst_n[*]}]
