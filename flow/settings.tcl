# PATHS
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set design ogma_llr
set lanes 8                     ;# LANES of the synthesized netlist

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting_from_env NETLIST $repo_dir/build/synth/ogma_llr.v]
set sdc_file [setting_from_env SDC_FILE $repo_dir/constraints/func.sdc]
set shift_sdc_file $repo_dir/constraints/shift.sdc
set pnr_dir [setting_from_env PNR_DIR $repo_dir/build/pnr]
set picture_file [setting_from_env PICTURE_FILE $repo_dir/doc/layout.png]

# Runs repeat exactly only at a fixed thread count.
set thread_count 8

# KIT
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_256x256}
set macro_lefs [lmap name $macro_masters { file join $platform_dir lef $name.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt]]
  }
}
foreach name $macro_masters {
  lappend slow_libs [file join $platform_dir lib NLDM $name.lib]
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# FLOORPLAN
# The outline was fixed at RTL freeze: 63% utilization at that netlist, width over height 1.6.
set die_size {417.312 260.820}
set die_area_limit 108850.0     ;# um2, the specification's outline
set aspect_ratio 1.6            ;# die width over height
set core_margin 1.08            ;# die edge to core, room for the pins outside the grid
set keepout_width_share 0.2
set keepout_height_share [expr {1.0 / 3.0}]
set keepout_centre_x_share 0.4
set keepout_centre_y_share 0.55
set tap_distance 25

# Scan twins of the plain flops, used to size the die before the swap
set scan_swap_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_swap_target {SDFHx%s_ASAP7_75t_%s}
set scan_swap_skip {reset_sync}

# MACROS
# Macro origins sit on a 2.16 um grid in y (rows of 0.27 and M4 tracks of 0.048) and on sites in x.
set macro_grid_y 2.16
set macro_grid_x 0.054
set macro_halo 1.08
set south_band_max 10.8         ;# pin-side registers of every lane
set south_band_min 4.32
set retry_bank_pattern {u_retry_buffer\.g_bank\\?\[([0-9]+)\\?\]\.u_sram_(low|high)\.}
set reorder_bank_pattern {u_reorder_buffer\.g_bank\\?\[([0-9]+)\\?\]\.u_sram\.}
set reorder_banks_west 3
set reorder_pair_channel 12.0   ;# between facing reorder banks; the lone bank of a side takes the rest
set bank_strip_density 0.5     ;# cell area over the area of the strip that holds a bank's registers

# PINS
set south_pin_layer M5
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_edge_spread 0.8         ;# share of each stretch that its pins use

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.144 pitch 5.4 offset 1.5}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
# Cut pitches that keep the stacked vias inside the spacing rules of V6 and V8
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114
# Two rows of cuts in each M5 to M8 stack, so that its M6 and M7 landings leave the signal tracks under
# the 1.6 um M8 straps open; a full stack closed about 30% of the M6 tracks.
set stack_cut_rows 2

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set highest_signal_layer M7
set place_density 0.72
set channel_mouth_gap 20.0     ;# um between facing reorder banks that makes a channel
set channel_mouth_side 12.0    ;# um each side of the channel
set channel_mouth_depth 36.0   ;# um below the banks
set channel_mouth_density 0.4
set utilization_growth_allowed 0.06 ;# repair buffers over the floorplan figure

# SCAN
# Chain k starts at scan_in[k] and ends at scan_out[k]: the core clock's strips first, then one chain per
# lane clock in lane order, then the APB clock.
set scan_enable_port scan_en
set test_mode_port test_mode
set core_chain_clock core_clk
set core_chains 16
set single_chain_clocks {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend single_chain_clocks rx_clk$lane
}
lappend single_chain_clocks pclk
set synchronizer_first_stage {*.stage1*} ;# first flop of every sync_bit
set scan_in_port scan_in
set scan_out_port scan_out
