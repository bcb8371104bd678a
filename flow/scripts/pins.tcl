set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clk_core at mid-height on the west edge, on a Metal3 track
set die [$block getDieArea]
set middle [expr {0.42 * round(([$die yMin] + [$die yMax]) / 2.0 / $dbu / 0.42)}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0 $middle] -pin_size {0.8 0.2} -force_to_die_boundary

clear_io_pin_constraints
set_io_pin_constraint -pin_names [port_names {host_* clk_host}] -region left:*
set_io_pin_constraint -pin_names [port_names {ch_* clk_ch}] -region right:*

# south pins stay clear of the column, since nothing routes upright across bank 0
set column_left [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_left [expr {min($column_left, [[$inst getBBox] xMin])}]
  }
}
set_io_pin_constraint -pin_names [port_names {reg_* rst_* test_mode scan_* clk_reg clk_test}] \
  -region bottom:0-[expr {$column_left / $dbu - 20}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20
