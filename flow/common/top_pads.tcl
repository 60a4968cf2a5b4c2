# Puts the register behind each output pad (through buffers and inverters) on the core row nearest to the
# pad, in line with it, and fixes it there. An output timed against its clock at the port has the tree's
# latency, the register's delay and the pad's own 4.5 ns or so in its budget, so the wire between them
# must stay short. Registers of a region go only to rows inside it. Returns the count.
proc place_pad_registers {pad_pattern} {
  set placed 0
  foreach pad [[ord::get_db_block] getInsts] {
    if {![string match $pad_pattern [[$pad getMaster] getName]]} continue
    set register [pad_register [[$pad findITerm c2p] getNet]]
    if {$register eq ""} continue
    place_beside $register $pad
    incr placed
  }
  return $placed
}

# Puts a cell on the free row place nearest to a pad, in line with it, and fixes it there.
proc place_beside {inst pad} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set taken {}
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$other getPlacementStatus] eq "FIRM" && ![$master isBlock] && ![$master isPad]} {
      set box [$other getBBox]
      lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set spot [free_spot $block $inst $x $y $taken]
  if {$spot eq ""} {
    flow_fail "no row near [$pad getName] takes [$inst getName]"
  }
  lassign $spot row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# the register that drives a net, through single buffers and inverters
proc pad_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The free place on a row nearest to (x, y) for the register, clear of the places already taken; a
# member of a region takes a row inside the region, any other register a row outside every region.
proc free_spot {block register x y taken} {
  set width [[$register getMaster] getWidth]
  set group [$register getGroup]
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] - [$rbox xMin] < $width} continue
    if {[in_region $block $rbox] != ($group ne "NULL")} continue
    set site [$row getSpacing]
    set left [expr {min(max($x - $width / 2, [$rbox xMin]), [$rbox xMax] - $width)}]
    set left [expr {[$rbox xMin] + (($left - [$rbox xMin]) / $site) * $site}]
    foreach entry [lsort -integer -index 1 $taken] {
      lassign $entry taken_y taken_left taken_right
      if {$taken_y == [$rbox yMin] && $left < $taken_right && $taken_left < $left + $width} {
        set left [expr {[$rbox xMin] + (($taken_right - [$rbox xMin] + $site - 1) / $site) * $site}]
      }
    }
    if {$left + $width > [$rbox xMax]} continue
    set distance [expr {abs($left + $width / 2 - $x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $left]
      set best_distance $distance
    }
  }
  return $best
}

proc in_region {block rbox} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$rbox xMin] < [$box xMax] && [$box xMin] < [$rbox xMax] && [$rbox yMin] < [$box yMax] && [$box yMin] < [$rbox yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Bond pads put every port on TopMetal2, while signal nets, their ports included, must stay at or below the
# top routing layer. Each signal port is drawn on its pad cell's own pin on that layer instead, where the
# pad's metal joins the bond pad. Returns the count.
proc ports_on_pad_pins {pad_pattern layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match $pad_pattern [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      flow_fail "port [$bterm getName] has no pad"
    }
    set box [$pin getBBox]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
  }
  return $moved
}
