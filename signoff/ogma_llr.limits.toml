kind = "block"
kit = "asap7"
cells = 160000                  # twice the planned 80,000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 7.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.66667             # 1.5 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 0.6666              # 1.5 GHz + 100 ppm
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.060, 0.260]
against = "pin"                 # source-synchronous to rx_clk at its pin

[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["link_in_*", "link_out_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# GOALS
[[goal]]
figure = "throughput_share"     # DATA flits per cycle over LANES/8
value = "bench_flits_per_cycle * 8 / bench_lanes"
min = 0.99

[[goal]]
figure = "bench_max_nak_turnaround_cycles"
max = 14

[[goal]]
figure = "bench_max_replay_start_cycles"
max = 18

[[goal]]
figure = "macro_area_um2"       # 16 x 256x128 and 8 x 256x256
min = 44800

# OUTLINE
# Fixed at RTL freeze: 63% utilization at the frozen netlist gives 417.3 x 260.8 um, width to height 1.6.
[[goal]]
figure = "die_area_um2"
max = 108850
