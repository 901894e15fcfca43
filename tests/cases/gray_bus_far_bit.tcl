# Moves bit 1 of lane 0's write pointer to the far corner of the die, so that the Gray-bus check must fail on
# that bus for delay and spread. Reads BAD_CASE_IN and writes BAD_CASE_OUT (DEF).
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set def_in [setting_from_env BAD_CASE_IN $pnr_dir/place.def]
set def_out [setting_from_env BAD_CASE_OUT $repo_dir/build/checks/gray_bus_far_bit.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_in

set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[0\]\.u_rx_lane\.wr_gray\[1\]\$} [string map {\\ {}} [$inst getName]]]} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    incr moved
  }
}
if {$moved != 1} {
  error "expected one register for bit 1 of lane 0's write pointer, found $moved"
}
write_def $def_out
