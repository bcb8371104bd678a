proc path_line {path} {
  format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc timing_summary {stage} {
  puts "== $stage"
  report_worst_slack -max -digits 3
  report_tns -digits 1
  set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1]
  set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  foreach path [lrange $paths 0 9] {
    puts "worst [path_line $path]"
  }
  # endpoint filters only: a search filtered by its start points (-from) did not end after the
  # trunk was built (runs/r06), as report_checks -from does where a clock mux selects the clock
  set resets [get_pins -quiet -of_objects [get_cells -quiet u_core.*] -filter "lib_pin_name == RESET_B"]
  if {[llength $resets]} {
    foreach path [find_timing_paths -path_delay max -to $resets -group_path_count 1] {
      puts "core reset [path_line $path]"
    }
  }
  set ends [get_pins -quiet u_core.g_bank*.u_bank.address_q*/D]
  if {[llength $ends]} {
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 1] {
      puts "arbitration [path_line $path]"
    }
  }
}

# hold is repaired against both modes' input budgets: the shift mode's minimum input delay is 0
# where func gives the host inputs 1.0 ns, and an input port path missed by 1.5 ps in shift
# (runs/r06). scan_en is left free so that the shift paths between neighbours count too.
proc repair_hold {margin} {
  set host_inputs [get_ports -filter "direction == input" host_*]
  set_input_delay {*}[at_mean_arrival clk_host] -min 0.0 $host_inputs
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  read_sdc $::env(SDC_FILE)
}

# slew and capacitance misses at every loaded corner; the fanout count crashed on a routed
# database (CheckFanouts, runs/r06), and the clock trunk's fanout is set by construction
proc electrical_summary {stage} {
  report_check_types -max_slew -max_capacitance -violators > $::build/reports/electrical.rpt
  set file [open $::build/reports/electrical.rpt]
  set counts [dict create slew 0 capacitance 0]
  set kind ""
  while {[gets $file line] >= 0} {
    regexp {^max (slew|capacitance)} $line - kind
    if {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  close $file
  puts "electrical: $stage, [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }] pins over"
}

# repair buffers of the bank buses piled up where the buses leave the column, at up to 126% in
# 20 um bins beside bank 5, where 303 of the first route's 326 markers lay (runs/r07); cells in
# a 40 um bin over the limit get a site of padding each side and are legalized again, up to
# three times
proc spread_dense_bins {limit} {
  set block [ord::get_db_block]
  set bin [expr {40 * [$block getDbUnitsPerMicron]}]
  set all_padded {}
  foreach pass {1 2 3} {
    set area [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
      set box [$inst getBBox]
      set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
      if {![dict exists $area $key]} {
        dict set area $key 0.0
      }
      dict set area $key [expr {[dict get $area $key] + [$box getDX] * double([$box getDY])}]
      dict lappend members $key [$inst getName]
    }
    set padded {}
    set worst 0.0
    dict for {key total} $area {
      set density [expr {$total / double($bin) / $bin}]
      set worst [expr {max($worst, $density)}]
      if {$density > $limit} {
        lappend padded {*}[dict get $members $key]
      }
    }
    puts [format "spread: pass %d, densest 40 um bin %.0f%%, %d cells in bins over %.0f%%" $pass [expr {100 * $worst}] [llength $padded] [expr {100 * $limit}]]
    if {![llength $padded]} break
    set_placement_padding -instances [lmap name $padded {sta::find_instance $name}] -left 1 -right 1
    lappend all_padded {*}$padded
    detailed_placement -max_displacement {1000 500}
  }

  # the padding served the legalizer only; check_placement would hold a later move to it
  if {[llength $all_padded]} {
    set_placement_padding -instances [lmap name [lsort -unique $all_padded] {sta::find_instance $name}] -left 0 -right 0
  }
}
