# the clock nets of a routed layout (CALIBRATE_DB) estimated at placement on the clock layers'
# mean figures (load.tcl), as SPEF, for flow/calibrate.py to hold against that layout's extraction
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_db $build/$::env(CALIBRATE_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set out $::env(CALIBRATE_DIR)
file mkdir $out
lassign [clock_layer_figures] res cap
set_wire_rc -signal -resistance $res -capacitance $cap
set_wire_rc -clock -resistance $res -capacitance $cap
set_propagated_clock [all_clocks]
set clock_nets [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets
estimate_parasitics -placement -spef_file $out/clock_layers.spef
puts "calibrate: clock layers' estimate written to $out"
