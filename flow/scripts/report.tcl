set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_db $build/final.odb
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl

# the final layout's parasitics, extracted in a session of their own (extract.tcl)
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# worst slack of each corner, extracted
foreach corner $corners {
  foreach delay {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "timing %-5s %-4s %-5s %8.3f  %s" $::env(REPORT_MODE) $corner $check $worst $end]
  }
}
