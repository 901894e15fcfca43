source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/pins.odb

# The row end straps come after the clock trees (grid_ends.tcl).
set row_end_straps 0
source [file join [file dirname [info script]] power_grid.tcl]

write_db $pnr_dir/pdn.odb
