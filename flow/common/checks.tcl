proc flow_fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# Reads an SDC and stops on every warning it gives, because an object that matches nothing is only a warning.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    flow_fail "constraints $file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    flow_fail "constraints $file gave [llength $warnings] warnings: [lindex $warnings 0]"
  }
}

# Every supply pin of every instance is on a supply net, and each supply net is one connected grid. A chip
# is fed at its pad cells, not at ports, so it passes -dont_require_terminals.
proc check_supplies {{options {}}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "power grid $net: $message"
    }
  }
}

# timing at placement, on estimated wires
proc report_placed {prefix} {
  report_worst_slack -max > $prefix.slack.rpt
  report_tns >> $prefix.slack.rpt
  report_worst_slack -min >> $prefix.slack.rpt
  report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $prefix.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
  report_design_area >> $prefix.slack.rpt
}

# check_setup lists a forwarded clock's output port as an output without a delay, although it carries the
# generated clock that its data outputs are timed against. Such ports are left out, every other entry fails.
proc check_timing_setup {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set warning ""
  set listed 0
  foreach line [concat [split $log "\n"] [list "Warning: end"]] {
    if {[regexp {^(Warning|\[WARNING STA-[0-9]+\])} $line]} {
      if {$warning ne "" && $listed == 0} {
        flow_fail "timing setup: $warning"
      }
      set warning $line
      set listed 0
    } elseif {$warning ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      if {$name ni $clock_ports} {
        flow_fail "timing setup: $warning ($name)"
      }
      incr listed
    }
  }
}

# The placed design: no unconstrained endpoint, a legal placement, blocks inside the core on the
# manufacturing grid and apart, every supply pin joined.
proc check_placed {} {
  check_timing_setup
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement: $message"
  }
  check_macros
  check_supplies $::supply_check_options
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      flow_fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
