# band of each register by its hierarchical name. The banks' own registers, frame_ctrl,
# the core reset synchronizer and the clk_core mux stay free.
set band_patterns {
  west  {u_host_port.* u_host_fifo.* u_host_clear_* u_core.u_fill.* u_core.u_pass.*}
  addr  {u_core.u_addr_gen.*}
  east  {u_core.u_readout.* u_core.g_head* u_head_fifo* u_channel_port.* u_ch_clear_*}
  south {u_reg_port.* u_regs.* u_reg_clear_* u_reset_sync_host.* u_reset_sync_ch.* u_reset_sync_reg.*
         u_reset_sync_list.* u_reset_sync_queue.* u_clock_mux_host* u_clock_mux_ch* u_clock_mux_reg*}
}
set band_ports {
  west  {host_*}
  east  {ch_*}
  south {reg_*}
}

proc band_of_name {name patterns} {
  dict for {band list} $patterns {
    foreach pattern $list {
      if {[string match $pattern $name]} {
        return $band
      }
    }
  }
  return free
}

proc band_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# each combinational cell joins a band when every register and port it feeds is of that band,
# so the read-data and-or trees follow the pass engine and the readout out of the column
proc band_members {block} {
  set labels [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {![band_is_sequential $inst]} continue
    set band [band_of_name [$inst getName] $::band_patterns]
    dict set labels [$inst getName] $band
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $band]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [band_of_name [$bterm getName] $::band_ports]]
  }

  set reached [dict create]
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net band
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[band_is_sequential $inst]} continue
        set name [$inst getName]
        if {[dict exists $reached $name $band]} continue
        dict set reached $name $band 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [list [$input getNet] $band]
          }
        }
      }
    }
    set queue $next
  }

  set members [dict create]
  dict for {name band} $labels {
    dict lappend members $band [$block findInst $name]
  }
  dict for {name bands} $reached {
    set list [dict keys $bands]
    set band [expr {[llength $list] == 1 ? [lindex $list 0] : "free"}]
    dict lappend members $band [$block findInst $name]
  }
  return $members
}

proc band_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# a fence of one or more boxes in microns, snapped to sites and rows
proc band_fence {block name boxes insts} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set corners {}
    foreach x [list $x1 $x2] y [list $y1 $y2] {
      lappend corners [expr {[$core xMin] + $site * round(($x * $dbu - [$core xMin]) / $site)}]
      lappend corners [expr {[$core yMin] + $row * round(($y * $dbu - [$core yMin]) / $row)}]
    }
    odb::dbBox_create $region {*}$corners
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $group
}

# to the nearest point of the fence, since the legalizer searches only so far
proc band_move_inside {inst region} {
  set box [$inst getBBox]
  set best ""
  foreach boundary [$region getBoundaries] {
    set x [expr {max([$boundary xMin], min([$box xMin], [$boundary xMax] - [$box getDX]))}]
    set y [expr {max([$boundary yMin], min([$box yMin], [$boundary yMax] - [$box getDY]))}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
}

# a new cell (port or repair buffer) joins the fence that it was put in, or else the fence of all
# its loads, so buffer trees join from the leaves up. After legalization no free cell lies in a
# fence, so only new ones are taken.
proc band_adopt {block} {
  set adopted 0
  set fences {}
  foreach group [$block getGroups] {
    foreach boundary [[$group getRegion] getBoundaries] {
      lappend fences [list $group [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        band_move_inside $inst [$group getRegion]
        incr adopted
        break
      }
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [band_is_sequential $inst]} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst} continue
          set group [[$load getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "free" : [$group getName]}]
        }
        foreach bterm [$net getBTerms] {
          lappend groups [band_of_name [$bterm getName] $::band_ports]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "free"} {
        set group [$block findGroup $groups]
        $group addInst $inst
        band_move_inside $inst [$group getRegion]
        incr adopted
        set changed 1
      }
    }
  }
  return $adopted
}
