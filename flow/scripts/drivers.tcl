# Drivers of long nets. The bank buses run from registers in the pair channels to the bands on
# both sides of the column, 400 to 2,200 um, and run K's routed layout left 437 nets over the slew
# or capacitance limit at slow: 258 of them driven by a bank read register (sdfrbp_1, limit
# 300 fF, up to 817 fF) and most of the rest by inv_1, buf_1 or buf_2 (runs/r07). repair_design
# buffers such a net at its steiner points, over the banks, and the legalizer then moved those
# buffers into other channels, where global route overflowed (runs G to J). Here a weak driver is
# made stronger where it stands: a gate with a stronger size of its own function is resized, and
# any other driver (a flop, or a gate with no stronger size) gets a buf_8 beside it that takes
# all its loads. No cell goes where its driver is not.
#
# strengthen_drivers reads the violators that report_check_types gives on the parasitics loaded
# (the placement estimate or an extraction) and returns the number of drivers changed.

proc driver_sizes {master_name} {
  # the stronger sizes of a cell's own function, weakest first, that are not barred
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name - function size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${function}_*] {
    set name [get_name $cell]
    if {![regexp "^${function}_(\[0-9\]+)\$" $name - other] || $other <= $size} continue
    if {[get_property $cell dont_use]} continue
    lappend sizes [list $other $name]
  }
  lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}
}

proc violating_nets {report} {
  # nets of the pins over the slew or capacitance limit at every loaded corner
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set nets [dict create]
  while {[gets $file line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  close $file
  return $nets
}

# Two passes: a resized gate still over its limit gets the next size or a buffer in the second.
# estimate is the command that brings the parasitics up to date between passes; with an
# extraction loaded there is none, and a net whose driver or load is a buffer of this pass keeps
# its old wire's parasitics, so such nets are left alone (trial on run K's routed database: a
# second pass without that rule buffered 275 of the 285 buffered nets again, runs/r07)
proc strengthen_drivers {report {estimate ""} {passes 2}} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed [strengthen_drivers_pass $report.$pass]
    incr total $changed
    if {$changed == 0} break
    if {$estimate ne ""} {
      eval $estimate
    }
  }
  return $total
}

proc strengthen_drivers_pass {report {buffer_cell sg13g2_buf_8} {stage_size 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  set skipped 0
  dict for {name net} [violating_nets $report] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      incr skipped
      continue
    }
    set handled 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match driver_buffer* [get_full_name [get_cells -of_objects $pin]]]} {
        set handled 1
      }
    }
    if {$handled} {
      incr skipped
      continue
    }
    # the clock trees are built and balanced by the tree stage, and a macro's pins are its own
    if {[get_property $driver is_clock] || [llength [get_property $driver clocks]]} {
      incr skipped
      continue
    }
    set inst [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
      incr skipped
      continue
    }
    set master_name [$master getName]
    # a gate of size 1 or 2 with a stronger size of its own: the size named, or the strongest
    # below it, so that a resized gate does not load its own driver much more
    set sizes [driver_sizes $master_name]
    if {[llength $sizes] && ![string match *dfrbp* $master_name] && ![string match *lgcp* $master_name]} {
      set choice [lindex $sizes 0]
      foreach size $sizes {
        regexp {_([0-9]+)$} $size - number
        if {$number <= $stage_size} {
          set choice $size
        }
      }
      replace_cell $inst $choice
      incr resized
      continue
    }
    # a flop or a gate with no stronger size: a buffer beside it takes every load
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {![llength $loads] || [llength $ports]} {
      incr skipped
      continue
    }
    lassign [$db_inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name driver_buffer -net_name driver_buffer]
    incr buffered
  }
  puts "drivers: $resized resized, $buffered buffered, $skipped left (clock, macro, port, several drivers or buffered before)"
  expr {$resized + $buffered}
}
