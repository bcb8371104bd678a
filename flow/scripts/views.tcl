set step $::env(VIEW_STEP)
switch $step {
  layout { set corners slow }
  timing { set corners $::env(VIEW_CORNER) }
  constraints { set corners {slow fast} }
  default { error "views: unknown step $step" }
}
source [file dirname [info script]]/load.tcl
read_db $build/final.odb
set views $build/views
set generator "written by flow/scripts/views.tcl"

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the tool's output (PATH.raw) with the generator named on top
proc write_view {path header text} {
  set file [open $path.tmp w]
  puts $file $header
  puts -nonewline $file $text
  close $file
  file rename -force $path.tmp $path
  file delete $path.raw
}

# netlists and abstract
if {$step eq "layout"} {
  write_verilog $views/tfi.v
  write_verilog -include_pwr_gnd $views/tfi_power.v

  # only the supply straps may lie on TopMetal1, and nothing above it
  set block [ord::get_db_block]
  set top [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] < $top} continue
        if {[$net getSigType] ni {POWER GROUND} || [$layer getName] ne "TopMetal1"} {
          error "views: [$net getName] has special wiring on [$layer getName]"
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] >= $top} {
        error "views: [$net getName] is routed on [$layer getName]"
      }
    }
  }

  # the abstract covers TopMetal1 with an obstruction over the straps, which would bar the
  # chip's grid from the supply pins, so that layer is dropped from OBS (the straps are the pins)
  write_abstract_lef -bloat_occupied_layers $views/tfi.lef.raw
  set text [read_text $views/tfi.lef.raw]
  if {![regexp {^(.*\n  OBS\n)(.*?)(\n  END\nEND tfi\n.*)$} $text - head obstructions tail]} {
    error "views: no OBS section in the abstract"
  }
  if {[regsub {\s*LAYER TopMetal1 ;(\n\s*RECT[^\n]*)+} $obstructions {} obstructions] != 1
      || [string first TopMetal2 $text] >= 0} {
    error "views: the abstract has no TopMetal1 obstruction, or has TopMetal2 shapes"
  }
  set text $head$obstructions$tail
  write_view $views/tfi.lef "# $generator (write_abstract_lef) from the final layout" $text
}

# timing model at one corner
if {$step eq "timing"} {
  read_spef $views/tfi_$corners.spef

  # the chip's own tree drives the clock pins, so their drivers are left out, or write_timing_model
  # counts a driver's delay into every arc. The port loads are left out too. The model sets them
  # aside, but its delays to the outputs kept the SDC's load and its load tables then added it
  # again (50 ps at 20 fF, slow).
  set ::clock_tree_built 1
  set dropped {}
  rename set_driving_cell sdc_set_driving_cell
  rename set_load sdc_set_load
  proc set_load {args} {}
  proc set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $sources} {
        lappend ::dropped [get_full_name $port]
      } else {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
  read_sdc $::env(SDC_FILE)
  foreach command {set_driving_cell set_load} {
    rename $command {}
    rename sdc_$command $command
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[lsort $dropped] ne [lsort $clock_ports]} {
    error "views: clock drivers dropped on {$dropped}, clocks enter at {$clock_ports}"
  }

  write_timing_model -library_name tfi_$corners -cell_name tfi $views/tfi_$corners.lib.raw
  set text [read_text $views/tfi_$corners.lib.raw]

  # the supplies come out as plain input pins, and are made pg_pins as in the kit's SRAM models
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern [format {\n( *)pin\("%s"\) \{[^\}]*\}} $name]
    set replacement "\n\\1pg_pin ($name) {\n\\1  pg_type : $type;\n\\1  voltage_name : $name;\n\\1}"
    if {[regsub $pattern $text $replacement text] != 1} {
      error "views: no pin $name in the timing model"
    }
  }
  if {![regexp {\n *nom_voltage *: *([0-9.]+);} $text - voltage]} {
    error "views: no nom_voltage in the timing model"
  }
  regsub {\n( *)nom_voltage[^\n]*} $text "&\n\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);" text
  write_view $views/tfi_$corners.lib \
    "/* $generator (write_timing_model) from the final layout at $corners, clock drivers left out */" $text
}

# constraints of one mode
if {$step eq "constraints"} {
  foreach corner $corners {
    read_spef -corner $corner $views/tfi_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set path $views/tfi_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $path.raw
  set text [read_text $path.raw]
  write_view $path [join [list \
    "# $generator (write_sdc) from [file tail $::env(VIEW_SDC)] on the final layout." \
    "# The block is delivered with its clock tree built, so these are its constraints with" \
    "# ::clock_tree_built set: clocks propagated, generated clocks on the clock muxes in shift," \
    "# and port budgets counted from the register chosen nearest the mean clock arrival at both" \
    "# corners. They are written out flat and need neither that variable nor /opt/signoff/sdc.tcl."] \n] $text
}

puts "views: $step done"
