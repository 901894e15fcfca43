source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting_from_env CHECK_DEF $repo_dir/build/pnr/final.def]
set report_file [setting_from_env CHECK_REPORT $repo_dir/build/route_drc/route_drc.rpt]
set work_dir [file dirname $report_file]
set_thread_count 4

# The checker splits the die into tiles of 7 gcells and reads each tile with a halo of 2 um. Wires cut at the
# edge of a halo give false markers there (line ends, corners, widths). Every layout is therefore checked twice,
# on two tile grids of different pitch, and a marker counts if one of the checks finds it away from its own halo
# edges, or if both find it on their edges.
set tile_pitches {17.0 15.4}
set halo 2000
set edge_margin 100

proc read_markers {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
    dict set markers [list [string trim $type] $layer {*}$box] [string trim $sources]
  }
  if {[regexp -all -line {^violation type} $text] > 0 && [dict size $markers] == 0} {
    error "no marker could be read from $file"
  }
  return $markers
}

proc near_halo_edge {low high origin tile} {
  foreach side [list $::halo [expr {-$::halo}]] {
    set line [expr {$origin + $side}]
    set first [expr {($low - $line - $::edge_margin) / $tile}]
    for {set k [expr {$first - 1}]} {$k <= $first + 2} {incr k} {
      set at [expr {$line + $k * $tile}]
      if {$at >= $low - $::edge_margin && $at <= $high + $::edge_margin} {
        return 1
      }
    }
  }
  return 0
}

if {[catch {
  # DESIGN
  file mkdir $work_dir
  set start [clock seconds]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]

  # CHECKS ON TWO TILE GRIDS
  set results {}
  foreach pitch $tile_pitches {
    set step [expr {int($pitch * $dbu / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set raw_file [file join $work_dir [file rootname [file tail $report_file]]_tile$pitch.rpt]
    drt::check_drc -output_file $raw_file -marker_name route_drc_$pitch
    set found [read_markers $raw_file]
    set expected [[$block findMarkerCategory route_drc_$pitch] getMarkerCount]
    if {[dict size $found] > $expected} {
      error "$raw_file holds [dict size $found] markers, the database $expected"
    }
    lappend results [list [expr {7 * $step}] $found]
    puts "route_drc: tiles of $pitch um: $expected markers before the edge filter, [expr {[clock seconds] - $start}] s"
  }

  # EDGE FILTER
  set counted {}
  set edge_only {}
  set all_keys [lsort -unique [concat {*}[lmap result $results { dict keys [lindex $result 1] }]]]
  foreach key $all_keys {
    lassign $key type layer x1 y1 x2 y2
    set seen_clear 0
    set seen_edge 0
    foreach result $results {
      lassign $result tile found
      if {![dict exists $found $key]} {
        continue
      }
      if {[near_halo_edge $x1 $x2 [$die xMin] $tile] || [near_halo_edge $y1 $y2 [$die yMin] $tile]} {
        incr seen_edge
      } else {
        incr seen_clear
      }
      set sources [dict get $found $key]
    }
    if {$seen_clear > 0 || $seen_edge == [llength $results]} {
      dict set counted $key $sources
    } else {
      dict set edge_only $key $sources
    }
  }

  # REPORT
  set count [dict size $counted]
  set stream [open $report_file w]
  puts $stream "layout: [file normalize $def_file]"
  puts $stream "tile pitches (um): $tile_pitches"
  puts $stream "markers: $count"
  puts $stream "left out at tile edges: [dict size $edge_only]"
  set tally {}
  dict for {key sources} $counted {
    dict incr tally [lrange $key 0 1]
  }
  dict for {kind number} $tally {
    puts $stream [format "  %-28s %-4s %6d" {*}$kind $number]
  }
  dict for {key sources} $counted {
    lassign $key type layer x1 y1 x2 y2
    puts $stream [format "%s %s (%.3f %.3f) (%.3f %.3f) %s" $type $layer \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $sources]
  }
  close $stream
  puts "route_drc: [expr {[clock seconds] - $start}] s, report $report_file"
  puts "route_drc: $count markers"
} message]} {
  puts "route_drc: failed: $message"
  exit 1
}
if {$count > 0} {
  exit 1
}
