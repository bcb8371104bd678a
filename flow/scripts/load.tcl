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

proc open_stage {database} {
  read_db $::build/$database
  read_sdc $::env(SDC_FILE)
  scaled_wire_rc
}

proc save_stage {database} {
  write_db $::build/$database.tmp
  file rename -force $::build/$database.tmp $::build/$database
}
