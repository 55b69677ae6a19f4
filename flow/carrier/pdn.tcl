# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as
# the block's supply pins. Nothing is drawn on TopMetal2.

set sram_cell [[[lindex $macros 0] getMaster] getName]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The TopMetal1 straps are the pins that the top's
# TopMetal1 grid joins; at 2.2 um they stay well under the 5 um width where
# the wide-line spacing rules of the top metals begin.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them
# over the whole macro and carry the current up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
