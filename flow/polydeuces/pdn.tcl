set stage pdn
set previous_stage 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

# supplies: cells, SRAMs, partitions and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on TopMetal1 and TopMetal2, fed by the 1.2 V pads, and a TopMetal1 and TopMetal2 mesh over the
# core with via stacks down to the cell rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width -spacings $pdn_ring_spacing \
  -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset $pdn_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset $pdn_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_metal5_width -pitch $pdn_metal5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 supply straps are joined from the TopMetal2 straps above
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_supplies $supply_check_options

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
