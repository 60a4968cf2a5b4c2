# Swaps every flop for its scan twin (map: plain master, scan master), keeps its connections and
# ties the scan enable of the new flops and of every clock gate to the scan_en net.
proc swap_scan_flops {map scan_enable clock_gate} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $map $master]} {
      set name [$inst getName]
      set status [$inst getPlacementStatus]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block [$db findMaster [dict get $map $master]] $name]
      foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
      }
      if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
      }
      [$twin findITerm SCE] connect $enable
      incr count
    } elseif {$master eq $clock_gate} {
      set sce [$inst findITerm SCE]
      set old [$sce getNet]
      $sce disconnect
      $sce connect $enable
      remove_idle_tie $old
    }
  }
  return $count
}

# A tie cell that drives nothing more goes.
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""
      && [string match *tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Parts the flops into count segments of equal length by x, and orders each segment in upright bands
# of about band microns, up and down in turn. Each segment has an even number of bands, so it starts and
# ends at the bottom edge, where the scan ports are.
proc scan_segments_by_location {flops count band} {
  set keyed [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]]
  set total [llength $keyed]
  set segments {}
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $keyed [expr {($total * $k) / $count}] [expr {($total * ($k + 1)) / $count - 1}]]
    set left [lindex $part 0 0]
    set span [expr {max(1, [lindex $part end 0] - $left + 1)}]
    set bands [expr {2 * max(1, round($span / (2.0 * [ord::microns_to_dbu $band])))}]
    set ordered {}
    foreach entry $part {
      lassign $entry x name inst
      set column [expr {min($bands - 1, int(($x - $left) * $bands / double($span)))}]
      set y [lindex [$inst getLocation] 1]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $name $inst]
    }
    lappend segments [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]] { lindex $entry 3 }]
  }
  return $segments
}

# Joins each segment from its scan input port through its flops to the driver of its scan output port.
# Instances whose names match avoid_last (a synchronizer's first stage) never end a segment. Returns the
# segment lengths.
proc stitch_scan_segments {segments inputs outputs avoid_last} {
  set block [ord::get_db_block]
  set lengths {}
  foreach segment $segments k [lsearch -all $inputs *] {
    set segment [move_from_end $segment $avoid_last]
    set previous [[$block findBTerm [lindex $inputs $k]] getNet]
    foreach inst $segment {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }
    set port_net [[$block findBTerm [lindex $outputs $k]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      flow_fail "scan output [lindex $outputs $k] has no driver to take the chain"
    }
    set input [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    remove_idle_tie $old
    lappend lengths [llength $segment]
  }
  return $lengths
}

proc move_from_end {segment pattern} {
  if {$pattern eq ""} { return $segment }
  set tail {}
  while {[llength $segment] && [string match $pattern [[lindex $segment end] getName]]} {
    set tail [linsert $tail 0 [lindex $segment end]]
    set segment [lrange $segment 0 end-1]
  }
  if {![llength $segment]} {
    flow_fail "a scan segment holds only flops that may not end it"
  }
  concat [lrange $segment 0 end-1] $tail [list [lindex $segment end]]
}

proc scan_flops {scan_masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend found $inst
    }
  }
  return $found
}

# The root of a register's clock: a clock mux, a pad or a port, found back through buffers, inverters and
# clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Top segments: the flops of the core tree first, cut by location, then those of other clock trees in
# equal parts, so that every segment takes over from its partition segment on the core tree.
proc top_scan_segments {flops count band core_root} {
  set core {}
  set others {}
  foreach inst $flops {
    set root [clock_root $inst]
    if {$root eq $core_root} {
      lappend core $inst
    } else {
      lassign [$inst getLocation] x y
      lappend others [list $root $y $x [$inst getName] $inst]
    }
  }
  set others [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $others]]]] { lindex $entry 4 }]
  set core_segments [scan_segments_by_location $core $count $band]
  set total [llength $others]
  set segments {}
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $others [expr {($total * $k) / $count}] [expr {($total * ($k + 1)) / $count - 1}]]
    lappend segments [concat [lindex $core_segments $k] $part]
  }
  return $segments
}

# A synchronizer's first stage (names matching pattern) may feed only its second stage in functional mode,
# and a lockup latch's data input is such a load. Where one would stand last before a change of clock tree,
# or at the segment's end, it trades places with the nearest earlier flop of its tree that is no first stage.
proc first_stages_off_changes {segment pattern} {
  set roots [lmap inst $segment { clock_root $inst }]
  set last [expr {[llength $segment] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set inst [lindex $segment $i]
    if {![string match $pattern [$inst getName]]} continue
    if {$i < $last && [lindex $roots $i] eq [lindex $roots [expr {$i + 1}]]} continue
    for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $roots $j] eq [lindex $roots $i]} {incr j -1} {
      if {![string match $pattern [[lindex $segment $j] getName]]} break
    }
    if {$j < 0 || [lindex $roots $j] ne [lindex $roots $i]} {
      flow_fail "no flop of the tree of [$inst getName] can take its place before a change of clock tree"
    }
    set other [lindex $segment $j]
    lset segment $j $inst
    lset segment $i $other
  }
  return $segment
}

# Hangs each top segment behind a partition's scan output: the segment starts on the output's net
# (clocked from start_root) and its last flop takes over every load that the net had, the test-mode
# output path. A lockup latch goes wherever the chain changes clock tree. Returns the segment lengths and
# the latch count.
proc stitch_top_tails {segments starts lockup_master start_root} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master [$db findMaster $lockup_master]
  set tie_master [$db findMaster sg13g2_tiehi]
  set lengths {}
  set latches 0
  foreach segment $segments start $starts {
    lassign $start name pin
    set start_pin [[$block findInst $name] findITerm $pin]
    set previous [$start_pin getNet]
    set loads [lmap iterm [$previous getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $loads]} {
      flow_fail "$name $pin drives no test-mode output path"
    }
    foreach load $loads { $load disconnect }
    set segment [first_stages_off_changes $segment $::first_stage_pattern]
    set previous_root $start_root
    set previous_clock ""
    foreach inst $segment {
      set root [clock_root $inst]
      if {$root ne $previous_root && $previous_clock eq ""} {
        flow_fail "the top segment behind $name $pin starts off the core tree"
      }
      if {$root ne $previous_root} {
        incr latches
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
        set high [odb::dbNet_create $block "scan_lockup_high_$latches"]
        set out [odb::dbNet_create $block "scan_lockup_q_$latches"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $out
        set previous $out
      }
      set target [$inst findITerm SCD]
      $target disconnect
      $target connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
    }
    foreach load $loads { $load connect $previous }
    lappend lengths [llength $segment]
  }
  list $lengths $latches
}

# The clock root of the registers behind a clock input pad.
proc clock_root_of_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT}} {
      return [$inst getName]
    }
  }
  return $port
}
