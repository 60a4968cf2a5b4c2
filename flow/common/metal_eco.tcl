# Metal-only changes on a routed database. A change is a list of steps:
#   gate NAME KIND {PIN SOURCE ...} ?INSTANCE?
#                                     a new gate, mapped onto the nearest free spare of KIND and renamed
#                                     INSTANCE if given (a register takes the name synthesis gives it)
#   move INST PIN SOURCE              an existing pin joins another net
#   driver SOURCE INST PIN            INST/PIN takes over the driving of SOURCE's net from its driver
# A SOURCE is "pin INST/PIN" (the net on that pin), "gate NAME/PIN" (the net on a new gate's pin) or
# "net NAME" (a net of that name, made if missing). No cell is added, moved or removed: spares are cut from
# their tie nets and joined to the logic, and every touched net is routed again.

proc eco_fail {message} {
  flow_fail "eco: $message"
}

# an instance by its name as the netlist gives it, or with its brackets escaped as the DEF gives them
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  }
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $pin" }
  return $iterm
}

# a spare is free while each of its inputs is on a spare tie net and no output has a net
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK SCE} && $net ne "NULL"
              && ![string match spare_g*_low_* [$net getName]]} {
      # the spare flop's and the spare gate's clock, and the gate's test enable, are joined from the start
      continue
    } elseif {$net eq "NULL" || ![string match spare_g*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_centre {iterms} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc eco_nearest_spare {kind centre} {
  lassign $centre cx cy
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g*_${kind}_* [$inst getName]] || ![eco_spare_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { eco_fail "no free spare $kind" }
  return [list $best $best_distance]
}

# the net of a source: an existing pin, a new gate's pin or a named net
proc source_net {source} {
  global eco_gates
  lassign $source kind name
  set block [ord::get_db_block]
  switch -- $kind {
    pin {
      set iterm [eco_iterm [eco_inst [file dirname $name]] [file tail $name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} { eco_fail "$name has no net" }
      return $net
    }
    gate {
      set gate [file dirname $name]
      if {![info exists eco_gates($gate)]} { eco_fail "no new gate $gate yet" }
      set iterm [eco_iterm $eco_gates($gate) [file tail $name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_$gate"]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    default { eco_fail "unknown source $source" }
  }
}

# joins a pin to a net, and notes both nets as touched
proc join_pin {iterm net touched_name} {
  upvar $touched_name touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      set touched [lrange $touched 0 end-1]
    }
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend touched [$net getName]
}

# Applies a change. Returns the touched nets, whose wires are to be routed again.
proc apply_metal_change {change} {
  global eco_gates
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set touched {}
  array unset eco_gates

  foreach step $change {
    set op [lindex $step 0]
    switch -- $op {
      gate {
        lassign $step op name kind pins rename
        # the spare nearest to the existing pins that the gate joins
        set anchors {}
        foreach {pin source} $pins {
          if {[lindex $source 0] eq "pin"} {
            set path [lindex $source 1]
            lappend anchors [eco_iterm [eco_inst [file dirname $path]] [file tail $path]]
          }
        }
        set centre [eco_centre $anchors]
        if {$centre eq ""} { eco_fail "gate $name joins no existing pin" }
        lassign [eco_nearest_spare $kind $centre] spare distance
        $spare setDoNotTouch 0
        set eco_gates($name) $spare
        puts [format "eco: gate %s on %s (%s), %.1f um from its pins" $name [$spare getName] \
          [[$spare getMaster] getName] [expr {$distance / double($dbu)}]]
        foreach {pin source} $pins {
          join_pin [eco_iterm $spare $pin] [source_net $source] touched
        }
        if {$rename ne ""} {
          $spare rename $rename
        }
      }
      move {
        lassign $step op inst pin source
        join_pin [eco_iterm [eco_inst $inst] $pin] [source_net $source] touched
        puts "eco: $inst/$pin moved"
      }
      driver {
        lassign $step op source inst pin
        set net [source_net $source]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $iterm disconnect
            $driver setDoNotTouch $held
            puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] no longer drives [$net getName]"
          }
        }
        join_pin [eco_iterm [eco_inst $inst] $pin] $net touched
        puts "eco: $inst/$pin drives [$net getName]"
      }
      default { eco_fail "unknown step $op" }
    }
  }
  return [lsort -unique $touched]
}

# every cell stays where it is
proc lock_all_cells {} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

# the placement of every cell by its database id, which a renamed spare keeps, to prove that none moved
proc placement_signature {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [$inst getId] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

# The stage: the change applied with every cell held in place, the touched nets routed again, and the
# database and DEF written as name. A diode would be a new cell, so an antenna violation stops it.
proc run_metal_change {change out name} {
  set placement_before [placement_signature]
  puts "eco: [lock_all_cells] cells locked"
  global_route -start_incremental
  set touched [apply_metal_change $change]
  foreach net_name $touched {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1

  detailed_route -check_only -output_drc $out/eco.drc.rpt
  set report [open $out/eco.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  set wiring [check_wiring]
  set antennas [check_antennas -report_file $out/eco.antenna.rpt]
  puts "eco: router markers $markers, wiring faults $wiring, antenna violations $antennas"
  if {$markers ne "0" || $wiring ne "0" || $antennas ne "0"} {
    flow_fail "eco: $markers router markers, $wiring wiring faults, $antennas antenna violations"
  }
  if {[placement_signature] ne $placement_before} {
    flow_fail "eco: a cell was added, moved or removed"
  }

  write_db $out/$name.odb
  write_def $out/$name.def
}
