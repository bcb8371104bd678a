source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/drivers.tcl
open_stage 2_grid.odb
set block [ord::get_db_block]

# placement repairs on the stock wire figures: with the scaled ones, repair_design and the
# timing-driven placer spent 7% more wire (3.12 m against 2.91 m of half-perimeter) and global
# route after the tree overflowed by 575 with 6.5 m of wire (run J), where the same flow on the
# stock figures routed globally without overflow (trial 7f, runs/r07); the tree stage and the
# ECO repair on the scaled figures
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

# the south band packed itself into the corner beside bank 0 at about 90% (3_place.odb of run D),
# where the router left 745 of its 808 violations: its cells get two sites each side
set south_insts [lmap inst [[$block findGroup south] getInsts] {sta::find_instance [$inst getName]}]
set_placement_padding -instances $south_insts -left 2 -right 2
puts "place: [llength $south_insts] south band cells padded by two sites each side"

# the mouth of the channel of banks 4 and 5 in the west band, between the address fence's top
# and bank 5, held to MOUTH_DENSITY percent in global placement: packed at 84% there (run Q), its cells left every
# router marker of runs P and Q, and each antenna round added diodes to them (runs/r10, runs/r11)
set dbu [$block getDbUnitsPerMicron]
set bank_lows [lsort -real [lmap inst [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] / double($dbu) : ""}}] {}] {set inst}]]
set addr_box [lindex [[[$block findGroup addr] getRegion] getBoundaries] 0]
set mouth [list [expr {[$addr_box xMin] / double($dbu)}] [expr {[$addr_box yMax] / double($dbu) - 40.0}] \
  [expr {[$addr_box xMax] / double($dbu)}] [expr {[lindex $bank_lows 5] + 24.0}]]
set mouth_density [expr {[info exists ::env(MOUTH_DENSITY)] ? $::env(MOUTH_DENSITY) : 35}]
create_blockage -region $mouth -max_density $mouth_density
puts [format "place: mouth of banks 4 and 5 at %.1f %.1f %.1f %.1f held to %s%%" {*}$mouth $mouth_density]

# global placement, pins placed again once their cells have a place
global_placement -skip_io -density 0.60
source [file dirname [info script]]/pins.tcl
global_placement -density 0.60 -timing_driven

# the legalizer takes a partial blockage as a hard one (DPL-0004 on 384 cells, run T), so it
# holds only for global placement
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# the banks' registers are free, and some drifted to the next pair channel towards the address
# generator: run G placed 29 of bank 7's registers in the channel of banks 4 and 5, and their
# wires to the bank's pins crossed two banks, where global route overflowed by 3,357 (runs/r07).
# Each bank register that lies outside the channel its bank's pins face moves into it.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bank_name [string range [$inst getName] 0 [string first .u_sram [$inst getName]]]
  if {[$inst getOrient] eq "MX"} {
    set low [$box yMax]
    set high [expr {$low + 148 * $dbu}]
  } else {
    set high [$box yMin]
    set low [expr {$high - 148 * $dbu}]
  }
  foreach register [$block getInsts] {
    if {[string first $bank_name [$register getName]] != 0 || [$register getMaster] eq [$inst getMaster]} continue
    if {[[$register getMaster] findMTerm CLK] eq "NULL"} continue
    lassign [$register getLocation] x y
    if {$y >= $low && $y <= $high} continue
    set y [expr {min(max($y, $low + 4 * $dbu), $high - 8 * $dbu)}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - 10 * $dbu)}]
    $register setLocation $x $y
    incr moved
  }
}
puts "bank registers: $moved moved into their banks' channels"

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

# a lockup latch stands by the flop that launches into it, and its output may cross the block to
# the next domain's flop: chain 7's latch drove 520 fF with a 3.1 ns slew and missed func setup
# into u_reset_sync_ch by 1.74 ns, which repair_timing left (runs/r07), so each gets a buf_8
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
  set output [get_nets [[[$inst findITerm Q] getNet] getName]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $output -load_pins [get_pins -of_objects $output -filter "direction == input"] \
    -location [list [expr {[lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron])}] \
      [expr {[lindex [$inst getLocation] 1] / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name scan_lockup_buffer -net_name scan_lockup_buffer
}
source [file dirname [info script]]/pins.tcl

estimate_parasitics -placement
timing_summary "global placement"

# buf_1 fanout trees cost 0.5 ns a stage, so repair builds with buf_2 and up
set_dont_use sg13g2_buf_1

# scan_en is constant in func, and repair_design skips a constant net: free it while buffering
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "bands: [band_adopt $block] repair cells join a fence"
detailed_placement -max_displacement {1000 500}

estimate_parasitics -placement
timing_summary "repair_design"
electrical_summary "repair_design"

# the long nets' drivers, judged on the scaled wire figures with 15% more capacitance, where
# the routed layout measures them (drivers.tcl); repair goes back to the stock figures after
scaled_wire_rc 1.15
estimate_parasitics -placement
electrical_summary "scaled estimate"
strengthen_drivers $build/reports/place_drivers.rpt "estimate_parasitics -placement"
puts "bands: [band_adopt $block] repair cells join a fence"
detailed_placement -max_displacement {1000 500}
estimate_parasitics -placement
electrical_summary "drivers"
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# margin for the detours that global route adds to the long nets to banks 0 and 7
repair_timing -setup -setup_margin 0.3
puts "bands: [band_adopt $block] repair cells join a fence"
detailed_placement -max_displacement {1000 500}
spread_dense_bins 0.80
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
