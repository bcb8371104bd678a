set corners $::env(VIEWS_CHECK_CORNER)
source [file dirname [info script]]/../../flow/scripts/load.tcl
source [file dirname [info script]]/figures.tcl
read_db $build/final.odb

# the SPEF must carry this corner's capacitance scale
set spef $::env(VIEWS_CHECK_SPEF)
set scale [dict get {slow 1.12 fast 0.88} $corners]
set file [open $spef]
set header [read $file 2000]
close $file
if {![regexp {\*C_UNIT (\S+) PF} $header - unit] || $unit != $scale} {
  error "reference: $spef has no *C_UNIT $scale PF for $corners"
}

# port delays are dropped, as write_timing_model sets them aside, and so are the clock
# pins' drivers, since the chip's own tree drives those pins
set ::clock_tree_built 1
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_driving_cell {args} {
  set kept [lsearch -all -inline -not -regexp [lmap port [lindex $args end] {get_full_name $port}] {^clk_}]
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
  }
}
read_sdc $::env(VIEWS_CHECK_SDC)
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename $command {}
  rename sdc_$command $command
}

# parasitics after the loads
read_spef $spef

# the model carries no derate, and the chip applies its own to the model's arcs
unset_timing_derate

set out [open $::env(VIEWS_CHECK_OUT) w]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $out "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach clock [all_clocks] {
  puts $out "clock [get_full_name $clock] [get_property $clock period]"
}
foreach name [sample_ports $::env(VIEWS_CHECK_PORTS)] {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "reference: no port $name"
  }
  if {[get_property $port direction] eq "output"} {
    puts $out "load $name [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]"
  }
}
foreach line [port_figures $::env(VIEWS_CHECK_PORTS)] {
  puts $out $line
}
close $out
puts "reference: $corners figures written to $::env(VIEWS_CHECK_OUT)"
