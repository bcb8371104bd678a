source [file dirname [info script]]/load.tcl
open_stage 2_floorplan.odb

# scan flops before the grid: scan_replace crashes on IHP once the grid exists
scan_replace

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 and TopMetal1 stripes, pins on TopMetal1
# a Metal5 stripe over a rail of the other net cuts that rail's vias to TopMetal1 (PDN-0179),
# so each stripe lies mid-row, between two rails
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across the macros' upright Metal4 supply pins; a VDD strap 9 um from either
# edge lands on the short VDD! pin, which lies along the pin edge in both orientations
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_grid.odb
