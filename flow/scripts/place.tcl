source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/summary.tcl
open_stage 2_grid.odb
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

# the south band packed itself into the corner beside bank 0 at about 90% (3_place.odb of run D),
# where the router left 745 of its 808 violations: its cells get two sites each side
set south_insts [lmap inst [[$block findGroup south] getInsts] {sta::find_instance [$inst getName]}]
set_placement_padding -instances $south_insts -left 2 -right 2
puts "place: [llength $south_insts] south band cells padded by two sites each side"

# global placement, pins placed again once their cells have a place
global_placement -skip_io -density 0.60
source [file dirname [info script]]/pins.tcl
global_placement -density 0.60 -timing_driven

# the clk_core mux and the core reset synchronizer stand in the centre channel
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_core* [$inst getName]] || [string match u_reset_sync_core.* [$inst getName]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location, then their pins
stitch_scan_chains $build/reports/scan_chains.txt
source [file dirname [info script]]/pins.tcl

estimate_parasitics -placement
timing_summary "global placement"

# buf_1 fanout trees cost 0.5 ns a stage, so repair builds with buf_2 and up
set_dont_use sg13g2_buf_1

# bank buses: repair_design put their buffers over the column, and legalizing moved them up to
# 494 um, so a bank read register drove 956 fF to the far side of a band (runs/r06). Each net that
# crosses a column edge gets a buffer inside its channel at that edge, driving what lies beyond
# it, before repair_design buffers the rest in the bands.
proc column_exit {net loads x y} {
  set dbu [$::block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -load_pins [lmap load $loads {get_pins [lindex $load 0]}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name column_exit -net_name column_exit
}
set column [list 1e9 -1e9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column [list [expr {min([lindex $column 0], [$box xMin])}] [expr {max([lindex $column 1], [$box xMax])}]]
  }
}
lassign $column column_left column_right
set dbu [$block getDbUnitsPerMicron]
set exits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set sides [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$x < $column_left ? "west" : ($x > $column_right ? "east" : "column")}]
    if {[$iterm isOutputSignal]} {
      set driver [list $side [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      dict lappend sides $side [list [$iterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || ([lindex $driver 0] ne "column" && ![dict exists $sides column])} continue
  if {[lindex $driver 0] eq "column" && ![dict exists $sides west] && ![dict exists $sides east]} continue
  # clock nets are the tree's (the clocks are still ideal here, so the pins tell)
  set clock_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE_N}} {
      set clock_net 1
      break
    }
  }
  if {$clock_net} continue
  lassign $driver driver_side driver_y
  if {$driver_side eq "column"} {
    # read data and the like: one buffer at each edge that the net leaves by
    foreach side {west east} {
      if {![dict exists $sides $side]} continue
      set x [expr {$side eq "west" ? $column_left + 6 * $dbu : $column_right - 6 * $dbu}]
      column_exit $net [dict get $sides $side] $x $driver_y
      incr exits
    }
  } elseif {[dict exists $sides column]} {
    # write data and addresses: one buffer where the net enters each channel that it reaches
    set x [expr {$driver_side eq "west" ? $column_left + 6 * $dbu : $column_right - 6 * $dbu}]
    set group {}
    foreach load [lsort -integer -index 1 [dict get $sides column]] {
      if {[llength $group] && [lindex $load 1] - [lindex $group end 1] > 100 * $dbu} {
        column_exit $net $group $x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        incr exits
        set group {}
      }
      lappend group $load
    }
    column_exit $net $group $x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    incr exits
  }
}
puts "column exits: $exits buffers where the bank buses leave the column"

# scan_en is constant in func, and repair_design skips a constant net: free it while buffering
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "bands: [band_adopt $block] repair cells join a fence"
detailed_placement -max_displacement {1000 500}
spread_dense_bins 0.85

estimate_parasitics -placement
timing_summary "repair_design"
electrical_summary "repair_design"

# margin for the detours that global route adds to the long nets to banks 0 and 7
repair_timing -setup -setup_margin 0.3
puts "bands: [band_adopt $block] repair cells join a fence"
detailed_placement -max_displacement {1000 500}
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
timing_summary "repair_timing"
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts [format "worst setup %s %.3f" [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
}

save_stage 3_place.odb
