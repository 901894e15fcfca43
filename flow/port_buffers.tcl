# PORT BUFFERS
# Every data port meets one buffer next to its pin: buffer_ports puts it there in the placement stage, and from
# then on the port's net and its buffer are held dont_touch, so that no later repair sizes the buffer away or
# hangs other logic on the port's net. Clock ports get their buffers with the clock trees, and the held inputs
# (scan enable, test mode, scan clock) theirs with their own trees, so they are not data ports here.
# Needs a loaded database.

# Ports buffered by their own trees
set tree_ports {^(core_clk|pclk|rx_clk\[[0-9]+\]|scan_clk|scan_en|test_mode)$}

proc data_port_names {} {
  global tree_ports
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && ![regexp $tree_ports $name]} {
      lappend names $name
    }
  }
  return $names
}

# The buffer alone on a data port's net ("unread" for an input that nothing reads), or a text that says what
# else the net holds
proc port_buffer {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list "" "no port $name"]
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [list "" "$name has no net"]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
    return [list unread ""]
  }
  if {[llength $iterms] != 1} {
    set pins [lmap iterm $iterms { format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[[$iterm getInst] getMaster] getName] }]
    return [list "" "$name meets [llength $iterms] cell pins: [join $pins {, }]"]
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    return [list "" "$name meets [$inst getName] ([[$inst getMaster] getName]), not a buffer"]
  }
  return [list $inst ""]
}

proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set held 0
  set unread 0
  foreach name [data_port_names] {
    lassign [port_buffer $block $name] inst problem
    if {$problem ne ""} {
      error "port buffers: $problem"
    }
    if {$inst eq "unread"} {
      incr unread
      continue
    }
    [[$block findBTerm $name] getNet] setDoNotTouch 1
    $inst setDoNotTouch 1
    incr held
  }
  puts "port buffers: $held data ports, each net and its buffer held dont_touch; $unread inputs unread"
}

# Fails the stage when any data port meets more than its one buffer
proc check_port_buffers {stage} {
  set block [ord::get_db_block]
  set problems {}
  set count 0
  set unread 0
  foreach name [data_port_names] {
    lassign [port_buffer $block $name] inst problem
    if {$problem ne ""} {
      lappend problems $problem
    } elseif {$inst eq "unread"} {
      incr unread
    } elseif {![$inst isDoNotTouch] || ![[[$block findBTerm $name] getNet] isDoNotTouch]} {
      lappend problems "$name: its net or buffer [$inst getName] is not held dont_touch"
    }
    incr count
  }
  if {$count == 0} {
    error "port buffers after $stage: no data ports found"
  }
  if {[llength $problems] > 0} {
    error "port buffers after $stage: [llength $problems] of $count data ports fail:\n  [join $problems "\n  "]"
  }
  puts "port buffers after $stage: each of [expr {$count - $unread}] data ports meets one buffer; $unread inputs unread"
}
