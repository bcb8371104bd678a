set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

proc open_stage {database} {
  read_db $::build/$database
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

proc save_stage {database} {
  write_db $::build/$database.tmp
  file rename -force $::build/$database.tmp $::build/$database
}
