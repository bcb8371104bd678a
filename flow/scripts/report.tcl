# one corner a session (REPORT_CORNER), as the sign-off times them: with both corners loaded, the
# shift mode's generated clocks took mixed latencies and read 1.35 ns of setup and 15 ps of hold
# away from the sign-off's figures (runs/r07)
set corners $::env(REPORT_CORNER)
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_db $build/final.odb
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl

# the final layout's parasitics at this corner's RC, extracted in a session of their own (extract.tcl)
read_spef $build/final_$corners.spef

foreach delay {max min} check {setup hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    error "report: no $check path in $::env(REPORT_MODE) at $corners"
  }
  puts [format "timing %-5s %-4s %-5s %8.4f  %s" $::env(REPORT_MODE) $corners $check $worst $end]
}
