# Places SRAMs in a column from the top downwards, with their left edges at x. Each entry is an instance
# and its orientation; a gap of channel is left wherever two pin edges meet (R0 above MX), none elsewhere.
proc place_sram_column {x top entries height channel} {
  set y $top
  set last ""
  foreach {name orientation} $entries {
    if {$last eq "R0" && $orientation eq "MX"} {
      set y [expr {$y - $channel}]
    }
    set y [expr {$y - $height}]
    place_macro -macro_name $name -location [list $x [snap $y 0.005]] -orientation $orientation -exact
    set last $orientation
  }
  return $y
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Fixes every block so that placers and repairs leave them where they were put.
proc fix_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Hard placement blockages around each block, for pin access and to keep cells off its edges.
proc add_macro_halos {halo} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Puts the register that each output pin of the master's instances drives (the read register, with no logic before it) on the
# two rows next to the pin edge, in pin order, and fixes it there.
proc place_read_registers {halo master} {
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set margin [ord::microns_to_dbu $halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set wanted {}
    set pin_y ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set pin_y $y
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {$register ne $inst && [[$register getMaster] isSequential]} {
          lappend wanted [list $x $register]
        }
      }
    }
    if {![llength $wanted]} continue
    set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
    set rows [channel_rows $block $box $below $margin]
    set index 0
    set ends [lrepeat [llength $rows] 0]
    foreach entry [lsort -integer -index 0 $wanted] {
      lassign $entry x register
      set slot [expr {$index % [llength $rows]}]
      set row [lindex $rows $slot]
      set width [[$register getMaster] getWidth]
      set origin [[$row getBBox] xMin]
      set left [expr {max($x - $width / 2, [lindex $ends $slot])}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      $register setOrient [$row getOrient]
      $register setLocation $left [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      lset ends $slot [expr {$left + $width}]
      incr index
    }
  }
}

# The two rows nearest to a block's pin edge, outside its halo.
proc channel_rows {block box below margin} {
  set found {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
    if {$below && [$rbox yMax] <= [$box yMin] - $margin} {
      lappend found [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    } elseif {!$below && [$rbox yMin] >= [$box yMax] + $margin} {
      lappend found [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  lmap entry [lrange [lsort -integer -index 0 $found] 0 1] { lindex $entry 1 }
}

# Places blocks at given origins and orientations (entries: instance x y orientation).
proc place_blocks {entries} {
  foreach {name x y orientation} $entries {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# A square at the core's north-east corner kept free of cells and of wires on the given layers.
proc add_corner_keepout {size layers} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set side [ord::microns_to_dbu $size]
  set box [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
  odb::dbBlockage_create $block {*}$box
  cut_rows_at $box
  foreach name $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box
  }
  return $box
}

# Shortens the rows that reach into a box at the right edge of the core, so that no rail is drawn there.
proc cut_rows_at {box} {
  lassign $box left bottom right top
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $bottom || [$rbox yMin] >= $top || [$rbox xMax] <= $left || [$rbox xMin] >= $right} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($left - $x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
  }
}

# A region of the floorplan: every instance whose name matches one of the patterns is kept inside the box
# (in microns), with the logic that feeds only those instances. Only registers keep their unit's name in a
# flat netlist, so the unnamed gates join through their loads.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set queue [dict values $members]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isPad]
            || ([$master isSequential] && ![is_clock_gate $master])} continue
        if {[feeds_only $cell $members]} {
          dict set members [$cell getName] $cell
          lappend queue $cell
        }
      }
    }
  }
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  dict size $members
}

# Synthesis names the gates that it infers after no module, so a region takes a gate in by its loads.
proc is_clock_gate {master} {
  return [string match *lgcp* [$master getName]]
}

proc feeds_only {cell members} {
  foreach out [$cell getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    if {[llength [[$out getNet] getBTerms]]} { return 0 }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { return 0 }
    }
  }
  return 1
}
