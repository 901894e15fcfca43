source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF $pnr_dir/place.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# PICTURE
# Supply wires would hide the cells, so only macros, cells, pins and blockages are drawn.
save_image -width 720 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $picture_file
