set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)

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

proc open_stage {database} {
  read_db $::build/$database
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

proc save_stage {database} {
  write_db $::build/$database.tmp
  file rename -force $::build/$database.tmp $::build/$database
}
