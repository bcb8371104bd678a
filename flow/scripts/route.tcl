set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/drivers.tcl
open_stage 4_cts.odb
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_buf_1}

# global route drops the tree's double-spacing rule on its trunk nets to relieve congestion (GRT-0273),
# so the rule goes before the first pass
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route; clock nets on Metal4 and Metal5, whose resistance is a quarter to a half of the
# lower layers' (cts.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.25
bank_channel_adjustment
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "global route"

# long nets lose setup to detours, so repair once more on the routed estimate
global_route -start_incremental
# drivers of the nets over the slew or capacitance limit on the routed estimate (drivers.tcl):
# trial P1 still had 145 slew and 70 capacitance pins over here after the placement's pass (runs/r07)
# (the legalizer's grid is set up first: insert_buffer's own legalization of a one-load buffer
# stopped on a division by zero in a session with none, trial P3)
# With 15% more capacitance, as at placement, for the detours that detailed routing adds
detailed_placement
scaled_wire_rc 1.15
estimate_parasitics -global_routing
strengthen_drivers $build/reports/route_drivers.rpt
scaled_wire_rc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05
repair_hold 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary "global route repaired"
electrical_summary "global route repaired"

# antenna diodes, then fill cells without decap
# a margin of 30%: with 10, 83 nets were still over the ratio after routing (runs/r05)
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the placed and filled database before detailed routing, to restart the router from
save_stage 5_1_fill.odb

# detailed route with a bounded number of passes (ROUTE_ITERATIONS), markers after each pass;
# what is left stands in the report and in the sign-off's drc. An antenna round follows whenever
# the routed wires call for one, though it reruns the router's first passes.
set route_options [list -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1]
detailed_route {*}$route_options
set route_violations [detailed_route_num_drvs]
puts "route: $route_violations violations left after $::env(ROUTE_ITERATIONS) passes"
# One round took run K from 81 nets over the ratio to 15, which the sign-off then found (runs/r07),
# so rounds repeat while nets are over, up to three
foreach round {1 2 3} {
  set over [check_antennas]
  puts "route: antenna round $round, $over nets over the ratio"
  if {$over == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_options
  puts "route: [detailed_route_num_drvs] violations left after antenna round $round"
}
check_antennas -report_file $build/reports/antenna.rpt

save_stage 5_route.odb
