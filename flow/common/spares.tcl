# Spare groups for metal-only changes. Each group holds one cell of each spare master, with every input on
# a tie-low cell and every output open, so that a change cuts an input from its tie net and joins it and
# the output to the logic in metal alone.

# Points every 10 um along every row, so that a cell that a later repair or the clock tree puts down anywhere
# in the rows has a group within reach too.
proc spare_row_points {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {10 * $dbu}]
  set points {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x [$box yMin]]
    }
  }
  return $points
}

# Returns the group centres in database units. The row points are counted in square bins of bin_um, and
# the sites are chosen greedily: each next one at the bin whose reach covers the most points not yet
# covered, until every bin is covered, and then the sites that others make redundant are dropped. A site
# stands at the mean of its bin's points, so it lies in the rows.
proc spare_group_sites {bin_um reach_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]
  set counts {}
  set sums {}
  foreach point [spare_row_points] {
    lassign $point x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr counts $key
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] sx sy
      dict set sums $key [list [expr {$sx + $x}] [expr {$sy + $y}]]
    } else {
      dict set sums $key [list $x $y]
    }
  }
  set keys [lsort -dictionary [dict keys $counts]]

  # bins within reach of each bin, and each bin's gain
  set span [expr {int(floor(double($reach_um) / $bin_um))}]
  set limit [expr {(double($reach_um) / $bin_um) ** 2}]
  set near {}
  set gain {}
  foreach key $keys {
    lassign $key bx by
    set list {}
    set total 0
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        if {$dx * $dx + $dy * $dy > $limit} continue
        set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {[dict exists $counts $other]} {
          lappend list $other
          incr total [dict get $counts $other]
        }
      }
    }
    dict set near $key $list
    dict set gain $key $total
  }

  set covered {}
  set chosen {}
  set left [llength $keys]
  while {$left > 0} {
    set best ""
    set best_gain 0
    foreach key $keys {
      if {[dict get $gain $key] > $best_gain} {
        set best $key
        set best_gain [dict get $gain $key]
      }
    }
    lappend chosen $best
    foreach key [dict get $near $best] {
      dict incr covered $key
      if {[dict get $covered $key] > 1} continue
      incr left -1
      foreach other [dict get $near $key] {
        dict incr gain $other [expr {-[dict get $counts $key]}]
      }
    }
  }

  # A site whose every bin another site also covers is dropped, the latest chosen first.
  set kept {}
  foreach site [lreverse $chosen] {
    set needed 0
    foreach key [dict get $near $site] {
      if {[dict get $covered $key] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
    } else {
      foreach key [dict get $near $site] {
        dict incr covered $key -1
      }
    }
  }

  set sites {}
  foreach key [lreverse $kept] {
    lassign [dict get $sums $key] sx sy
    set count [dict get $counts $key]
    lappend sites [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $sites
}

# the net that clocks the most registers, other than a clock gate's output
proc spare_clock_net {clock_pin} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gated 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} continue
    dict incr loads [[$iterm getNet] getName]
  }
  set best ""
  dict for {name count} $loads {
    if {$best eq "" || $count > [dict get $loads $best]} { set best $name }
  }
  return [[ord::get_db_block] findNet $best]
}

# Places a group at each site. masters lists the spare masters with their input pins; tie_master drives at
# most fanout inputs a net. A spare flop's clock pin joins the main clock net, so that the tree gives it a
# leaf and a change needs no new clock wire, and its reset is tied, which holds it in reset. A group
# inside a region joins the region's group, so that the legalizer keeps it there. The flops stay free of
# dont_touch, which the tree builder refuses. Returns the count of cells placed.
proc place_spare_groups {sites masters tie_master tie_pin fanout clock_pin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie [$db findMaster $tie_master]
  set clock [spare_clock_net $clock_pin]
  set placed 0
  set number 0
  foreach site $sites {
    lassign $site x y
    set region_group NULL
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set region_group [lindex [$region getGroups] 0]
        }
      }
    }

    set members {}
    set inputs {}
    set counts {}
    foreach {kind master_name pins} $masters {
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master_name] \
        spare_g${number}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      lappend members $inst
      foreach pin $pins {
        lappend inputs [$inst findITerm $pin]
      }
      set clock_iterm [$inst findITerm $clock_pin]
      if {$clock_iterm ne "NULL"} {
        $clock_iterm connect $clock
      }
    }
    for {set first 0; set k 0} {$first < [llength $inputs]} {incr first $fanout; incr k} {
      set inst [odb::dbInst_create $block $tie spare_g${number}_tie_$k]
      set net [odb::dbNet_create $block spare_g${number}_low_$k]
      [$inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $inst
    }

    foreach inst $members {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$region_group ne "NULL"} {
        $region_group addInst $inst
      }
      incr placed
    }
    incr number
  }
  return $placed
}

# The revision cells keep both ties of each bit, the unused one with an open output.
proc keep_revision_cells {pattern} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# The spare clock gate joins the group nearest the core's centre. Its clock is a leaf of the main tree and
# its test enable is on scan_en from the start, its enable is on a tie-low cell of its own and its output
# is open, so that a change gives a spare group a gated clock by cutting the enable from its tie.
proc place_spare_gate {sites master clock_pin test_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  set best -1
  set best_distance 0
  set number 0
  foreach site $sites {
    lassign $site x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $number
      set best_distance $distance
    }
    incr number
  }
  lassign [lindex $sites $best] x y

  set gate [odb::dbInst_create $block [$db findMaster $master] spare_g${best}_cgate_0]
  [$gate findITerm $clock_pin] connect [spare_clock_net $clock_pin]
  [$gate findITerm SCE] connect [$block findNet $test_net]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_g${best}_tie_cgate]
  set net [odb::dbNet_create $block spare_g${best}_low_cgate]
  [$tie findITerm L_LO] connect $net
  [$gate findITerm GATE] connect $net
  $net setDoNotTouch 1
  foreach inst [list $gate $tie] {
    $inst setDoNotTouch 1
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach inst [list $gate $tie] {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }
  return [$gate getName]
}
