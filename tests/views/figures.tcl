proc sample_ports {path} {
  set file [open $path]
  set ports {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^(host|ch|reg)_[a-z_]+(\[[0-9]+\])?$} $line]} {
      error "sample ports: cannot parse '$line' in $path"
    }
    lappend ports $line
  }
  close $file
  if {![llength $ports]} {
    error "sample ports: $path names no port"
  }
  return $ports
}

proc interface_clock {name} {
  return clk_[lindex [split $name _] 0]
}

proc nanoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# setup and hold at an input against the capturing clock, clock to output (latest and earliest)
# against the launching one, as write_timing_model defines them, with the port's delays at zero
# against its interface clock
proc port_figures {path} {
  set lines {}
  foreach name [sample_ports $path] {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "figures: no port $name"
    }
    set clock [interface_clock $name]
    if {[get_clocks -quiet $clock] eq ""} {
      error "figures: no clock $clock for $name"
    }
    set found 0
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
          if {![$path_end is_check]} {
            error "figures: a path from $name ends on no register check"
          }
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {[$path_end min_max] eq "max"} {
            set kind setup
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set kind hold
            set value [expr {$latency - $arrival + $margin}]
          }
          lappend lines "figure $name [get_name [$path_end target_clk]] $kind $edge [nanoseconds $value]"
          incr found
        }
      }
    } else {
      set_output_delay 0 -clock $clock $port
      foreach launch [all_clocks] {
        foreach edge {rise fall} {
          foreach {delay kind} {max clock_to_output min clock_to_output_min} {
            foreach path_end [find_timing_paths -from $launch -${edge}_to $port -path_delay $delay] {
              lappend lines "figure $name [get_name $launch] $kind $edge [nanoseconds [$path_end data_arrival_time]]"
              incr found
            }
          }
        }
      }
    }
    if {!$found} {
      error "figures: no timed path at $name"
    }
  }
  return $lines
}
