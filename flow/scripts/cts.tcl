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

# the tree clocks a few gated leaves, the banks' address registers at the column's ends among
# them, up to 0.7 ns ahead of clk_core's latest sink (runs/r05). The builder ignores
# set_clock_latency on pins, so each leaf net whose sinks lead the latest sink, as the tree
# left it, by more than 0.45 ns gets a buffer at the centre of its loads, up to three in a row.
# The latest sink stays the reference, so a buffered leaf cannot raise the bar for the rest.
proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"] {
        set pin_clocks [get_property $pin clocks]
        if {$pin_clocks ne "" && [lsearch -exact [get_name $pin_clocks] $clock] >= 0} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return $arrivals
}
proc load_centre {loads} {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]
}
estimate_parasitics -placement
set arrivals [sink_arrivals clk_core]
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
puts [format "clock balance: clk_core sinks %.3f to %.3f ns after the tree" $earliest $latest]
foreach round {1 2 3} {
  set nets [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival < $latest - 0.45} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  puts "clock balance: round $round, [dict size $nets] leaf nets lead the latest sink by over 0.45 ns"
  if {[dict size $nets] == 0} break
  dict for {name net} $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [load_centre $loads] \
      -buffer_name clock_balance -net_name clock_balance
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [sink_arrivals clk_core]
}
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
set now_latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
puts [format "clock balance: clk_core sinks %.3f to %.3f ns after balancing" $earliest $now_latest]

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
