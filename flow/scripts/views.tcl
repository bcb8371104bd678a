# views of the final layout for the chip level, one corner a session (VIEW_CORNER): with
# several corners loaded, the fast timing view would take the slow corner's clock-to-output
set corners $::env(VIEW_CORNER)
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_db $build/final.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set views $::env(VIEW_DIR)
file mkdir $views

# the layout-only views once, with the slow corner
if {$corners eq "slow"} {
  write_verilog $views/tfi.v
  write_abstract_lef -bloat_occupied_layers $views/tfi.lef
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tfi_$corners.spef
write_timing_model -library_name tfi_$corners -cell_name tfi $views/tfi_$corners.lib
puts "views: $corners written to $views"
