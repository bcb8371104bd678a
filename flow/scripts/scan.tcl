set scan_domains {core host ch reg}
set scan_chain_count 8

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc scan_is_bterm {object} {
  return [string match *dbBTerm* $object]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# the domain is the clock mux (or clock port) that the clock pin traces back to
proc scan_domain {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[scan_is_bterm $driver]} {
      regexp {^clk_(.*)$} [$driver getName] -> domain
      return [expr {[info exists domain] ? $domain : ""}]
    }
    set source [$driver getInst]
    if {[regexp {u_clock_mux_([a-z]+)} [$source getName] -> domain]} {
      return $domain
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a synchronizer's first stage takes a port or another domain's register straight into D
proc scan_first_stage {inst domains} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 0
  }
  if {[scan_is_bterm $driver]} {
    return 1
  }
  set source [$driver getInst]
  if {![scan_is_flop $source]} {
    return 0
  }
  expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}
}

# the register whose D the first stage drives alone, so the pair stays together on a chain
proc scan_second_stage {inst domains} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [scan_is_flop $load]
        && [dict get $domains [$load getName]] eq [dict get $domains [$inst getName]]} {
      lappend found $load
    }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# a flop without a reset has RESET_B tied high
proc scan_has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 0
  }
  if {[scan_is_bterm $driver]} {
    return 1
  }
  expr {![string match *tie* [[[$driver getInst] getMaster] getName]]}
}

proc scan_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc scan_output_net {block inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $block $name]
    $iterm connect $net
  }
  return $net
}

# the new cell also joins its neighbour's fence, if it has one
proc scan_place_near {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set group [$other getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # macro column bounds split the die into west band, column channels and east band
  set column_left 1e12
  set column_right -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set column_left [expr {min($column_left, [$box xMin])}]
      set column_right [expr {max($column_right, [$box xMax])}]
    }
  }
  set band [expr {50 * [$block getDbUnitsPerMicron]}]

  set flops {}
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
      dict set domains [$inst getName] [scan_domain $inst]
    }
  }

  set first_stages [dict create]
  set followers [dict create]
  foreach inst $flops {
    if {[scan_first_stage $inst $domains]} {
      dict set first_stages [$inst getName] 1
      set second [scan_second_stage $inst $domains]
      if {$second ne "" && ![dict exists $followers [$second getName]]} {
        dict set followers [$second getName] $inst
      }
    }
  }
  set leaders [dict create]
  dict for {second first} $followers {
    dict set leaders [$first getName] [$block findInst $second]
  }

  # units in serpentine order: west band upward, column channels downward, east band upward
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $followers $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    if {$x < $column_left} {
      set region 0
    } elseif {$x <= $column_right} {
      set region 1
      set row [expr {-$row}]
    } else {
      set region 2
    }
    set sweep [expr {$row % 2 == 0 ? $x : -$x}]
    set domain [dict get $domains $name]
    set rank [lsearch $::scan_domains $domain]
    if {$rank < 0} {
      set rank [llength $::scan_domains]
    }
    set members [list $inst]
    if {[dict exists $leaders $name]} {
      lappend members [dict get $leaders $name]
    }
    lappend units [list $rank $region $row $sweep $members]
  }
  foreach index {3 2 1 0} {
    set units [lsort -real -index $index $units]
  }
  set order {}
  foreach unit $units {
    lappend order {*}[lindex $unit 4]
  }

  # eight chains, the first ones a flop longer where the count does not divide
  set total [llength $order]
  set base [expr {$total / $::scan_chain_count}]
  set extra [expr {$total % $::scan_chain_count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # no first stage may end a chain or feed a lockup latch: swap it one place back
  set fixed {}
  foreach members $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      set last [expr {$index == [llength $members] - 1}]
      if {!$last} {
        set next [lindex $members [expr {$index + 1}]]
        set last [expr {[dict get $domains [$next getName]] ne [dict get $domains [$inst getName]]}]
      }
      set before [lindex $members [expr {$index - 1}]]
      if {$last && [dict exists $first_stages [$inst getName]]
          && ![dict exists $first_stages [$before getName]]
          && [dict get $domains [$before getName]] eq [dict get $domains [$inst getName]]} {
        lset members [expr {$index - 1}] $inst
        lset members $index $before
      }
    }
    lappend fixed $members
  }
  set chains $fixed

  # scan_out must be known after reset in func, so the nearest flop with a reset in the last
  # domain moves to the end of each chain
  set fixed {}
  foreach members $chains {
    set last [lindex $members end]
    if {![scan_has_reset $last]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        set name [$inst getName]
        if {[scan_has_reset $inst] && ![dict exists $first_stages $name]
            && ![dict exists $followers $name] && ![dict exists $leaders $name]
            && [dict get $domains $name] eq [dict get $domains [$last getName]]} {
          set members [concat [lreplace $members $index $index] [list $inst]]
          break
        }
      }
    }
    lappend fixed $members
  }
  set chains $fixed

  set scan_enable [[$block findBTerm scan_en] getNet]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set buffer_master [$db findMaster sg13g2_buf_1]
  set out [open $report w]
  set latches 0

  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [scan_net $block scan_in_$chain]
      $input connect $previous
    }
    set previous_inst ""
    set path {}
    set step 0
    foreach inst $members {
      set domain [dict get $domains [$inst getName]]
      if {$previous_inst ne "" && $domain ne [dict get $domains [$previous_inst getName]]} {
        # lockup latch, open while the launching domain's clock is low
        set name scan_lockup_${chain}_$step
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set high [scan_net $block ${name}_reset_n]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous [scan_net $block ${name}_q]
        [$latch findITerm Q] connect $previous
        scan_place_near $latch $previous_inst
        scan_place_near $tie $previous_inst
        lappend path "lockup $name"
        incr latches
      }
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [scan_output_net $block $inst scan_${chain}_$step]
      set previous_inst $inst
      lappend path "$domain [$inst getName]"
      incr step
    }

    # the scan output was tied low until now
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      set iterms [$old getITerms]
      if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] ne "NULL"
          && [string match *tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $old
      } elseif {[llength $iterms] == 0} {
        odb::dbNet_destroy $old
      }
    }
    if {[llength [$previous getBTerms]] > 0} {
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      set previous [scan_net $block scan_out_$chain]
      [$buffer findITerm X] connect $previous
      scan_place_near $buffer $previous_inst
    }
    $output connect $previous

    puts $out "chain $chain flops [llength $members]"
    foreach line $path {
      puts $out "  $line"
    }
  }
  close $out
  puts "scan: $total flops on $::scan_chain_count chains, $latches lockup latches"
}
