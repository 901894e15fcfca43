# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M5 straps that also cross the macros' M4 supply pins, so that no M6 straps are
# needed. M8 and M9 straps on top, with the block's supply pins on M9. Signals keep M6 and M7.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core_grid -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# In-between straps at half the M5 pitch, cut back after pdngen to the rows that need them. pdngen warns
# where they cross the macros' pins (PDN-0110, PDN-0195), and those parts go with the rest.
if {$row_end_straps} {
  set m5_pitch [dict get $m5_strap pitch]
  set m5_feed_offset [expr {[dict get $m5_strap offset] + $m5_pitch / 2}]
  add_pdn_stripe -grid core_grid -layer M5 \
    -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch $m5_pitch -offset $m5_feed_offset
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_cut_rows
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The M5 straps of the core grid pass over the macros and take their M4 pins here.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

if {$row_end_straps} {
  source [file join [file dirname [info script]] row_end_straps.tcl]
}

# A trimmed stack left behind stops the stage here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
