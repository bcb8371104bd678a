source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb
source $platform_dir/setRC.tcl
set failures {}

# constraints of both modes: every name must match
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  utl::teeStringBegin
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "[file tail $sdc]: $message"
  }
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $log]
  if {$unmatched} {
    lappend failures "[file tail $sdc]: $unmatched names match nothing"
  }
}

# func mode from here on
read_sdc $::env(SDC_FILE)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
if {[regexp -line {^Warning: There (are|is) .*} $log line]} {
  lappend failures "check_setup: $line"
}

# macros fixed, inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "check_place: [llength $failures] failed" : "check_place: all passed"}]
exit [expr {[llength $failures] ? 1 : 0}]
