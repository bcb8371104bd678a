source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
open_stage 2_grid.odb

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_*}

# global placement, pins placed again once their cells have a place
global_placement -skip_io -density 0.60
source [file dirname [info script]]/pins.tcl
global_placement -density 0.60

# scan chains by location, then their pins
stitch_scan_chains $build/reports/scan_chains.txt
source [file dirname [info script]]/pins.tcl

# scan_en is constant in func, and repair_design skips a constant net: free it while buffering
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_worst_slack -max
report_tns
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts [format "worst setup %s %.3f" [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
}

save_stage 3_place.odb
