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
set spef $build/$::env(EXTRACT_SPEF)
write_spef $spef

# the kit's rules are nominal; the slow corner is timed with maximum RC and the fast one with
# minimum RC, each capacitance times 1.12 and 0.88, as the sign-off's corners are (runs/r07)
set file [open $spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: no *C_UNIT 1 PF in $spef"
  }
  set file [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
puts "extract: $spef, with slow and fast copies"
