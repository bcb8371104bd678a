set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_host -period 10.0 [get_ports clk_host]
create_clock -name clk_ch -period 20.0 [get_ports clk_ch]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -setup 0.60 [get_clocks clk_ch]
set_clock_uncertainty -setup 1.20 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: every clock mux passes its own clock, scan shifting is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {host_* ch_* reg_* rst_* scan_* test_mode}]
set_load 0.020 [get_ports -filter "direction == output" host_*]
set_load 0.010 [get_ports -filter "direction == output" {ch_* reg_* scan_out*}]

source /opt/signoff/sdc.tcl

# host interface
set outside [at_mean_arrival clk_host]
set inputs [get_ports -filter "direction == input" host_*]
set outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 6.5 $inputs
set_input_delay {*}$outside -min 1.0 $inputs
set_output_delay {*}$outside -max 6.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# channel interface
set outside [at_mean_arrival clk_ch]
set inputs [get_ports -filter "direction == input" ch_*]
set outputs [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$outside -max 9.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 9.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# register interface
set outside [at_mean_arrival clk_reg]
set inputs [get_ports -filter "direction == input" reg_*]
set outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# test pins: half the period of the clock whose registers they reach
proc test_pin_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -only_cells -trace_arcs all]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -only_cells -trace_arcs all]
  }
  set names {}
  foreach cell $ends {
    lappend names [get_full_name $cell]
  }
  foreach clock {clk_core clk_host clk_ch clk_reg} {
    foreach cell [all_registers -clock $clock -cells] {
      if {[get_full_name $cell] in $names} {
        return $clock
      }
    }
  }
  return clk_core
}

set by_clock [dict create]
foreach port [get_ports {scan_in* scan_out* scan_en test_mode}] {
  dict lappend by_clock [test_pin_clock $port] $port
}
dict for {clock ports} $by_clock {
  set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# resets are asserted asynchronously and released through their synchronizers
set reset_stages {}
foreach cell [all_registers -cells] {
  if {[string match *reset_sync* [get_full_name $cell]]} {
    lappend reset_stages $cell
  }
}
# a reset pin has no clock, so bound its path into the synchronizers instead of timing it
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_*] -to $reset_stages
set_false_path -hold -from [get_ports rst_*] -to $reset_stages

# crossings
# host words go through the asynchronous FIFO, reports come back as a toggle with held data
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# head symbols go through the asynchronous FIFOs, drain marks and underrun flags come back as toggles
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_core]

# register access is a four-phase handshake with held address and data, the interrupt a synchronized level
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
