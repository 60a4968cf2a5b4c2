# Builds a tree of buffers under a net of many loads: the loads are halved by x and by y in turn until each
# group holds at most fanout of them, each group gets a buffer at its centre, and the buffers are grouped
# the same way until the driver has at most fanout loads. The buffers are placed for legalization and named
# prefix_N. Returns the number of buffers.
proc buffer_tree {net master fanout prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      flow_fail "load [[$iterm getInst] getName] of [$net getName] has no place"
    }
    lappend sinks [list $x $y $iterm]
  }
  set count 0
  while {[llength $sinks] > $fanout} {
    set next {}
    foreach group [split_by_location $sinks $fanout 0] {
      incr count
      set buffer [load_buffer $group $master ${prefix}_$count ${prefix}_net_$count NULL]
      lassign [$buffer getLocation] x y
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set sinks $next
  }
  foreach entry $sinks {
    set iterm [lindex $entry 2]
    if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
  }
  return $count
}

# Drives a group of loads {x y iterm} from a new buffer at their centre, named name, with its output net
# named net_name. The buffer's input is left open where feed is NULL. Returns the buffer.
proc load_buffer {loads master name net_name feed} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block $net_name]
  set sum_x 0
  set sum_y 0
  foreach entry $loads {
    lassign $entry x y iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $out
  }
  if {$feed ne "NULL"} { [$buffer findITerm A] connect $feed }
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Halves a list of {x y item} by x and by y in turn, down to groups of at most size.
proc split_by_location {items size axis} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {1 - $axis}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $other] \
    [split_by_location [lrange $sorted $half end] $size $other]
}

# The net where a signal spreads out, past the lone buffers and inverters that synthesis put behind its driver.
proc spread_net {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    set next [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    if {[lindex $next 0] eq "NULL"} break
    set net [lindex $next 0]
  }
  return $net
}

# Gives a register a clock branch of its own from the top of its tree: a chain of buffers, spaced evenly
# on the line from the tree's root buffer to the register, fed from the root buffer's net. The buffers
# that the register's old leaf leaves without a load are removed. Returns the number of buffers added.
proc clock_branch {inst_name pin_name master spacing prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name"
  }
  set sink [$inst findITerm $pin_name]
  lassign [$sink getAvgXY] found sink_x sink_y
  set leaf [$sink getNet]

  # the net of the tree's root buffer
  set tap ""
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    set tap $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$tap eq ""} {
    flow_fail "$inst_name has no buffered clock tree"
  }
  lassign [[[$tap getFirstOutput] getInst] getLocation] root_x root_y
  set length [expr {(abs($sink_x - $root_x) + abs($sink_y - $root_y)) / double($units)}]
  set count [expr {max(1, int(ceil($length / $spacing)) - 1)}]

  # the chain, from the root outwards
  $sink disconnect
  set buffer_master [[ord::get_db] findMaster $master]
  set feed $tap
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$step]
    set out [odb::dbNet_create $block ${prefix}_net_$step]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($root_x + $fraction * ($sink_x - $root_x))}] \
      [expr {int($root_y + $fraction * ($sink_y - $root_y))}]
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $sink connect $feed

  # unloaded buffers of the old leaf
  set idle $leaf
  while {[llength [lmap iterm [$idle getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 0} {
    set buffer [[$idle getFirstOutput] getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $idle
    set idle $above
  }
  return $count
}

# Builds a buffer tree under a net whose loads lie all round the partitions. The loads are parted into
# zones (above the blocks, below them, and in their band by the block centres to the left), each zone gets
# a tree of its own under a buffer at its loads' centre, and the driver feeds the zone buffers. A tree by
# location alone put loads from both sides of a partition under one buffer, whose wire the repairs then
# led round the block through dozens of buffers. Returns the number of buffers.
proc zoned_buffer_tree {net master fanout prefix block_master} {
  set block [ord::get_db_block]
  set centres {}
  set bottom ""
  set top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
  }
  if {![llength $centres]} {
    flow_fail "no instance of $block_master to part the loads of [$net getName] by"
  }
  set zones [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      flow_fail "load [[$iterm getInst] getName] of [$net getName] has no place"
    }
    if {$y >= $top} {
      set zone north
    } elseif {$y <= $bottom} {
      set zone south
    } else {
      set zone band[llength [lmap centre $centres { expr {$centre < $x ? 1 : [continue]} }]]
    }
    dict lappend zones $zone [list $x $y $iterm]
  }
  set count 0
  dict for {zone sinks} $zones {
    if {[llength $sinks] < 2} continue
    set buffer [load_buffer $sinks $master ${prefix}_$zone ${prefix}_${zone}_net $net]
    incr count [expr {1 + [buffer_tree [[$buffer findITerm X] getNet] $master $fanout ${prefix}_$zone]}]
  }
  return $count
}
