# chain file: a line "chain INDEX LENGTH INVERTED INPUT OUTPUT", then, at the top, "segment INSTANCE INDEX
# LENGTH" for the partition segment that starts the chain, then "flop NAME" in shift order

set level $::env(CHAIN_LEVEL)
set def $::env(CHAIN_DEF)
set out $::env(CHAIN_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc chain_fail {message} {
  puts "CHAIN FAIL $message"
  exit 1
}

if {![file exists $def]} { chain_fail "$level: no layout $def" }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$level eq "polydeuces"} {
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef build/rpr_span/rpr_span.lef
}
read_def $def
set block [ord::get_db_block]

# Next links of a chain from a net: the scan data pins, partition scan inputs, output ports and output
# pads reached through buffers, inverters, delay cells, lockup latches and the test-mode multiplexers, each with the parity of the inverters on
# its way. Timing repair may feed a scan data pin from a functional inverter and invert it again.
proc next_links {net} {
  set links {}
  set seen {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current parity]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend links [list port [$bterm getName] $parity] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend links [list flop $inst $parity]
      } elseif {$master eq "rpr_span" && [string match scan_in* $pin]} {
        lappend links [list partition "[$inst getName] $pin" $parity]
      } elseif {[[$inst getMaster] isPad] && $pin eq "c2p"} {
        lappend links [list pad [$inst getName] $parity]
      } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $parity }
        }
      } elseif {[regexp {^sg13g2_(buf|dlygate|dllrq|inv)} $master] && $pin in {A D}} {
        set next [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $next }
        }
      }
    }
  }
  return $links
}

# Follows one chain from a net to the given end (a port name, a pad, or a partition instance and pin). Returns
# the flops and the parity of the inverters along the chain.
proc trace_chain {net end} {
  set flops {}
  set inversions 0
  while {1} {
    set links [next_links $net]
    set flop_links [lsearch -exact -all -inline -index 0 $links flop]
    if {[llength $flop_links] > 1} {
      chain_fail "[$net getName] feeds [llength $flop_links] scan data pins"
    }
    if {[llength $flop_links] == 0} {
      set last [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 $links [lindex $end 0]] [lindex $end 1]]
      if {$last eq ""} {
        chain_fail "after [llength $flops] flops the chain at [$net getName] reaches no [lindex $end 1] but $links"
      }
      return [list $flops [expr {($inversions + [lindex $last 2]) % 2}]]
    }
    lassign [lindex $flop_links 0] kind inst parity
    if {[dict exists $::traced [$inst getName]]} { chain_fail "[$inst getName] is reached twice" }
    dict set ::traced [$inst getName] 1
    lappend flops [string map {\\ ""} [$inst getName]]
    incr inversions $parity
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { chain_fail "[$inst getName] has no Q net" }
  }
}

proc scan_flop_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

set traced {}
set file [open $out.tmp w]
set on_chains 0
if {$level eq "rpr_span"} {
  foreach k {0 1} {
    lassign [trace_chain [[$block findBTerm "scan_in\[$k\]"] getNet] [list port "scan_out\[$k\]"]] flops inverted
    puts $file "chain $k [llength $flops] $inverted scan_in\[$k\] scan_out\[$k\]"
    foreach flop $flops { puts $file "flop $flop" }
    incr on_chains [llength $flops]
  }
} else {
  # partition segments, by instance and scan input
  set partition_file $::env(CHAIN_PARTITION)
  if {![file exists $partition_file]} { chain_fail "no partition chain file $partition_file" }
  set partition_segments {}
  foreach line [split [read [open $partition_file]] \n] {
    if {[lindex $line 0] eq "chain"} { lappend partition_segments [lrange $line 2 3] }
  }
  if {[llength $partition_segments] != 2} { chain_fail "$partition_file holds [llength $partition_segments] segments" }
  set partitions {u_span_west u_span_west u_span_east u_span_east}
  foreach k {0 1 2 3} partition $partitions {
    set segment [expr {$k % 2}]
    set pad [$block findInst u_pad_add_data_$k]
    if {$pad eq "NULL"} { chain_fail "no pad u_pad_add_data_$k" }
    set entry [next_links [[$pad findITerm p2c] getNet]]
    set into [lsearch -exact -all -inline -index 0 $entry partition]
    if {[lsearch -exact -index 0 $entry flop] >= 0 || [llength $into] != 1 || [lindex $into 0 1] ne "$partition scan_in\[$segment\]"} {
      chain_fail "add_data\[$k\] does not enter $partition scan_in\[$segment\] alone: $entry"
    }
    set start [[[$block findInst $partition] findITerm "scan_out\[$segment\]"] getNet]
    lassign [trace_chain $start [list pad u_pad_drop_data_$k]] flops inverted
    lassign [lindex $partition_segments $segment] partition_length partition_inverted
    set length [expr {[llength $flops] + $partition_length}]
    set inverted [expr {($inverted + $partition_inverted + [lindex $into 0 2]) % 2}]
    puts $file "chain $k $length $inverted add_data\[$k\] drop_data\[$k\]"
    puts $file "segment $partition $segment $partition_length"
    foreach flop $flops { puts $file "flop $flop" }
    incr on_chains [llength $flops]
  }
}
close $file

# every scan flop of the level on exactly one chain
set total [scan_flop_count]
if {$on_chains != $total} { chain_fail "$on_chains of $total scan flops on the chains" }
file rename -force $out.tmp $out
puts "CHAIN PASS $level: $total scan flops on the chains"
