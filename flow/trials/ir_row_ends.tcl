source [file join [file dirname [info script]] .. settings.tcl]

# INPUTS
# IR_DB    database with its power grid (pdn.odb or any later stage)
# IR_TAIL  tail in um above which a row end is listed; default half the M5 pitch
# IR_OUT   folder for the table of row ends
set database [setting_from_env IR_DB $pnr_dir/pdn.odb]
set tail_limit [setting_from_env IR_TAIL [expr {[dict get $m5_strap pitch] / 2}]]
set out_dir [setting_from_env IR_OUT $repo_dir/build/ir_trial]
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set halo [expr {round($macro_halo * $dbu)}]

# M5 STRAPS AND M2 RAILS BY NET
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set rails($net_name) [dict create]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M5 { lappend straps($net_name) [list [$box xCenter] [$box yMin] [$box yMax]] }
        M2 { dict set rails($net_name) [$box yCenter] 1 }
      }
    }
  }
}

# What cuts a row at x: the core edge, or the keep-out or a macro within two halos of it
proc row_end_cause {x y} {
  global block core keepout halo
  if {$x <= [$core xMin] || $x >= [$core xMax]} {
    return core_edge
  }
  set reach [expr {2 * $halo}]
  if {$x >= [$keepout xMin] - $reach && $x <= [$keepout xMax] + $reach
      && $y >= [$keepout yMin] - $reach && $y <= [$keepout yMax] + $reach} {
    return keep-out
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return [string map {\\ {}} [$inst getName]]
    }
  }
  return unknown
}

# TAIL OF EACH ROW END
# The tail is the distance from the row's end to the nearest strap of the net that crosses the row's rail
# of that net.
set ends [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x0 [$row_box xMin]
  set x1 [$row_box xMax]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  foreach net_name {VDD VSS} {
    set rail_y [expr {[dict exists $rails($net_name) $y0] ? $y0 : $y1}]
    set feeds {}
    foreach strap $straps($net_name) {
      lassign $strap x strap_y0 strap_y1
      if {$x >= $x0 && $x <= $x1 && $strap_y0 <= $rail_y && $strap_y1 >= $rail_y} {
        lappend feeds $x
      }
    }
    if {[llength $feeds] == 0} {
      puts [format "rows: %s has no %s strap over it (%.3f to %.3f um at y %.3f)" [$row getName] $net_name \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}]]
      continue
    }
    set feeds [lsort -integer $feeds]
    foreach {side x_end tail} [list west $x0 [expr {[lindex $feeds 0] - $x0}] east $x1 [expr {$x1 - [lindex $feeds end]}]] {
      set key [list $side $x_end $net_name]
      if {![dict exists $ends $key]} {
        dict set ends $key [list 0 $tail 0 $y0 $y1]
      }
      lassign [dict get $ends $key] rows worst listed low high
      incr rows
      if {$tail > $tail_limit * $dbu} {
        incr listed
      }
      dict set ends $key [list $rows [expr {max($worst, $tail)}] $listed [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
    }
  }
}

# TABLE
# One line for each row end column: side, x, net, rows, rows over the limit, worst tail, y span, cause.
set table [open [file join $out_dir row_ends.tsv] w]
puts $table [join {side x_um net rows rows_over worst_tail_um y0_um y1_um cause} \t]
set over_columns 0
set worst_tail 0
foreach key [lsort -index 1 -integer [dict keys $ends]] {
  lassign $key side x_end net_name
  lassign [dict get $ends $key] rows worst listed low high
  set cause [row_end_cause $x_end [expr {($low + $high) / 2}]]
  set line [list $side [format %.3f [expr {double($x_end) / $dbu}]] $net_name $rows $listed \
    [format %.3f [expr {double($worst) / $dbu}]] [format %.3f [expr {double($low) / $dbu}]] \
    [format %.3f [expr {double($high) / $dbu}]] $cause]
  puts $table [join $line \t]
  if {$listed > 0} {
    incr over_columns
    puts "rows: [join $line {  }]"
  }
  set worst_tail [expr {max($worst_tail, $worst)}]
}
close $table
puts [format "rows: %d row end columns, %d with rows more than %.2f um past their last strap, worst tail %.3f um" \
  [dict size $ends] $over_columns $tail_limit [expr {double($worst_tail) / $dbu}]]
