# A row cut by a macro halo, the keep-out or the core edge can end up to a whole pitch past the last M5
# strap of a net. It is then fed from one side, and the cells at its end draw their current along the 18 nm
# rails and through a single-cut stack. An in-between strap stays over the rows that end beyond it with no
# other strap in between, so that no row end is more than half a pitch from a strap. Everywhere else the
# in-between straps and their vias are removed again, to keep M5 free for signals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set pitch_dbu [expr {round($m5_pitch * $dbu)}]
set pair_dbu [expr {round(([dict get $m5_strap width] + [dict get $m5_strap spacing]) * $dbu)}]
set feed_x0 [expr {$core_x0 + round($m5_feed_offset * $dbu)}]
set tolerance 2                 ;# dbu, for rounding in strap centres
set feed_nets {VDD VSS}

# Straps by net: those of the grid that feed rows, and the in-between ones by pair number
foreach net_name $feed_nets {
  set grid_straps($net_name) {}
  set feed_straps($net_name) [dict create]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set phase [expr {[$box xCenter] - $feed_x0}]
      set pair [expr {int(floor(double($phase + $tolerance) / $pitch_dbu))}]
      set remainder [expr {$phase - $pair * $pitch_dbu}]
      if {abs($remainder) <= $tolerance || abs($remainder - $pair_dbu) <= $tolerance} {
        dict lappend feed_straps($net_name) $pair $box
      } else {
        lappend grid_straps($net_name) [list [$box xCenter] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Rows that need each in-between strap, as spans of y by net and pair
set pair_rows [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x0 [$row_box xMin]
  set x1 [$row_box xMax]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  foreach net_name $feed_nets {
    set feeds {}
    foreach strap $grid_straps($net_name) {
      lassign $strap x strap_y0 strap_y1
      if {$x >= $x0 && $x <= $x1 && $strap_y0 <= $y0 && $strap_y1 >= $y1} {
        lappend feeds $x
      }
    }
    dict for {pair boxes} $feed_straps($net_name) {
      foreach box $boxes {
        set x [$box xCenter]
        if {$x < $x0 || $x > $x1 || [$box yMin] > $y0 || [$box yMax] < $y1} {
          continue
        }
        set west_fed 0
        set east_fed 0
        foreach feed $feeds {
          if {$feed < $x} { set west_fed 1 } else { set east_fed 1 }
        }
        if {!($west_fed && $east_fed)} {
          dict lappend pair_rows [list $net_name $pair] [list $y0 $y1]
        }
      }
    }
  }
}
dict for {key rows} $pair_rows {
  set spans {}
  foreach rows_span [lsort -integer -index 0 $rows] {
    lassign $rows_span y0 y1
    if {[llength $spans] > 0 && [lindex $spans end 1] >= $y0} {
      lset spans end 1 [expr {max([lindex $spans end 1], $y1)}]
    } else {
      lappend spans [list $y0 $y1]
    }
  }
  dict set pair_rows $key $spans
}

# Cut each in-between strap to its spans. Its stacks (vias, and the M3 and M4 patches between them) go
# where their centre lies outside the spans, and the cut strap still covers every via it keeps.
set kept_straps 0
set kept_length 0
foreach net_name $feed_nets {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set strap_stacks [dict create]
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7}} {
        continue
      }
      lassign [$box getViaXY] x y
    } elseif {[[$box getTechLayer] getName] in {M3 M4 M6 M7}} {
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      continue
    }
    set pair [expr {int(floor(double($x - $feed_x0 + $tolerance) / $pitch_dbu))}]
    if {![dict exists $feed_straps($net_name) $pair]} {
      continue
    }
    foreach strap [dict get $feed_straps($net_name) $pair] {
      if {[$box xMin] >= [$strap xMin] - $tolerance && [$box xMax] <= [$strap xMax] + $tolerance
          && $y >= [$strap yMin] && $y <= [$strap yMax]} {
        dict lappend strap_stacks $strap $box
      }
    }
  }

  dict for {pair boxes} $feed_straps($net_name) {
    set spans {}
    if {[dict exists $pair_rows [list $net_name $pair]]} {
      set spans [dict get $pair_rows [list $net_name $pair]]
    }
    foreach box $boxes {
      set reach {}
      foreach span $spans {
        lassign $span y0 y1
        if {$y1 >= [$box yMin] && $y0 <= [$box yMax]} {
          lappend reach [list $y0 $y1 $y0 $y1]
        }
      }
      set stack {}
      if {[dict exists $strap_stacks $box]} {
        set stack [dict get $strap_stacks $box]
      }
      foreach part $stack {
        set part_y [$part yCenter]
        set inside -1
        for {set index 0} {$index < [llength $reach]} {incr index} {
          lassign [lindex $reach $index] y0 y1
          if {$part_y >= $y0 && $part_y <= $y1} {
            set inside $index
          }
        }
        if {$inside < 0} {
          odb::dbSBox_destroy $part
        } elseif {[$part isVia]} {
          lassign [lindex $reach $inside] y0 y1 low high
          lset reach $inside [list $y0 $y1 [expr {min($low, [$part yMin])}] [expr {max($high, [$part yMax])}]]
        }
      }

      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set box_y0 [$box yMin]
      set box_y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach span $reach {
        lassign $span y0 y1 low high
        set low [expr {max($low, $box_y0)}]
        set high [expr {min($high, $box_y1)}]
        odb::dbSBox_create $wire $layer $x0 $low $x1 $high $shape
        incr kept_straps
        set kept_length [expr {$kept_length + $high - $low}]
        puts [format "pdn: row end strap %s x %.3f y %.3f to %.3f" $net_name [expr {($x0 + $x1) / 2.0 / $dbu}] \
          [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
      }
    }
  }
}
puts [format "pdn: %d row end straps, %.1f um of M5" $kept_straps [expr {double($kept_length) / $dbu}]]
