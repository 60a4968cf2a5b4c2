# Clock arrival at every register of the chip, at both levels. The timer counts a partition as one sink, so
# its own registers are counted from its netlist, each at the arrival at the partition's clock pin plus the
# earliest and latest insertion delay that the partition's timing view gives for that pin. SRAMs count as
# one sink each. Times are in ns.

# registers of a partition's netlist: flip-flops and latches
proc netlist_registers {netlist} {
  set file [open $netlist]
  set count [regexp -all -line {^\s*sg13g2_(s?df|dl[lh])\w*\s} [read $file]]
  close $file
  if {$count == 0} {
    flow_fail "no registers found in $netlist"
  }
  return $count
}

# earliest and latest insertion delay behind a clock pin of a Liberty view
proc view_insertion {library pin} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    flow_fail "$library has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    # a scalar, or a table over the clock pin's slew, whose smallest or largest entry counts
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE,]+)"\)}]
    if {![regexp $pattern $body -> values]} {
      flow_fail "$library gives no $kind for $pin"
    }
    set values [lsort -real [split $values ,]]
    lappend found [expr {$kind eq "min_clock_tree_path" ? [lindex $values 0] : [lindex $values end]}]
  }
  return $found
}

# One line a clock: register counts, earliest and latest arrival, the mean of the late arrivals, and skew
# as the spread of late arrivals over all registers and over the top's registers alone. A partition's
# registers are spread over its view's range of insertion delay, and take its middle for the mean. The
# session holds one scene, whose corner picks the views.
# blocks: dict of partition master -> {netlist FILE CORNER LIBRARY ...}
proc report_register_clocks {file scene blocks} {
  set out [open $file w]
  puts $out [format "%-12s %-12s %8s %8s %6s %8s %8s %8s %8s %8s" \
    clock scene top block sram early late_mean late_max skew top_skew]
  set block_counts {}
  dict for {master entry} $blocks {
    dict set block_counts $master [netlist_registers [dict get $entry netlist]]
  }
  set corner [lindex [split $scene _] end]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    set name [get_name $clock]
    set top_count 0
    set block_count 0
    set sram_count 0
    set early ""
    set late_sum 0.0
    set late_count 0
    set late_max ""
    set late_min ""
    set top_late {}
    # The list follows the netlist through the clock muxes, so a pin counts only where the clock reaches it.
    foreach pin [all_registers -clock $name -clock_pins] {
      set domains [lmap domain [get_property $pin clock_domains] { get_name $domain }]
      if {$name ni $domains} continue
      if {[llength $domains] > 1} {
        flow_fail "[get_full_name $pin] is reached by [join $domains {, }]"
      }
      set master [get_property [get_cells [get_full_name [$pin instance]]] ref_name]
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      if {[dict exists $blocks $master]} {
        lassign [view_insertion [dict get $blocks $master $corner] [get_property $pin lib_pin_name]] inner_early inner_late
        set count [dict get $block_counts $master]
        set first [expr {$pin_late + $inner_early}]
        set last [expr {$pin_late + $inner_late}]
        set pin_early [expr {$pin_early + $inner_early}]
        incr block_count $count
      } else {
        set count 1
        set first $pin_late
        set last $pin_late
        if {[string match RM_IHPSG13_* $master]} {
          incr sram_count
        } else {
          incr top_count
          lappend top_late $pin_late
        }
      }
      set late_sum [expr {$late_sum + $count * ($first + $last) / 2.0}]
      incr late_count $count
      if {$early eq "" || $pin_early < $early} { set early $pin_early }
      if {$late_max eq "" || $last > $late_max} { set late_max $last }
      if {$late_min eq "" || $first < $late_min} { set late_min $first }
    }
    if {$late_count == 0} continue
    set top_skew [expr {[llength $top_late] ? [tcl::mathfunc::max {*}$top_late] - [tcl::mathfunc::min {*}$top_late] : 0.0}]
    puts $out [format "%-12s %-12s %8d %8d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $scene $top_count $block_count \
      $sram_count $early [expr {$late_sum / $late_count}] $late_max [expr {$late_max - $late_min}] $top_skew]
  }
  close $out
}
