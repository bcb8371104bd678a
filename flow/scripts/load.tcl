set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set scripts_dir [file dirname [file normalize [info script]]]

# the slow corner alone up to placement, slow and fast from the clock tree on
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $libraries $corner] cells macro
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $sram_dir/lib/${sram}_$macro.lib
  }
} else {
  lassign [dict get $libraries $corners] cells macro
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $sram_dir/lib/${sram}_$macro.lib
}

# the platform's wire RC, scaled to the extraction at the slow corner's RC (wire_rc.tcl, made by
# flow/calibrate.py): the stock figures read 47% under the extracted capacitance at placement,
# so repair_design left 381 pins over the capacitance limit in the routed layout (runs/r07)
# margin multiplies the capacitance once more, for a check with room to spare
proc scaled_wire_rc {{margin 1.0}} {
  source $::platform_dir/setRC.tcl
  source $::scripts_dir/wire_rc.tcl
  set rc [open $::platform_dir/setRC.tcl]
  set text [read $rc]
  close $rc
  lassign [dict get $wire_scale groute_signal] cap_scale res_scale
  foreach {- layer res cap} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale * $margin}]
  }
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text - res cap]} {
    error "load: no set_wire_rc -signal in setRC.tcl"
  }
  lassign [dict get $wire_scale placement_signal] cap_scale res_scale
  set_wire_rc -signal -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale * $margin}]
}

# the mean resistance and capacitance per um of the clock nets' layers, Metal4 and Metal5, in the
# platform's setRC.tcl; cts.tcl scales them by flow/scripts/clock_rc.tcl
proc clock_layer_figures {} {
  set rc [open $::platform_dir/setRC.tcl]
  set text [read $rc]
  close $rc
  set res 0.0
  set cap 0.0
  foreach layer {Metal4 Metal5} {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text - r c]} {
      error "load: no $layer in setRC.tcl"
    }
    set res [expr {$res + $r / 2.0}]
    set cap [expr {$cap + $c / 2.0}]
  }
  list $res $cap
}

# The 9 um channels between the back-to-back banks 1 and 2, and 5 and 6, carry Metal5 only
# (floorplan.tcl obstructs Metal2 to Metal4 there). With the tree of trunk.tcl, global route put
# 13 bank read buses on Metal5 along the channel of banks 5 and 6, and the detailed router left
# Metal5 shorts among them (run N, runs/r09 section 4). Their Metal5 capacity is lowered by 60%,
# so that the buses take the pair channels, which have room: trial 9e, 1 marker after detailed
# routing against run N's 20.
proc bank_channel_adjustment {} {
  set block [ord::get_db_block]
  set bank_list {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "route: no bank number in [$inst getName]"
    }
    lappend bank_list [list $index [$inst getBBox]]
  }
  set bank_list [lsort -integer -index 0 $bank_list]
  if {[llength $bank_list] != 8} {
    error "route: expected 8 banks of $::sram, found [llength $bank_list]"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {lower upper} {1 2 5 6} {
    set below [lindex $bank_list $lower 1]
    set above [lindex $bank_list $upper 1]
    set channel [list [expr {min([$below xMin], [$above xMin]) / double($dbu)}] [expr {[$below yMax] / double($dbu)}] \
      [expr {max([$below xMax], [$above xMax]) / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
    puts [format "route: Metal5 capacity lowered by 60%% over banks %d-%d channel %s" $lower $upper $channel]
    set_global_routing_region_adjustment $channel -layer Metal5 -adjustment 0.6
  }
}

proc open_stage {database} {
  read_db $::build/$database
  read_sdc $::env(SDC_FILE)
  scaled_wire_rc
}

proc save_stage {database} {
  write_db $::build/$database.tmp
  file rename -force $::build/$database.tmp $::build/$database
}
