# skew and insertion delay of every clock domain at one corner (CLOCK_CORNER, slow unless
# set), macro clock pins included, and the utilization of the core. skew compares late
# arrivals only, so the 5% derate between early and late is not counted as skew; the mean
# is the registers' own, macros left out. midway is the registers' mean latency halfway
# between early and late, without derate, from which the port budgets count
set database $::env(CLOCK_DATABASE)
set sdc $::env(CLOCK_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "CLOCK REPORT FAIL: no corner $corner"
  exit 1
}
lassign [dict get $libraries $corner] cell_lib macro_corner
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
set skew_limit 0.6
set insertion_limit 2.7
set failures 0

read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $sram_lib
read_db $database
read_sdc $sdc
source $platform_dir/setRC.tcl
# clocks propagated before the estimate: estimated while ideal, the clock nets got no wire load and
# the tree's database read about 0.85 ns early (runs/r06)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}


set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"] {
      lappend macro_clock_pins $pin
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [dict create]
  foreach pin [concat [all_registers -clock $name -clock_pins] $macro_clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  set latest -1e9
  set earliest 1e9
  set count 0
  set register_sum 0.0
  set register_midway_sum 0.0
  set registers 0
  set macro_arrivals {}
  dict for {pin_name pin} $pins {
    set pin_clocks [get_property $pin clocks]
    if {$pin_clocks eq "" || [lsearch -exact [get_name $pin_clocks] $name] < 0} continue
    set late [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
    incr count
    if {$pin in $macro_clock_pins} {
      lappend macro_arrivals $late
    } else {
      set register_sum [expr {$register_sum + $late}]
      set register_midway_sum [expr {$register_midway_sum + ($late + [get_property $pin arrival_min_rise]) / 2.0}]
      incr registers
    }
  }
  if {$count == 0} {
    puts [format "FAIL %-14s no clocked sink found" $name]
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  set ok [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
  puts [format "%-4s %-14s sinks %5d  insertion %.3f ns  skew %.3f ns  %s" [expr {$ok ? "ok" : "FAIL"}] $name $count $latest $skew $corner]
  puts [format "     %-14s earliest %.3f  register mean %.3f  midway %.3f  latest %.3f%s" $name $earliest \
    [expr {$registers ? $register_sum / $registers : 0.0}] [expr {$registers ? $register_midway_sum / $registers : 0.0}] $latest \
    [expr {[llength $macro_arrivals] ? [format "  SRAM clock pins %.3f to %.3f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : ""}]]
  if {!$ok} {
    incr failures
  }
}

# utilization of the core by cells and macros, fill and taps aside
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
puts [format "utilization %.1f%% of a %.0f x %.0f um core" [expr {100.0 * $used / $core_area}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures domains over the skew or insertion target"
  exit 1
}
puts "CLOCK REPORT PASS"
