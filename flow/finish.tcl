source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/eco.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

# FILLER CELLS
# Decaps take the gaps first, which cuts the spacers from about a million to 185,000 and the database with them.
# Signal wires stay off M1 and a decap's M1 shapes lie inside its outline, so they keep the wires' spacing. Each
# threshold flavour has its own implant, so each has its own set. DECAPx2b is as wide as DECAPx2 and is left out,
# so that the fill repeats.
set filler_cells {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend filler_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement

# ROUTING CHECKS
set start [clock seconds]
check_wiring
drt::check_drc -output_file $pnr_dir/final_drc.rpt
set report [open $pnr_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
# Views are written whatever the count, so that sign-off judges the layout; the count stands in the log and in
# signoff/pending until it is 0.
puts "finish: $markers routing violations, see $pnr_dir/final_drc.rpt"
puts "finish: routing checks [expr {[clock seconds] - $start}] s"

# FINAL VIEWS
# The netlist for the equivalence check leaves out fillers, decaps and taps, which have no function.
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers "finish"
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $pnr_dir/final.v

# TIMING ON EXTRACTED PARASITICS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slacks finish
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
