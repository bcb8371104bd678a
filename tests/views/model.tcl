source [file dirname [info script]]/figures.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(VIEWS_CHECK_WORK)
set corner $::env(VIEWS_CHECK_CORNER)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set reference [dict create]
set file [open $::env(VIEWS_CHECK_REFERENCE)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    die { lassign $line - die_width die_height }
    clock { dict set clocks [lindex $line 1] [lindex $line 2] }
    load { dict set loads [lindex $line 1] [lindex $line 2] }
    figure { dict set reference [lrange $line 1 4] [lindex $line 5] }
    default { error "model: cannot parse '$line' in $::env(VIEWS_CHECK_REFERENCE)" }
  }
}
close $file
if {![info exists die_width] || ![info exists clocks] || ![dict size $reference]} {
  error "model: $::env(VIEWS_CHECK_REFERENCE) lacks the die, the clocks or the figures"
}

# abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(VIEWS_CHECK_LEF)
set master [[ord::get_db] findMaster tfi]
if {$master eq "NULL"} {
  error "model: no macro tfi in $::env(VIEWS_CHECK_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK" || $width != $die_width || $height != $die_height} {
  fail "abstract: [$master getType] of $width x $height um, the die is $die_width x $die_height um"
}

# the pin plan of flow/scripts/pins.tcl, first match
set plan {
  clk_core west Metal3
  clk_host west Metal3
  host_* west Metal3
  clk_ch east Metal3
  ch_* east Metal3
  * south Metal2
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set expected [dict get {VDD POWER VSS GROUND} $name]
    if {$expected ne [$mterm getSigType]} {
      fail "abstract: $name is [$mterm getSigType]"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "abstract: $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict incr pins "$name TopMetal1 straps" [llength $boxes]
    continue
  }
  foreach {pattern edge layer} $plan {
    if {[string match $pattern $name]} break
  }
  if {[llength $boxes] != 1} {
    fail "abstract: $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set found [[$box getTechLayer] getName]
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == [$master getWidth]} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == [$master getHeight]} { lappend sides north }
  if {$found ne $layer || $sides ne $edge} {
    fail "abstract: $name on $found at {$sides}, planned on $layer at $edge"
  }
  dict incr pins "signal $found $sides"
}
foreach key [lsort [dict keys $pins]] {
  puts "abstract pins: $key [dict get $pins $key]"
}
set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
if {[lsort [dict keys $layers]] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  fail "abstract: obstructions on [lsort [dict keys $layers]], not Metal1 to Metal5"
}
puts "abstract obstructions: $layers"

# timing model
read_liberty $::env(VIEWS_CHECK_LIB)

# the model's pins are the abstract's signal pins, and the supplies are pg_pins
set cell [get_lib_cells -quiet */tfi]
if {[llength $cell] != 1} {
  error "model: no cell tfi in $::env(VIEWS_CHECK_LIB)"
}
set model_pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $model_pins] {
  if {[regexp {^(.*)\[[0-9]+\]$} $name - bus]} {
    dict unset model_pins $bus
  }
}
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach name [lsort -unique [concat [dict keys $model_pins] [dict keys $abstract_pins]]] {
  if {![dict exists $model_pins $name]} {
    fail "pins: $name is in the abstract, not in the model"
  } elseif {![dict exists $abstract_pins $name]} {
    fail "pins: $name is in the model, not among the abstract's signal pins"
  } elseif {[dict get $model_pins $name] ne [dict get $abstract_pins $name]} {
    fail "pins: $name is [dict get $model_pins $name] in the model, [dict get $abstract_pins $name] in the abstract"
  }
}
puts "model pins: [dict size $model_pins], abstract signal pins: [dict size $abstract_pins]"

# the model on an instance of the abstract. Its clocks are propagated: with ideal clocks OpenSTA
# takes the model's clock tree path out of every clock-to-output arc, as if the block's own
# tree were ideal too.
set buses [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name - bus bit]} {
    dict set buses $bus $direction
    dict lappend bits $bus $bit
  } else {
    dict set buses $name $direction
  }
}
set declarations {}
set connections {}
dict for {name direction} $buses {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set netlist $work/chip_$corner.v
set file [open $netlist w]
puts $file "module chip ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  tfi u_tfi (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design chip

dict for {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
dict for {name load} $loads {
  set_load $load [get_ports $name]
}
set model [dict create]
foreach line [port_figures $::env(VIEWS_CHECK_PORTS)] {
  dict set model [lrange $line 1 4] [lindex $line 5]
}

# setup and hold come from the same paths as write_timing_model's and agree to its rounding.
# Clock to output is looked up in the model's table over the load, which is built around the
# output driver alone and so leaves out the wire from the driver to the pin (up to 1.7 ps on
# the sample). 5 ps still shows a model written with the clock pins' driver (80 ps at slow)
# or with the output load counted twice (18 to 50 ps), and the wrong corner by far.
set tolerance_ps 5.0

# the model gives its latest clock to output for the earliest path too, so the earliest is
# listed and not judged: the chip's hold checks at these outputs are optimistic by the gap
set worst 0.0
set gap 0.0
set judged 0
puts [format "%-20s %-9s %-19s %-4s %10s %10s %8s" port clock figure edge block_ns model_ns diff_ps]
foreach key [lsort [dict keys [dict merge $reference $model]]] {
  lassign $key port clock kind edge
  if {![dict exists $model $key]} {
    fail "$key: in the block, missing from the model"
    continue
  }
  if {![dict exists $reference $key]} {
    fail "$key: in the model, missing from the block"
    continue
  }
  set block_ns [dict get $reference $key]
  set model_ns [dict get $model $key]
  set diff_ps [expr {($model_ns - $block_ns) * 1000.0}]
  set verdict ""
  if {$kind eq "clock_to_output_min"} {
    set gap [expr {max($gap, $diff_ps)}]
    set verdict " not judged"
  } else {
    incr judged
    set worst [expr {max($worst, abs($diff_ps))}]
    if {abs($diff_ps) > $tolerance_ps} {
      set verdict " over $tolerance_ps ps"
      incr failures
    }
  }
  puts [format "%-20s %-9s %-19s %-4s %10.5f %10.5f %8.2f%s" $port $clock $kind $edge $block_ns $model_ns $diff_ps $verdict]
}
puts "figures judged: $judged, worst difference [format %.2f $worst] ps, tolerance $tolerance_ps ps"
puts "earliest clock to output: the model is up to [format %.2f $gap] ps later than the block"

if {$failures} {
  puts "VIEWS CHECK FAIL at $corner: $failures failures"
  exit 1
}
puts "VIEWS CHECK PASS at $corner"
