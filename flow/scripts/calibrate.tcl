# wire estimates of a routed layout (CALIBRATE_DB) at placement and at global route, as SPEF,
# for flow/calibrate.py to hold against that layout's extraction
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_db $build/$::env(CALIBRATE_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set out $::env(CALIBRATE_DIR)
file mkdir $out

# clock nets are estimated only once their clocks propagate, and are scaled apart
set clock_nets [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets

estimate_parasitics -placement -spef_file $out/placement.spef

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.25
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $out/groute.spef
puts "calibrate: estimates written to $out"
