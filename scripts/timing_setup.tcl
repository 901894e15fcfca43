# Sourced by the layout timing checks. Loads one corner and one mode of the layout with its parasitics, taken
# from the environment: CORNER (slow, typical or fast), MODE (func or shift), LAYOUT_DEF and SPEF_FILE. MODE_SDC
# replaces the mode's constraints, for a test.
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env CORNER slow]
set mode [setting_from_env MODE func]
set def_file [setting_from_env LAYOUT_DEF $pnr_dir/final.def]
set spef_file [setting_from_env SPEF_FILE $pnr_dir/final_$corner.spef]
set mode_sdc [setting_from_env MODE_SDC $repo_dir/constraints/$mode.sdc]

# The SRAM macros have one view, which serves both corners.
switch $corner {
  slow { set corner_libs $slow_libs }
  typical { set corner_libs [lmap lib $slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }] }
  fast { set corner_libs [lmap lib $slow_libs { string map {_SS_nldm_ _FF_nldm_} $lib }] }
  default { error "unknown corner $corner" }
}
foreach file [concat $def_file $spef_file $mode_sdc $corner_libs] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $mode_sdc
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "loaded $def_file, corner $corner, mode $mode, parasitics $spef_file"
