# Cells that repairs and the tree builder add join no region, and the legalizer keeps every other cell out
# of a region, so the buffers of nets inside one stood at its edge, below the north strip in the central
# channel's mouth. Each cell that feeds only members of a region's group joins the group, through chains of
# such cells, before the cells are legalized. Clock gates join too, since synthesis names the gates that
# it infers after no module. Other registers, blocks and pads keep their place, and so do the buffers
# that a block's output drives, which stand at its pin against the pin's load limit. Returns the count.
proc join_region_feeders {} {
  set joined 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      set members {}
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
      set queue [$group getInsts]
      while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[dict exists $members [$cell getName]] || [$cell getGroup] ne "NULL" || [$master isBlock]
                || [$master isPad] || ([$master isSequential] && ![string match *lgcp* [$master getName]])
                || [$cell getPlacementStatus] in {FIRM LOCKED FIXED}} continue
            if {![loads_inside $cell $members] || [block_driven $cell]} continue
            dict set members [$cell getName] 1
            $group addInst $cell
            lappend queue $cell
            incr joined
          }
        }
      }
    }
  }
  incr joined [join_region_inliers]
  return $joined
}

# A cell that a repair put down inside a region's outline joins the region's group, so that the legalizer
# keeps it where the repair meant it. Pushed out, the buffers of a net that crosses the north strip stood
# along its lower edge, and the repairs strung dozens of them between the pads and the core. Returns the
# count.
proc join_region_inliers {} {
  set joined 0
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isPad] || [$master isSequential] || [$master getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

proc block_driven {cell} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}

proc loads_inside {cell members} {
  foreach out [$cell getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    if {[llength [[$out getNet] getBTerms]]} { return 0 }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { return 0 }
    }
  }
  return 1
}

# Gives the loads of a net that lie in a region a buffer of their own, placed among them and joined to the
# region's group, so that a tree by location never mixes them with loads on the far side of the blocks
# between. Returns the buffer's output net, or NULL where the net has no such loads or no others.
proc region_branch {net master prefix} {
  set inside {}
  set outside 0
  set group "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_group [[$iterm getInst] getGroup]
    if {$load_group ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend inside [list $x $y $iterm]
      set group $load_group
    } else {
      incr outside
    }
  }
  if {![llength $inside] || !$outside} {
    return "NULL"
  }
  set buffer [load_buffer $inside $master $prefix ${prefix}_net $net]
  $group addInst $buffer
  return [[$buffer findITerm X] getNet]
}

# Setup and hold repair behind the clock tree and the routes, each pass legalized with the regions' groups
# first joined by the cells it added. The arguments go to the design repair.
proc repair_and_legalize {args} {
  repair_design_test_pins {*}$args
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  puts "regions: [join_region_feeders] cells joined"
  detailed_placement

  # the test pins' buffers where the regions put them
  repair_design_test_pins {*}$args
  puts "regions: [join_region_inliers] cells joined"
  detailed_placement

  # The design repair after legalization strings buffers on long reset and scan nets, some of them on timed
  # paths, so setup and hold are repaired once more. This pass neither removes buffers nor sizes cells down,
  # which would give drivers back loads over their limit.
  repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal -skip_size_down
  repair_timing -hold -hold_margin $::hold_margin
  puts "regions: [join_region_feeders] cells joined"
  detailed_placement
}
