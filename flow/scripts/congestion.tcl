source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl
open_stage 3_place.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.25

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "global route"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/groute_setup.rpt

save_stage 3_groute.odb
