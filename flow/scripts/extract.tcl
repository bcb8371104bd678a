# parasitics of a routed database (EXTRACT_DB) into a SPEF (EXTRACT_SPEF), in a session of
# their own with one corner: extraction in a session with both corners loaded left the wires
# unannotated (the routed ECO database read +1.093 ns, as with no wires at all, against
# -1.362 ns from this SPEF), and it changes the wires in memory, after which the router stops
# on non-orthogonal wires (DRT-1010)
source [file dirname [info script]]/load.tcl
read_db $build/$::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
