source flow/common/scan.tcl
set failures 0
proc target {ok message} {
  if {$ok} {
    puts "TARGET pass $message"
  } else {
    puts "TARGET FAIL $message"
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc load_level {level def} {
  global platform sram_master
  if {![file exists $def]} {
    target 0 "$level: no layout $def to check"
    return 0
  }
  uplevel #0 [list source flow/$level/settings.tcl]
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram_master.lef
  foreach lef [level_lefs $level] {
    read_lef $lef
  }
  read_def $def
  return 1
}

proc level_lefs {level} {
  global platform sram_master
  if {$level eq "polydeuces"} {
    return [list $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef build/rpr_span/rpr_span.lef]
  }
  return {}
}

proc keepout_area {level} {
  if {$level ne "polydeuces"} { return 0 }
  global keepout_size
  expr {$keepout_size * $keepout_size}
}

# cell area over the core less blocks and keep-outs, in percent
proc utilization {keepout_area} {
  expr {100.0 * [lindex [cell_areas] 0] / ([core_area] - [lindex [cell_areas] 1] - $keepout_area)}
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[microns [$core dx]] * [microns [$core dy]]}
}

# areas of cells and of blocks in the core
proc cell_areas {} {
  set block [ord::get_db_block]
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $blocks
}

# The top counts each partition by its content (cells and SRAMs, as its floorplan gives them) with its own
# SRAMs and cells, over the core less the keep-out, as the die was sized.
proc chip_utilization {keepout_area} {
  set file build/rpr_span/1_floorplan.area
  if {![file exists $file]} {
    target 0 "polydeuces: no partition area in $file"
    return 0
  }
  set content [string trim [read [open $file]]]
  set block [ord::get_db_block]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rpr_span"} {
      set total [expr {$total + $content}]
    } elseif {[$master isBlock] || [$master isCore]} {
      set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  expr {100.0 * $total / ([core_area] - $keepout_area)}
}

# every port of a region on its edge and within its stretch
proc check_pin_regions {level regions} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {patterns region} $regions {
    regexp {^(\w+):([0-9.]+)-([0-9.]+)$} $region all edge from to
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set matched 1 }
      }
      if {!$matched} continue
      incr count
      set box [$bterm getBBox]
      switch $edge {
        left   { set ok [expr {[$box xMin] == [$die xMin]}]; set along [microns [$box yCenter]] }
        right  { set ok [expr {[$box xMax] == [$die xMax]}]; set along [microns [$box yCenter]] }
        bottom { set ok [expr {[$box yMin] == [$die yMin]}]; set along [microns [$box xCenter]] }
        top    { set ok [expr {[$box yMax] == [$die yMax]}]; set along [microns [$box xCenter]] }
      }
      if {!$ok || $along < $from || $along > $to} {
        lappend wrong $name
      }
    }
    target [expr {$count > 0 && ![llength $wrong]}] \
      "$level: $count pins of $patterns on $region[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
  }
}

# signal pins and wires no higher than the top signal layer, supply pins on TopMetal1
proc check_layers {level signal_layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top [lindex [split $signal_layers -] 1]
  target [expr {$top eq "Metal5"}] "$level: signal routing ends at $top (Metal5)"
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [on_pad $bterm]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend high "wire of [$net getName]"
  }
  target [expr {![llength $high]}] "$level: no signal pin above $top (bond pads aside) and no signal wire yet[expr {[llength $high] ? ": [lrange $high 0 3]" : ""}]"
}

# A chip's ports are its bond pads, on the top metal.
proc on_pad {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return 1 }
  }
  return 0
}

# next scan flops of a net, through buffers, inverters and lockup latches
proc scan_followers {net seen} {
  upvar $seen visited
  set found {}
  set ends {}
  set latch 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $visited [$current getName]]} continue
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dllrq|dlygate)} $master] && $pin in {A D}} {
        if {[string match *dllrq* $master]} { set latch 1 }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {$master eq "rpr_span" && [string match scan_in* $pin]} {
        lappend found [list pin $iterm]
      } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$inst getMaster] isPad] && $pin eq "c2p"} {
        lappend ends [$inst getName]
      }
    }
  }
  list $found $ends $latch
}

# Follows a segment from an input port or pin net; returns its flop count and where it ends.
# A change of clock tree between two flops must pass a lockup latch; unlatched changes are counted in
# ::unlatched.
proc trace_segment {net {block_root ""}} {
  set length 0
  set root ""
  set flops {}
  while {1} {
    # each hop searches afresh, since a functional path can pass the test-mode multiplexer ahead of the
    # chain's own end
    set visited {}
    lassign [scan_followers $net visited] found ends latch
    if {[llength $found] != 1} {
      return [list $length [expr {[llength $ends] ? [join $ends] : "[llength $found] followers"}] ""]
    }
    lassign [lindex $found 0] kind next
    set next_root [expr {$kind eq "pin" ? $block_root : [clock_root $next]}]
    if {$root ne "" && $next_root ne $root && !$latch} {
      incr ::unlatched
    }
    if {$latch} { incr ::latches }
    set root $next_root
    if {$kind eq "pin"} {
      return [list $length "" $next]
    }
    if {[dict exists $flops [$next getName]]} {
      return [list $length "a loop at [$next getName]" ""]
    }
    dict set flops [$next getName] 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
}

proc check_rpr_span {} {
  global sram_stack sram_channel sram_height pin_regions signal_layers utilization_range scan_band
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # facing pairs at the outer edge
  set previous ""
  set order {}
  foreach {name orientation} $sram_stack {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      target 0 "rpr_span: SRAM $name missing"
      continue
    }
    set placed [$inst getOrient]
    target [expr {$placed eq $orientation}] "rpr_span: $name is $placed, wanted $orientation"
    target [expr {[[$inst getBBox] xMin] == [$core xMin]}] "rpr_span: $name against the west core edge"
    lappend order $inst $placed
  }
  foreach {upper upper_orient lower lower_orient} $order {
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    target [expr {$upper_orient eq "R0" && $lower_orient eq "MX" && abs($gap - $sram_channel) < 0.01}] \
      "rpr_span: [$upper getName] above [$lower getName], pins facing across $gap um"
  }

  check_pin_regions rpr_span $pin_regions
  check_layers rpr_span $signal_layers

  # two scan segments of equal length
  set lengths {}
  foreach k {0 1} {
    lassign [trace_segment [[$block findBTerm "scan_in\[$k\]"] getNet]] length end
    target [expr {"scan_out\[$k\]" in $end}] "rpr_span: scan segment $k runs from scan_in\[$k\] to scan_out\[$k\] (ends at $end)"
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  target [expr {[lindex $lengths 0] > 0 && $spread <= 0.05 * [tcl::mathfunc::max {*}$lengths]}] \
    "rpr_span: scan segments of $lengths flops, within 5%"
  set file [open build/flow/rpr_span_scan.txt w]
  puts $file $lengths
  close $file
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
  }
  target [expr {$flops == [tcl::mathop::+ {*}$lengths]}] "rpr_span: all $flops scan flops on the segments"
}

proc check_polydeuces {} {
  global macro_places pad_order signal_layers keepout_size scan_chains north_strip central_channel
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # blocks where the floorplan puts them
  foreach {name x y orientation} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      target 0 "polydeuces: $name missing"
      continue
    }
    lassign [$inst getLocation] px py
    set box [$inst getBBox]
    target [expr {[$inst getOrient] eq $orientation && abs([microns [$box xMin]] - $x) < 0.01 && abs([microns [$box yMin]] - $y) < 0.01}] \
      "polydeuces: $name at $x $y [$inst getOrient], wanted $orientation"
  }
  set west [$block findInst u_span_west]
  set east [$block findInst u_span_east]
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  target [expr {abs($channel - $central_channel) < 0.5}] "polydeuces: central channel $channel um ($central_channel)"
  set north [microns [expr {[$core yMax] - [[$west getBBox] yMax]}]]
  target [expr {abs($north - $north_strip) <= 10}] "polydeuces: north strip $north um ($north_strip)"
  set south [microns [expr {[[$west getBBox] yMin] - [$core yMin]}]]
  target [expr {$south >= 480}] "polydeuces: south strip $south um (480 at least)"
  set add [[$block findInst u_add_queue.u_ram.u_macro] getBBox]
  set steer [[$block findInst u_client_add.u_steer_ram.u_macro] getBBox]
  target [expr {[$add xMin] == [$steer xMin] && [$steer yMin] > [$add yMax]}] \
    "polydeuces: steering table above the add queue, pins facing across [microns [expr {[$steer yMin] - [$add yMax]}]] um"

  # keep-out
  set side [ord::microns_to_dbu $keepout_size]
  set keep [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
  lassign $keep kx0 ky0 kx1 ky1
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} { lappend inside [$inst getName] }
  }
  target [expr {![llength $inside]}] "polydeuces: no cell in the keep-out[expr {[llength $inside] ? ": [lrange $inside 0 3]" : ""}]"
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && [$wire xMax] > $kx0 && [$wire xMin] < $kx1 && [$wire yMax] > $ky0 && [$wire yMin] < $ky1} {
          incr shapes
        }
      }
    }
  }
  target [expr {$shapes == 0}] "polydeuces: no Metal1 to Metal5 supply shape in the keep-out ($shapes)"
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set blocked 1 }
  }
  target $blocked "polydeuces: placement blockage over the keep-out"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  target [expr {![llength $missing]}] "polydeuces: routing obstructions over the keep-out on Metal1 to Metal5[expr {[llength $missing] ? ", not $missing" : ""}]"

  # pads on their edges, in order
  foreach {row names} $pad_order {
    set edge [string tolower [string range $row 3 end]]
    set along {}
    set wrong {}
    foreach name $names {
      set inst [$block findInst u_pad_$name]
      if {$inst eq "NULL" || ![$inst isPlaced]} {
        lappend wrong $name
        continue
      }
      set box [$inst getBBox]
      switch $edge {
        south { set ok [expr {[$box yMax] < [$core yMin]}]; lappend along [$box xMin] }
        north { set ok [expr {[$box yMin] > [$core yMax]}]; lappend along [$box xMin] }
        west  { set ok [expr {[$box xMax] < [$core xMin]}]; lappend along [$box yMin] }
        east  { set ok [expr {[$box xMin] > [$core xMax]}]; lappend along [$box yMin] }
      }
      if {!$ok} { lappend wrong $name }
    }
    target [expr {![llength $wrong] && $along eq [lsort -integer $along]}] \
      "polydeuces: [llength $names] pads on the $edge edge in order[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
  }

  check_layers polydeuces $signal_layers

  # four chains: a partition segment and a top segment each
  set partition_lengths [partition_segments]
  set ::unlatched 0
  set ::latches 0
  set core_root [clock_root_of_port core_clk]
  set lengths {}
  foreach k {0 1 2 3} partition_length $partition_lengths {
    set partition [expr {$k < 2 ? "u_span_west" : "u_span_east"}]
    set pin "scan_in\[[expr {$k % 2}]\]"
    set entry [[[$block findInst u_pad_add_data_$k] findITerm p2c] getNet]
    set visited {}
    lassign [scan_followers $entry visited] found
    set reached [lmap link $found {
      lassign $link kind iterm
      expr {$kind eq "pin" ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
    }]
    set ok [expr {[llength $found] == 1 && [lindex $reached 0] eq [list $partition $pin]}]
    target $ok "polydeuces: chain $k enters $partition $pin from add_data\[$k\]"
    set start [[[$block findInst $partition] findITerm "scan_out\[[expr {$k % 2}]\]"] getNet]
    lassign [trace_segment $start $core_root] length end
    target [expr {"u_pad_drop_data_$k" in $end}] \
      "polydeuces: chain $k leaves $partition scan_out\[[expr {$k % 2}]\] through $length top flops to drop_data\[$k\] (ends at $end)"
    lappend lengths [expr {$length + $partition_length}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  target [expr {[tcl::mathfunc::min {*}$lengths] > 0 && $spread <= 0.05 * [tcl::mathfunc::max {*}$lengths]}] \
    "polydeuces: $scan_chains chains of $lengths flops, within 5%"
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
  }
  target [expr {$::unlatched == 0}] "polydeuces: every change of clock tree on a chain passes a lockup latch ($::latches latches, $::unlatched changes without one)"
  set top_total [expr {[tcl::mathop::+ {*}$lengths] - [tcl::mathop::+ {*}$partition_lengths]}]
  target [expr {$flops == $top_total}] "polydeuces: all $flops top scan flops on the chains"
}

# segment lengths of the partition, as its own check found them
proc partition_segments {} {
  set file build/flow/rpr_span_scan.txt
  if {![file exists $file]} {
    target 0 "polydeuces: no partition segment lengths in $file"
    return {0 0 0 0}
  }
  set lengths [string trim [read [open $file]]]
  concat $lengths $lengths
}

# One layout a session: the starting utilization is read from the floorplan, before repairs, and the
# rest from the placement.
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
if {[load_level $level $def]} {
  if {[string match *floorplan* $def]} {
    if {$level eq "polydeuces"} {
      set start [chip_utilization [keepout_area $level]]
    } else {
      set start [utilization 0]
      set file [open build/rpr_span/1_floorplan.area w]
      puts $file [tcl::mathop::+ {*}[cell_areas]]
      close $file
    }
    lassign $utilization_range low high
    target [expr {$start >= $low && $start <= $high}] [format "$level: starting utilization %.1f%% (%s to %s%%)" $start $low $high]
  } else {
    puts [format "TARGET info $level: placed utilization %.1f%%" [utilization [keepout_area $level]]]
    check_$level
  }
}

if {$failures} {
  puts "TARGET $failures targets missed"
  exit 1
}
puts "TARGET all met"
