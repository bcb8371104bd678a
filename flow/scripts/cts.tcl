set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl
open_stage 3_place.odb
set block [ord::get_db_block]

# the fences have placed the bands; the legalizer keeps any other cell out of a fence, and a
# hold buffer or diode at a west-edge port then lies beyond its reach, so they go from here on
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_buf_1}

# the kit's fanout limit of 8 binds the leaves, and the trunk from the centre channel needs repeaters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
timing_summary "clock tree"

repair_timing -setup -setup_margin 0.05

# scan_en is left free so that the shift paths between neighbours get hold repair too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

detailed_placement

# hold buffers and their legalization cost setup on long chains, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary "clock tree repaired"
report_worst_slack -min -digits 3
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1
  }
}

save_stage 4_cts.odb
