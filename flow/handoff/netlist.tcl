source [file join [file dirname [info script]] load.tcl]

# Masters without a timing view (bond pads, pad ring corners and fillers) stay out of both netlists. The
# netlist for timing and simulation also leaves out the core's fill and decap cells, which the copy with
# supply pins keeps.
set untimed {}
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![llength [get_lib_cells -quiet */$name]]} {
      lappend untimed $name
    } elseif {[$master getType] eq "CORE_SPACER"} {
      lappend spacers $name
    }
  }
}
puts "netlist: masters without a timing view [lsort $untimed]"
puts "netlist: fill and decap masters [lsort $spacers]"
write_verilog -remove_cells [concat $untimed $spacers] $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $untimed $out/${level}_pg.v
