# Usage: openroad -exit scripts/write_netlist.tcl, with LAYOUT_DEF and NETLIST_OUT in the environment.
# Writes the layout's netlist, scan chains and repair buffers included, for gate-level simulation.
source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [setting_from_env LAYOUT_DEF $pnr_dir/place.def]
set netlist_out [setting_from_env NETLIST_OUT $repo_dir/build/checks/place_scan.v]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Fillers, taps and decaps have no function.
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $netlist_out
puts "wrote $netlist_out"
