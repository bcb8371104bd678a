# ECO on the routed database: timing from the extracted wires at slow and fast, setup and hold
# repaired where they miss, and only the nets whose pins changed or moved routed again
set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/drivers.tcl
# the ECO runs in rounds (Makefile): the first on the routed database, the second on the first's
# result, extracted again, for what the first one's rerouting raised: run L's one round left two
# nets at 305.7 and 304.2 fF against 300, whose rerouted wires had grown by over 15% (runs/r08)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco"}]
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
puts "eco: $eco_tag, $eco_input.odb to $eco_output.odb"
open_stage $eco_input.odb
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_buf_1}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the routed wires' parasitics, extracted in a session of their own at each corner's RC (extract.tcl)
foreach corner $corners {
  read_spef -corner $corner $build/${eco_input}_$corner.spef
}
timing_summary "routed, extracted"

# shift paths get hold repair too, so scan_en is left free while judging hold
# (sta::worst_slack_cmd gives seconds)
proc worst_hold {} {
  set_input_delay {*}[at_mean_arrival clk_host] -min 0.0 [get_ports -filter "direction == input" host_*]
  unset_case_analysis [get_ports scan_en]
  set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
  set_case_analysis 0 [get_ports scan_en]
  read_sdc $::env(SDC_FILE)
  return $worst
}
proc worst_setup {} {
  expr {[sta::worst_slack_cmd max] * 1e9}
}
# slew and capacitance only: the fanout count crashed here (CheckFanouts, first clean run of r06)
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set setup [worst_setup]
set hold [worst_hold]
set electrical [electrical_misses]

# nets over the antenna ratio on the input get diodes and new wires below: run U's route stage
# left 2 and its first round's rerouting 9, which the sign-off's antenna check failed
check_antennas -report_file $build/reports/${eco_tag}_antenna_input.rpt
set antenna_nets [dict create]
set report [open $build/reports/${eco_tag}_antenna_input.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line - name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: antenna report names $name, which is not a net"
    }
    dict set antenna_nets $name $net
  }
}
close $report
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew and capacitance misses, %d nets over the antenna ratio" \
  $setup $hold $electrical [dict size $antenna_nets]]

set margin_setup 0.0
set margin_hold 0.02
if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0 || [dict size $antenna_nets] > 0} {
  # each cell's master and place before the edits
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # only new and resized cells move in legalization: the other cells are locked around it, as
  # a legalizer free to move them moved 3,153 nets' cells in a trial on run K (runs/r07)
  proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    return $locked
  }
  proc unlock {locked} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  remove_fillers
  # the route stage's layers and adjustment, which a new session does not keep
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.25
  bank_channel_adjustment
  global_route -start_incremental
  # no repair_design here: on the extracted loads it mended 441 of 1,172 slew and capacitance
  # misses, touched 1,741 nets, and the router then ended the ECO at 1,064 violations where the
  # route stage had left 326 (first clean run of r06). The drivers of the nets still over the
  # limits on the extracted wires are made stronger where they stand (drivers.tcl)
  if {$electrical > 0} {
    strengthen_drivers $build/reports/${eco_tag}_drivers.rpt

    # a buffer of an earlier pass that stands far from its driver still leaves the driver the
    # whole wire, and strengthen_drivers passes such a net by (run U: scan_lockup_5_638 drove
    # 339 fF into its buffer), so the buffer moves beside the driver
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    dict for {name net} [violating_nets $build/reports/${eco_tag}_far.rpt] {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $driver] != 1 || [llength $loads] != 1} continue
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $loads]]
      if {![string match *buffer* [$buffer getName]]} continue
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      lassign [$buffer getLocation] buffer_x buffer_y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) < 20 * $dbu} continue
      $buffer setLocation $x $y
      incr moved
    }
    puts "eco: $moved buffers moved beside their drivers"
  }
  if {[worst_setup] < $margin_setup} {
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap
  }
  repair_hold $margin_hold
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked

  # the router's antenna round after an ECO refused the ECO's guides (DRT-0352, r06), and the
  # rerouted nets then broke the ratio on 17 nets, so each touched net over 150 um gets a diode
  # beside every gate it reaches before it is routed again
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set long_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$span > 150.0} {
        dict set long_nets [$net getName] $net
      }
    }
  }
  set long_nets [dict merge $long_nets $antenna_nets]
  set diodes 0
  dict for {name net} $long_nets {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getInst] getMaster] eq $diode_master} continue
      lassign [[$pin getInst] getLocation] x y
      if {[[[$pin getInst] getMaster] isBlock]} {
        # an SRAM input over the ratio gets its diode just off the bank's edge by the pin: run X's
        # second round left A_DIN[47] of bank 0 at 227 on Metal3 with diodes on the gates only
        if {![dict exists $antenna_nets $name]} continue
        set pin_box [$pin getBBox]
        set bank_box [[$pin getInst] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set dbu [$block getDbUnitsPerMicron]
        if {$pin_y - [$bank_box yMin] < [$bank_box yMax] - $pin_y} {
          set y [expr {[$bank_box yMin] - 4 * $dbu}]
        } else {
          set y [expr {[$bank_box yMax] + $dbu}]
        }
      }
      # a later round's diodes take its own prefix, since the first round's names stand
      set diode [odb::dbInst_create $block $diode_master [expr {$eco_tag eq "eco" ? "eco_diode_$diodes" : "${eco_tag}_diode_$diodes"}]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  puts "eco: $diodes diodes on [dict size $long_nets] touched nets over 150 um or over the antenna ratio"
  global_connect
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked

  # the wires of every net on a new, resized or moved cell go, and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_tag}_congestion.rpt

  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/${eco_tag}_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
  puts "eco: [detailed_route_num_drvs] router violations left"
  # markers left: the router starts again on its own wires, twice at most (a trial on run K's
  # routed database ended the first call at 338, runs/r07)
  foreach round {1 2} {
    if {[detailed_route_num_drvs] == 0} break
    detailed_route -output_drc $build/reports/${eco_tag}_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
    puts "eco: [detailed_route_num_drvs] router violations left after round [expr {$round + 1}]"
  }

  # no antenna round here: after repair_antennas the router refused the ECO's guides as
  # congested (DRT-0352, r06); the nets over the ratio stand in the sign-off's antenna check

  # the report stage extracts the final layout and reads its timing
} else {
  puts "eco: no repair needed"
}
check_antennas -report_file $build/reports/${eco_tag}_antenna.rpt

save_stage $eco_output.odb
write_def $build/final.def
