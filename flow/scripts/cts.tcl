set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl
open_stage 3_place.odb
set block [ord::get_db_block]

# the fences have placed the bands; the legalizer keeps any other cell out of a fence, and a
# hold buffer or diode at a west-edge port then lies beyond its reach, so they go from here on
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_buf_1}

# up to run K the tree was built and balanced on the stock wire figures, which gave run F's
# insertion within 3 ps of its extraction (2.945 and 2.942 ns) with clock nets on every layer
source $platform_dir/setRC.tcl

# the clock nets are routed on Metal4 and Metal5 (route.tcl), whose resistance is a quarter to a
# half of Metal2's and Metal3's: on run K's tree, global route put clk_core's latest sink at
# 2.49 ns against 3.62 on every layer, skew 0.37 against 1.18 ns (runs/r07). The tree is built and
# balanced on those two layers' mean figures, scaled to a routed layout's clock nets
# (clock_rc.tcl, made by flow/calibrate.py from run L: run L's factors, the placement
# calibration's for clock nets on every layer in run K, read run L's clock nets 18% under their
# extracted capacitance and the west strip net 39% under, runs/r09);
# the placement estimate gives a clock net the signal figures, so both are set here, and the
# repair after the tree takes the scaled ones again
proc clock_layer_rc {} {
  source $::scripts_dir/clock_rc.tcl
  lassign $clock_layer_scale cap_scale res_scale
  lassign [clock_layer_figures] res cap
  set res [expr {$res * $res_scale}]
  set cap [expr {$cap * $cap_scale}]
  set_wire_rc -signal -resistance $res -capacitance $cap
  set_wire_rc -clock -resistance $res -capacitance $cap
  puts [format "clock tree: wire figures %.3g kohm/um, %.3g pF/um" $res $cap]
}
clock_layer_rc

# clk_core's trunk stays off the banks (trunk.tcl); the tree builder then builds a tree for each
# of its taps, each of the other domains and each clock gate's output, and buffers no net above them
# clk_core enters at mid-height on the west edge and its mux stands in the centre channel, about
# 825 um east: the port's own driver reached the mux output 0.45 ns late over that wire (runs/r06),
# so a buf_16 beside the pin drives it
set port_net [get_nets [[[$block findBTerm clk_core] getNet] getName]]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $port_net \
  -load_pins [get_pins -of_objects $port_net -filter "direction == input"] \
  -location [list [expr {[$port_box xMax] / double($dbu) + 15.0}] [expr {[$port_box yMin] / double($dbu)}]] \
  -buffer_name clk_core_port -net_name clk_core_port_net]
[sta::sta_to_db_inst $port_buffer] setSourceType NETLIST

source [file dirname [info script]]/trunk.tcl
proc mux_output_net {domain} {
  set mux [lindex [get_cells u_clock_mux_${domain}*] 0]
  get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
}
set clk_nets [build_core_trunk [mux_output_net core]]
foreach domain {host ch reg} {
  lappend clk_nets [mux_output_net $domain]
}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    lappend clk_nets {*}[flat_gated_tree $inst]
  }
}
puts "clock tree: [llength $clk_nets] clock nets get a tree"
detailed_placement

# the kit's fanout limit of 8 binds the leaves
clock_tree_synthesis -clk_nets [join $clk_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
detailed_placement

# the builder's own root buffer of a gated tree can drive more than the kit's 8 (run K: 16 at
# clkbuf_0 of head 0's parity clock, runs/r07): such loads go in groups of at most 8, by place,
# each behind a buf_8 at its centre, ahead of the balancing below
proc split_clock_fanout {limit} {
  set split 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set cell [sta::find_instance [$inst getName]]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$net eq ""} continue
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $x $y $pin]
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    set parts [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set part [lrange $loads $start [expr {$start + $size - 1}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $part {lindex $load 2}] \
        -location [load_centre [lmap load $part {lindex $load 2}]] -buffer_name clock_split -net_name clock_split
    }
    puts "clock fanout: [$inst getName] drove [llength $loads], now $parts buffers"
    incr split
  }
  return $split
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the tree clocks a few gated leaves, the banks' address registers at the column's ends among
# them, up to 0.7 ns ahead of clk_core's latest sink (runs/r05). The builder ignores
# set_clock_latency on pins, so each leaf net whose sinks lead the latest sink, as the tree
# left it, by more than 0.45 ns gets a buffer at the centre of its loads, up to three in a row.
# The latest sink stays the reference, so a buffered leaf cannot raise the bar for the rest.
proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"] {
        set pin_clocks [get_property $pin clocks]
        if {$pin_clocks ne "" && [lsearch -exact [get_name $pin_clocks] $clock] >= 0} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return $arrivals
}
proc load_centre {loads} {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]
}
if {[split_clock_fanout 8]} {
  detailed_placement
}
estimate_parasitics -placement

# each tap's tree and each clock gate's tree ends at its own depth; so the trunk is balanced at the
# taps and gates first: a tap or gate whose sinks all end ahead of the latest sink gets a chain of
# buffers at the tap's output or the gate's clock pin, about one for each 0.09 ns that it leads by.
# A chain legalized apart is slower than that, and the first round's chains overshot the mark by up
# to 0.17 ns (runs/r06), so the first round counts 0.12 ns a buffer and the later ones top up.
proc tap_of {pin} {
  set driver ""
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match clk_core_tap* [get_full_name $cell]] || [string match *lgcp* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {$inputs eq ""} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}
proc tap_latest {} {
  set latest [dict create]
  foreach entry [sink_arrivals clk_core] {
    lassign $entry arrival pin
    set tap [tap_of $pin]
    if {$tap eq ""} continue
    if {![dict exists $latest $tap] || [dict get $latest $tap] < $arrival} {
      dict set latest $tap $arrival
    }
  }
  return $latest
}
# the clock gates' sinks end latest and set the mark, which stays where the tree left it
set reference [tcl::mathfunc::max {*}[lmap entry [sink_arrivals clk_core] {lindex $entry 0}]]
set pad_step [dict create 1 0.12 2 0.09 3 0.09]
foreach round {1 2 3} {
  set taps [tap_latest]
  set padded 0
  dict for {tap arrival} $taps {
    set count [expr {min(12, int(($reference - $arrival) / [dict get $pad_step $round]))}]
    if {$count < 1} continue
    set location [[sta::sta_to_db_inst [get_cells $tap]] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    if {[string match clk_core_tap* $tap]} {
      # a tap: the chain after it, ahead of its tree
      set output [get_nets -of_objects [get_pins -of_objects [get_cells $tap] -filter "direction == output"]]
      for {set i 0} {$i < $count} {incr i} {
        set loads [get_pins -of_objects $output -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $output -load_pins $loads -location $location \
          -buffer_name clock_tap_delay -net_name clock_tap_delay
      }
    } else {
      # a clock gate on a branch: the chain ahead of its clock pin
      set clock_pin [get_pins -of_objects [get_cells $tap] -filter "lib_pin_name == CLK"]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pin -location $location \
          -buffer_name clock_gate_delay -net_name clock_gate_delay
      }
    }
    incr padded $count
  }
  puts [format "clock balance: tap round %d, %d taps end %.3f ns or earlier, %d buffers" $round [dict size $taps] $reference $padded]
  if {$padded == 0} break
  detailed_placement
  estimate_parasitics -placement
}

set arrivals [sink_arrivals clk_core]
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
puts [format "clock balance: clk_core sinks %.3f to %.3f ns after the tree" $earliest $latest]
foreach round {1 2 3} {
  set nets [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival < $latest - 0.45} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  puts "clock balance: round $round, [dict size $nets] leaf nets lead the latest sink by over 0.45 ns"
  if {[dict size $nets] == 0} break
  dict for {name net} $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [load_centre $loads] \
      -buffer_name clock_balance -net_name clock_balance
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [sink_arrivals clk_core]
}
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
set now_latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
puts [format "clock balance: clk_core sinks %.3f to %.3f ns after balancing" $earliest $now_latest]

# a gated tree's cluster can take a flop far from the rest (bank 6's write register, 490 um from
# its neighbours, read 323 ps at typical against 150, runs/r06); clock pins over 0.22 ns at slow
# (about 110 ps at typical) get a buffer beside them, one for each group within 60 um
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.22} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set slew_buffers 0
dict for {name pins} $slow_sinks {
  while {[llength $pins]} {
    set first [lindex $pins 0]
    lassign [load_centre [list $first]] fx fy
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [load_centre [list $pin]] px py
      if {abs($px - $fx) + abs($py - $fy) < 60.0} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [load_centre $group] \
      -buffer_name clock_slew -net_name clock_slew
    incr slew_buffers
    set pins $rest
  }
}
puts "clock slew: $slew_buffers buffers for [dict size $slow_sinks] clock nets with sinks over 0.22 ns"
if {$slew_buffers} {
  detailed_placement
}

estimate_parasitics -placement
report_clock_skew
timing_summary "clock tree"

# timing repair on the scaled wire estimate. repair_design here put its buffers on the bank buses
# at steiner points over the banks, and the legalizer moved them into other channels: global
# route after the tree overflowed by 4,622 (run I), against 447 congestion markers without it
scaled_wire_rc
estimate_parasitics -placement
electrical_summary "clock tree"

repair_timing -setup -setup_margin 0.05
repair_hold 0.05
detailed_placement

# hold buffers and their legalization cost setup on long chains, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary "clock tree repaired"
report_worst_slack -min -digits 3
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1
  }
}

save_stage 4_cts.odb
