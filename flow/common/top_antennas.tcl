# A partition's abstract has no antenna values, so the router cannot see the gates behind its inputs nor
# count its outputs' wires into the gates that they drive. Each such net gets a diode cell: one beside each
# input pin of the partition, outside its halo, and one beside each gate that an output pin drives. The
# cells are placed near their pins for the legalizer. Returns the count.
proc add_partition_antennas {master_name diode_name halo} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_name]
  set margin [ord::microns_to_dbu [expr {$halo + 2.0}]]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lassign [outside_box $box $x $y $margin] x y
        add_diode $block $diode $net $x $y [incr count]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [$load getInst] eq $inst} continue
          set gate [$load getInst]
          if {[[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} continue
          lassign [$gate getLocation] x y
          set cell [add_diode $block $diode $net $x $y [incr count]]
          # a gate inside a region keeps its diode there
          if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $cell
          }
        }
      }
    }
  }
  return $count
}

proc add_diode {block master net x y index} {
  set cell [odb::dbInst_create $block $master partition_antenna_$index]
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The point nearest to (x, y) that lies margin outside the box.
proc outside_box {box x y margin} {
  set distances [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  switch $side {
    left { set x [expr {[$box xMin] - $margin}] }
    right { set x [expr {[$box xMax] + $margin}] }
    bottom { set y [expr {[$box yMin] - $margin}] }
    top { set y [expr {[$box yMax] + $margin}] }
  }
  list $x $y
}
