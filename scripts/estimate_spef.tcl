# Usage: openroad -exit scripts/estimate_spef.tcl, with LAYOUT_DEF and SPEF_OUT in the environment.
# Parasitics estimated from placement with the kit's layer RC. This stands in for extraction until the
# routed layout exists; the kit gives one RC set, so the same file serves every corner.
source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [setting_from_env LAYOUT_DEF $pnr_dir/place.def]
set spef_out [setting_from_env SPEF_OUT $repo_dir/build/checks/place.spef]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement -spef_file $spef_out
puts "wrote $spef_out"
