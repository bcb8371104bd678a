set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/tfi/placed.odb"}]
read_db $database
source [file dirname [info script]]/scripts/scan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok message} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# utilization
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
set planned [expr {$property eq "NULL" ? 0 : [$property getValue]}]
verdict [expr {abs($planned - 0.52) <= 0.01}] [format "floorplan utilization %.3f (target 0.52)" $planned]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$used / $core_area}]
verdict [expr {$placed >= 0.50 && $placed <= 0.60}] [format "placed utilization %.3f (0.50 to 0.60 with scan and repair)" $placed]

# macros: banks in index order up the column, lower bank of each pair MX, upper R0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
verdict [expr {[llength $banks] == 8}] "[llength $banks] banks found"

set previous ""
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$index % 2 == 0 ? "MX" : "R0"}]
  verdict [expr {$orient eq $wanted}] "bank $index orientation $orient (wanted $wanted)"
  if {$previous ne ""} {
    set below [$previous getBBox]
    verdict [expr {[$box yMin] >= [$below yMax] && [$box xMin] == [$below xMin]}] "bank $index stands above bank [expr {$index - 1}] in one column"
  }
  set previous $inst
}

if {[llength $banks] == 8} {
  set box_of [dict create]
  foreach entry $banks {
    dict set box_of [lindex $entry 0] [[lindex $entry 1] getBBox]
  }
  set channel_middle [expr {([[dict get $box_of 3] yMax] + [[dict get $box_of 4] yMin]) / 2.0}]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  verdict [expr {abs($channel_middle - $core_middle) <= 4 * 3.78 * $dbu}] \
    [format "centre channel at %.1f um, core middle %.1f um" [microns $channel_middle] [microns $core_middle]]

  # keep-outs in the back-to-back gaps, a soft blockage in the centre channel
  foreach {lower upper} {1 2 5 6} {
    set x1 [[dict get $box_of $lower] xMin]
    set x2 [[dict get $box_of $lower] xMax]
    set y1 [[dict get $box_of $lower] yMax]
    set y2 [[dict get $box_of $upper] yMin]
    set hard 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set hard 1
      }
    }
    verdict $hard "placement blockage between banks $lower and $upper"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[overlaps $box $x1 $y1 $x2 $y2]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    verdict [expr {"Metal2" in $layers && "Metal3" in $layers && "Metal4" in $layers}] \
      "routing blockage between banks $lower and $upper on [lsort -unique $layers]"
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlaps [$blockage getBBox] [[dict get $box_of 3] xMin] [[dict get $box_of 3] yMax] [[dict get $box_of 4] xMax] [[dict get $box_of 4] yMin]]} {
      set soft 1
    }
  }
  verdict $soft "soft blockage in the centre channel"

  # pair channels take the rows that the core leaves spare
  foreach {lower upper} {0 1 2 3 4 5 6 7} {
    set rows [expr {([[dict get $box_of $upper] yMin] - [[dict get $box_of $lower] yMax]) / (3.78 * $dbu)}]
    verdict [expr {$rows >= 36}] [format "channel of banks %d and %d %.1f rows (36 at least)" $lower $upper $rows]
  }
  set column [dict get $box_of 0]
  set margin [expr {([[dict get $box_of 0] yMin] - [$core yMin]) / (3.78 * $dbu)}]
  verdict [expr {$margin >= 10}] [format "%.1f rows below the column (10 at least)" $margin]

  # fences: every member inside its own, tfi_addr_gen against the column at mid-height
  foreach name {west addr east south} {
    set group [$block findGroup $name]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      verdict 0 "fence $name"
      continue
    }
    set boxes [[$group getRegion] getBoundaries]
    set outside 0
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
            && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      incr outside [expr {!$inside}]
    }
    verdict [expr {[llength [$group getInsts]] > 0 && $outside == 0}] \
      "fence $name: [llength [$group getInsts]] cells, $outside outside"
    if {$name eq "addr"} {
      set boundary [lindex $boxes 0]
      verdict [expr {[$column xMin] - [$boundary xMax] <= 3 * $dbu && [$boundary yMin] < $channel_middle && [$boundary yMax] > $channel_middle}] \
        "address fence against the column at the centre channel"
    }
  }
}

# pins
set die [$block getDieArea]
set sides {
  west  {host_* clk_host clk_core}
  east  {ch_* clk_ch}
  south {reg_* rst_* test_mode scan_* clk_reg clk_test}
}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        lappend high $name
      }
    }
  }
  if {$name eq "clk_core"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    verdict [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle) <= 2 * $dbu}] \
      [format "clk_core at %.1f um on the west edge, middle %.1f um" [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] [microns $middle]]
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}])"

# routing layers and supply
set top [$block getMaxRoutingLayer]
set bottom [$block getMinRoutingLayer]
verdict [expr {$top == [[$tech findLayer Metal5] getRoutingLevel] && $bottom >= [[$tech findLayer Metal1] getRoutingLevel]}] \
  "signal routing layers $bottom to $top (Metal1 to Metal5)"
verdict [expr {[llength $high] == 0}] "no signal pin above Metal5"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "TopMetal1"}] "supply pins on $supply_layers (TopMetal1 only)"
set top_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
}
verdict [expr {$top_metal == 0}] "$top_metal supply shapes on TopMetal2"

# every macro supply pin is crossed by a Metal5 strap of its net
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
        dict lappend straps [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set unfed {}
foreach entry $banks {
  set inst [lindex $entry 1]
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set fed 0
    if {$net ne "NULL" && [dict exists $straps [$net getName]]} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach strap [dict get $straps [$net getName]] {
          lassign $strap x1 y1 x2 y2
          if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
            set fed 1
            break
          }
        }
        if {$fed} break
      }
    }
    if {!$fed} {
      lappend unfed "bank [lindex $entry 0] $pin"
    }
  }
}
verdict [expr {[llength $unfed] == 0}] "macro supply pins under a Metal5 strap of their net ([llength $unfed] missing[expr {[llength $unfed] ? ": [lrange $unfed 0 5]" : ""}])"

# scan chains traced from scan_in to scan_out through buffers and lockup latches
proc chain_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master] && $depth < 16} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[chain_loads $next [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set domains [dict create]
set flops {}
set plain 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
    dict set domains [$inst getName] [scan_domain $inst]
  } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "$plain flops without scan"
set masters [lsort -unique [lmap inst $flops {[$inst getMaster] getName}]]
verdict [expr {$masters eq "sg13g2_sdfrbp_1"}] "scan flops are $masters"

set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set count 0
  set domain ""
  set latched 0
  set last ""
  set ended ""
  set problems {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set tie [scan_driver [[$object findITerm RESET_B] getNet]]
      if {$tie eq "" || [scan_is_bterm $tie] || ![string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
        lappend problems "[$object getName] RESET_B not tied high"
      }
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend problems "$name reached twice"
      break
    }
    dict set on_chain $name $chain
    set here [dict get $domains $name]
    if {$domain ne "" && $here ne $domain && !$latched} {
      lappend problems "$domain to $here at $name without a lockup latch"
    }
    set domain $here
    set latched 0
    set last $object
    incr count
    set net [[$object findITerm Q] getNet]
  }
  verdict [expr {$ended eq "scan_out\[$chain\]" && [llength $problems] == 0}] \
    "chain $chain: $count flops to [expr {$ended eq "" ? "nowhere" : $ended}][expr {[llength $problems] ? ", [lrange $problems 0 3]" : ""}]"
  if {$last ne ""} {
    verdict [expr {![scan_first_stage $last $domains]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
    verdict [scan_has_reset $last] "chain $chain ends on a flop with a reset"
  }
  lappend lengths $count
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest"
verdict [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] flops on a chain"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
