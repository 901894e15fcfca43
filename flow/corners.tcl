# TIMING CORNERS
# Hold is repaired at both corners. The fast view of each cell library sits next to the slow one, while the SRAM
# macros have only their single view, which serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_nldm_ _FF_nldm_} $lib }]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Worst and total negative slack of setup and hold at each corner
proc report_corner_slacks {stage} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst 0.0
      set total 0.0
      set count 0
      set path_ends {}
      if {[catch {find_timing_paths -scene $corner -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0} path_ends]} {
        puts "$stage: no $check figures at $corner: $path_ends"
        continue
      }
      foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      puts [format "%s: %s %s worst %.1f ps, total %.1f ps, %d ends failing" $stage $corner $check $worst $total $count]
    }
  }
}
