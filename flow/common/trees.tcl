# Builds a tree of buffers under a net of many loads: the loads are halved by x and by y in turn until each
# group holds at most fanout of them, each group gets a buffer at its centre, and the buffers are grouped
# the same way until the driver has at most fanout loads. The buffers are placed for legalization and named
# prefix_N. Returns the number of buffers.
proc buffer_tree {net master fanout prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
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
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$count]
      set out [odb::dbNet_create $block ${prefix}_net_$count]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $out
      }
      [$buffer findITerm X] connect $out
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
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
