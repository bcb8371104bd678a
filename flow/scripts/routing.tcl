# Routing settings and router markers shared by the ECO (eco.tcl) with the route stage.

# The route stage's layers and global-route adjustments, which a new session does not keep:
# every layer at 0.25, and Metal5 lowered by 60% over the 9 um channels between the back-to-back
# banks 1-2 and 5-6, which carry Metal5 only (route.tcl gives the reason, runs/r09)
proc routing_adjustments {block sram} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.25
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "routing: no bank number in [$inst getName]"
    }
    lappend banks [list $index [$inst getBBox]]
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 8} {
    error "routing: expected 8 banks of $sram, found [llength $banks]"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {lower upper} {1 2 5 6} {
    set below [lindex $banks $lower 1]
    set above [lindex $banks $upper 1]
    set channel [list [expr {min([$below xMin], [$above xMin]) / double($dbu)}] [expr {[$below yMax] / double($dbu)}] \
      [expr {max([$below xMax], [$above xMax]) / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
    puts [format "routing: Metal5 capacity lowered by 60%% over banks %d-%d channel %s" $lower $upper $channel]
    set_global_routing_region_adjustment $channel -layer Metal5 -adjustment 0.6
  }
}

# The markers in a detailed router's report (-output_drc): their number and the signal nets
# they name. A missing report, or a marker without a source line, is an error, not a count of 0.
proc drc_markers {report block} {
  if {![file exists $report]} {
    error "routing: no router report $report"
  }
  set file [open $report]
  set count 0
  set sources 0
  set nets [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line - names]} {
      incr sources
      foreach name [regexp -all -inline {\S+} $names] {
        if {![regexp {^net:(.+)$} $name - net_name]} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets $net_name $net
      }
    }
  }
  close $file
  if {$sources != $count} {
    error "routing: $count markers but $sources source lines in $report"
  }
  list $count $nets
}
