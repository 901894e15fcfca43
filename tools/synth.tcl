lassign $argv out_dir lanes sdc keep_units
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Slow corner only. RVT comes first: the first file sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The SRAM macros come last, since their files count in ns and pF.
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the floorplan could not replace them. Scan flops
# come from that swap. Latches and falling-edge flops have no place in this design. The smallest-drive (xp) and
# x1p5 cells are left out as the kit's platform does. The only clock gate is the one that the clock_gate wrapper
# instantiates: inferred gates would tie their test enable low and break scan shift.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}
unset_dont_use ICGx2_ASAP7_75t_R

# SOURCES
read_rtl -top ogma_llr -parameter LANES=$lanes {*}$sources

# DESIGN RULES
# Registers keep their names and stored polarity, and none is merged, so sign-off's register-by-register
# comparison with the RTL and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit modules kept only for the cell count by unit; the netlist for layout is flat.
if {$keep_units ne ""} {
  set_keep_hierarchy {*}$keep_units
}

# CONSTRAINTS
# The estimate of wires at synthesis ran 75 to 170 ps short of the placed design on window-manager paths, and
# the tool spends any slack it sees on smaller, slower logic. An extra 100 ps of setup uncertainty on every clock
# keeps that margin for the layout.
read_sdc -read_dir /opt/signoff $sdc
set_clock_uncertainty -setup 120 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/ogma_llr.v
