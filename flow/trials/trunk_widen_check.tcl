# Trunk widening trial (doc/clock_trunk.rst, section Shared branches and the wide rule): extracts a routed DEF,
# LAYOUT_DEF, with the kit's rules as the views stage does, writes SPEF_OUT, and counts the routing rule
# violations of its wires into DRC_OUT. A widened trunk can touch the wires of other nets, so the extraction
# keeps its parasitics where such faults are found; the count of violations shows them.
source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count
foreach name {LAYOUT_DEF SPEF_OUT DRC_OUT} {
  if {![info exists ::env($name)]} {
    error "trunk widen check: $name is not set"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
source $repo_dir/tools/pnr_hooks.tcl
source $rc_script
extract_allowing_faults $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "trunk widen check: [count_route_violations $::env(DRC_OUT)] routing rule violations in $::env(LAYOUT_DEF)"
