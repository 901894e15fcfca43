source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/cts_scan.odb

# The grid is drawn again with the row end straps once the cells and trees are placed. Drawn before placement,
# they changed the placement enough that the tree stage's hold repair padded the channel between reorder banks 0
# and 1 with three times the hold cells, and detailed routing left 596 markers there; on the placement made
# without them they routed with no marker.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

set row_end_straps 1
source [file join [file dirname [info script]] power_grid.tcl]

write_db $pnr_dir/grid_ends.odb
