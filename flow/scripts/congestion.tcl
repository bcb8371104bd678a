source [file dirname [info script]]/load.tcl
open_stage 3_place.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/groute_setup.rpt
report_worst_slack -max
report_tns
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts [format "worst setup %s %.3f" [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
}

save_stage 3_groute.odb
