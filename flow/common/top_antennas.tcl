# The partition's abstract gives the gate area behind each input and the diffusion behind each output, so
# the router counts both. An input's gate is reached inside the partition only through its upper layers,
# which lets the charge of the top's lower wires reach it before its own protection does: each input pin
# gets a diode cell beside it, outside the halo, placed near the pin for the legalizer. Returns the count.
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
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lassign [outside_box $box $x $y $margin] x y
      add_diode $block $diode $net $x $y [incr count]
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
