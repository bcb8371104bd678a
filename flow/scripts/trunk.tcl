# clk_core trunk. The tree builder joins its branch points by straight wires, and over the macro
# column those wires cannot run upright: Metal2 and Metal4 are the banks' own, so the router took
# each crossing round the column (a 230 um branch came out at 178 fF; insertion 2.44 ns estimated,
# 4.24 ns extracted, runs/r05). This trunk keeps every wire off the banks: from the root beside the
# strip of the side with more clock gates, along the centre channel to the free strips beside the
# column, up and down each strip in a balanced tree (strip end, a buffer for each half of a strip
# with more than four branches, branch, leaf) to the four pair channels' heights, and from there
# to taps, one for each group of sinks that the banks do not divide (a band zone, or one half of
# a channel); the clock gates hang on the branches above the leaves, or on gate branches beside
# them, since a gate and its own tree follow them. Every tap of a strip is the same number of
# stages from the root; the tree builder then builds one tree per tap.
# Returns the tap nets.

proc trunk_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc trunk_insert {net loads x y name} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  # the tree builder takes a net whose driver is a repair buffer of its own masters for a tree
  # already built (CTS-0105) and skips it, so the trunk's buffers are marked as the netlist's
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
  return $buffer
}

proc trunk_input {buffer} {
  get_pins -of_objects $buffer -filter "direction == input"
}

proc trunk_output_net {buffer} {
  get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]
}

proc build_core_trunk {root_net_name {group_limit 350}} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set ::dbu $dbu
  set core [$block getCoreArea]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  # the column and the channels between its banks, from below the first to above the last
  set banks {}
  set column_left 1e9
  set column_right -1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend banks [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set column_left [expr {min($column_left, [$box xMin] / double($dbu))}]
    set column_right [expr {max($column_right, [$box xMax] / double($dbu))}]
  }
  set banks [lsort -real -index 0 $banks]
  set channels {}
  set low $core_bottom
  foreach bank $banks {
    lassign $bank bank_low bank_high
    if {$bank_low - $low > 10.0} {
      lappend channels [list $low $bank_low]
    }
    set low $bank_high
  }
  if {$core_top - $low > 10.0} {
    lappend channels [list $low $core_top]
  }
  # pair channels hold the banks' registers; the trunk's leaves stand at their heights
  set levels {}
  foreach channel $channels {
    lassign $channel low high
    if {$high - $low > 100.0} {
      lappend levels [expr {($low + $high) / 2.0}]
    }
  }
  if {[llength $levels] != 4} {
    error "trunk: expected four pair channels, found [llength $levels] in $channels"
  }
  set centre_channel ""
  foreach channel $channels {
    lassign $channel low high
    if {$low > [lindex $levels 1] && $high < [lindex $levels 2]} {
      set centre_channel $channel
    }
  }
  if {$centre_channel eq ""} {
    error "trunk: no centre channel between [lindex $levels 1] and [lindex $levels 2]"
  }
  set centre_y [expr {([lindex $centre_channel 0] + [lindex $centre_channel 1]) / 2.0}]
  set centre_x [expr {($column_left + $column_right) / 2.0}]
  set strip_x [dict create W [expr {$column_left - 20.0}] E [expr {$column_right + 20.0}]]

  # sinks by group: a channel's half in the column, or a band zone beside it (nearest level)
  set root_net [get_nets $root_net_name]
  set sinks [get_pins -of_objects $root_net -filter "direction == input"]
  set groups [dict create]
  foreach pin $sinks {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [trunk_location $inst] x y
    set side [expr {$x < $centre_x ? "W" : "E"}]
    if {$x >= $column_left && $x <= $column_right} {
      set index 0
      set best 1e9
      for {set i 0} {$i < [llength $channels]} {incr i} {
        lassign [lindex $channels $i] low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$distance < $best} {
          set best $distance
          set index $i
        }
      }
      lassign [lindex $channels $index] low high
      set anchor [expr {($low + $high) / 2.0}]
      set key "channel$index"
      set axis x
    } else {
      set anchor $y
      set key band
      set axis y
    }
    set zone 0
    for {set i 1} {$i < 4} {incr i} {
      if {abs($anchor - [lindex $levels $i]) < abs($anchor - [lindex $levels $zone])} {
        set zone $i
      }
    }
    # clock gates get taps of their own: their trees end a gate and a tree later than a flop's
    set kind [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "gates" : "flops"}]
    dict lappend groups [list $zone $side $key $axis $kind] [list $x $y $pin]
  }

  # a tap for each group, or for each part of a large group split along its long axis
  set taps [dict create]
  set tap_nets {}
  set ::trunk_gate_pins [dict create]
  set gate_count [dict create W 0 E 0]
  set tap_count 0
  dict for {group members} $groups {
    lassign $group zone side key axis kind
    if {$kind eq "gates"} {
      dict incr gate_count $side [llength $members]
      dict lappend ::trunk_gate_pins [list [expr {$zone / 2}] $side] {*}[lmap member $members {list [lindex $member 2] $key}]
      puts [format "trunk: gates zone %d %s %-9s %4d gates on the branch" $zone $side $key [llength $members]]
      continue
    }
    set members [lsort -real -index [expr {$axis eq "x" ? 0 : 1}] $members]
    set parts [expr {int(ceil([llength $members] / double($group_limit)))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      set part [lrange $members $start [expr {$start + $size - 1}]]
      set x 0.0
      set y 0.0
      set loads {}
      foreach member $part {
        lassign $member px py pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend loads $pin
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      set tap [trunk_insert $root_net $loads $x $y clk_core_tap]
      dict lappend taps [list $zone $side] $tap
      lappend tap_nets [get_full_name [trunk_output_net $tap]]
      incr tap_count
      puts [format "trunk: tap %-28s zone %d %s %-9s %-5s %4d sinks at %7.1f %7.1f" [get_full_name $tap] $zone $side $key $kind [llength $part] $x $y]
    }
  }

  # leaves on the strips at the pair channels' heights, then the balanced tree above them
  set leaves [dict create]
  dict for {key list} $taps {
    lassign $key zone side
    set loads [lmap tap $list {trunk_input $tap}]
    dict set leaves $key [trunk_insert $root_net $loads [dict get $strip_x $side] [lindex $levels $zone] clk_core_trunk_leaf]
  }
  set a_loads {}
  foreach side {W E} {
    set x [dict get $strip_x $side]
    set branch_inputs {}
    foreach pair {{0 1} {2 3}} {
      set loads {}
      foreach zone $pair {
        if {[dict exists $leaves [list $zone $side]]} {
          lappend loads [trunk_input [dict get $leaves [list $zone $side]]]
        }
      }
      # the clock gates stand two stages above the flops' taps, since a gate and its own tree come
      # after them. A branch took them all and drove 21 pins against the kit's fanout limit of 8
      # (runs/r06), so beyond four they hang in groups of eight on gate branches beside it.
      set half [expr {[lindex $pair 0] / 2}]
      set gates {}
      if {[dict exists $::trunk_gate_pins [list $half $side]]} {
        set gates [dict get $::trunk_gate_pins [list $half $side]]
      }
      set y [expr {([lindex $levels [lindex $pair 0]] + [lindex $levels [lindex $pair 1]]) / 2.0}]
      if {[llength $gates] > 4} {
        # gate branches by the gates' own group (a pair channel, or a band zone), at most eight
        # each, standing at their gates' centre: run K took gates of two channels on one branch
        # placed half way to the strip, 620 um from bank 5's gates, whose trees then ended
        # 0.2 ns after every other (2.905 ns, runs/r07)
        set by_group [dict create]
        foreach entry $gates {
          lassign $entry pin group
          dict lappend by_group $group [list {*}[trunk_location [[sta::sta_to_db_pin $pin] getInst]] $pin]
        }
        # up to four band gates, which stand beside the strip, stay on the branch itself: with
        # the per-head readout a gate branch of two band gates took the west strip end to 9
        # inputs against the kit's fanout limit of 8 (runs/r11)
        set direct {}
        if {[dict exists $by_group band] && [llength [dict get $by_group band]] <= 4} {
          set direct [lmap member [dict get $by_group band] {lindex $member 2}]
          dict unset by_group band
        }
        dict for {group placed} $by_group {
          set placed [lsort -real -index 0 $placed]
          set parts [expr {int(ceil([llength $placed] / 8.0))}]
          set size [expr {int(ceil([llength $placed] / double($parts)))}]
          for {set start 0} {$start < [llength $placed]} {incr start $size} {
            set part [lrange $placed $start [expr {$start + $size - 1}]]
            set gx [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 0}]] / [llength $part]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 1}]] / [llength $part]}]
            set gate_branch [trunk_insert $root_net [lmap member $part {lindex $member 2}] $gx $gy clk_core_trunk_gates]
            lappend branch_inputs [trunk_input $gate_branch]
            puts [format "trunk: gate branch %s %-10s %d gates at %7.1f %7.1f" $side $group [llength $part] $gx $gy]
          }
        }
        set gates $direct
      } else {
        set gates [lmap entry $gates {lindex $entry 0}]
      }
      lappend loads {*}$gates
      if {![llength $loads]} continue
      set branch [trunk_insert $root_net $loads $x $y clk_core_trunk_branch]
      lappend branch_inputs [trunk_input $branch]
    }
    if {[llength $branch_inputs] > 8} {
      error "trunk: the $side strip end would drive [llength $branch_inputs] branches"
    }
    # a strip end with more than four branches drove them over the column's whole height: run L's
    # west strip net carried 0.89 pF extracted, twice its estimate, and took 0.58 ns to its gate
    # branches (runs/r09). Each half of such a strip, below and above the centre channel, gets a
    # buffer of its own on the strip at its branches' mean height.
    if {[llength $branch_inputs] > 4} {
      set halves [dict create]
      foreach input $branch_inputs {
        lassign [trunk_location [[sta::sta_to_db_pin $input] getInst]] - by
        dict lappend halves [expr {$by < $centre_y ? "low" : "high"}] [list $by $input]
      }
      set branch_inputs {}
      dict for {half members} $halves {
        set hy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set half_buffer [trunk_insert $root_net [lmap member $members {lindex $member 1}] $x $hy clk_core_trunk_half]
        lappend branch_inputs [trunk_input $half_buffer]
        puts [format "trunk: %s strip %s half, %d branches, buffer at %7.1f %7.1f" $side $half [llength $members] $x $hy]
      }
    }
    if {[llength $branch_inputs]} {
      set strip_end [trunk_insert $root_net $branch_inputs $x $centre_y clk_core_trunk_strip]
      lappend a_loads [trunk_input $strip_end]
    }
  }
  # the root and the clock mux ahead of it stand by the strip of the side with more clock gates,
  # whose trees end latest: from the mux in the centre channel, run L's clock ran 825 um east and
  # back 410 um to the west strip (runs/r09); the other strip's path is as long either way
  set heavy [expr {[dict get $gate_count W] >= [dict get $gate_count E] ? "W" : "E"}]
  set root_x [expr {[dict get $strip_x $heavy] + ($heavy eq "W" ? -10.0 : 10.0)}]
  set mux [[sta::sta_to_db_pin [get_pins -of_objects $root_net -filter "direction == output"]] getInst]
  $mux setLocation [expr {round(($root_x + ($heavy eq "W" ? -10.0 : 10.0)) * $dbu)}] [expr {round($centre_y * $dbu)}]
  puts [format "trunk: %d gates west, %d east; root and %s by the %s strip at %7.1f %7.1f" \
    [dict get $gate_count W] [dict get $gate_count E] [$mux getName] $heavy $root_x $centre_y]
  set root [trunk_insert $root_net $a_loads $root_x $centre_y clk_core_trunk_root]
  set left [llength [get_pins -of_objects $root_net -filter "direction == input"]]
  if {$left != 1} {
    error "trunk: $root_net_name drives $left pins besides the trunk's root, expected 1"
  }
  puts "trunk: [llength $sinks] clk_core sinks on $tap_count taps, [dict size $leaves] leaves"
  return $tap_nets
}

# A clock gate whose sinks spread along the west band over more than span_limit um got a tree of
# six levels from the tree builder, its distance repeaters among them: run L's pass hold registers
# (256 sinks over 1,274 um) ended at 2.825 ns, 0.10 ns after any other clk_core tree, and set the
# insertion delay (runs/r08). Such a gate gets its own tree of three levels instead: a buf_16 at
# the gate, one buf_16 for each part of at most part_limit um (and at most 64 sinks) along the
# long axis at its centre, and a buf_8 for each group of at most 8 sinks of a part, taken in two
# columns across the short axis when the part is wider than 60 um; the gate moves to the sinks'
# centre. Returns the gate's clock net
# for the tree builder, or nothing when it built the tree itself.
proc flat_gated_tree {inst {span_limit 800.0} {part_limit 300.0}} {
  set gclk_net [[$inst findITerm GCLK] getNet]
  set net [get_nets [$gclk_net getName]]
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend sinks [list {*}[trunk_location [[sta::sta_to_db_pin $pin] getInst]] $pin]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($x_span, $y_span)}]
  if {$span <= $span_limit} {
    return [list [$gclk_net getName]]
  }
  set long [expr {$y_span >= $x_span ? 1 : 0}]
  set short [expr {1 - $long}]
  set parts [expr {max(int(ceil($span / $part_limit)), int(ceil([llength $sinks] / 64.0)))}]
  if {$parts > 8} {
    error "flat tree: [$inst getName] would need $parts parts"
  }
  set sinks [lsort -real -index $long $sinks]
  set size [expr {int(ceil([llength $sinks] / double($parts)))}]
  set part_inputs {}
  set leaf_count 0
  for {set start 0} {$start < [llength $sinks]} {incr start $size} {
    set part [lrange $sinks $start [expr {$start + $size - 1}]]
    set across [lmap sink $part {lindex $sink $short}]
    set columns [list $part]
    if {[tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] > 60.0} {
      set sorted [lsort -real -index $short $part]
      set middle [expr {[llength $sorted] / 2}]
      set columns [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
    }
    set leaf_inputs {}
    foreach column $columns {
      set column [lsort -real -index $long $column]
      set groups [expr {int(ceil([llength $column] / 8.0))}]
      set group_size [expr {int(ceil([llength $column] / double($groups)))}]
      for {set g 0} {$g < [llength $column]} {incr g $group_size} {
        set group [lrange $column $g [expr {$g + $group_size - 1}]]
        set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set leaf [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [lmap sink $group {lindex $sink 2}] \
          -location [list $gx $gy] -buffer_name clock_flat_leaf -net_name clock_flat_leaf_net]
        [sta::sta_to_db_inst $leaf] setSourceType NETLIST
        lappend leaf_inputs [trunk_input $leaf]
        incr leaf_count
      }
    }
    if {[llength $leaf_inputs] > 8} {
      error "flat tree: a part of [$inst getName] would drive [llength $leaf_inputs] leaves"
    }
    set px [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part]}]
    set py [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set part_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $leaf_inputs \
      -location [list $px $py] -buffer_name clock_flat_part -net_name clock_flat_part_net]
    [sta::sta_to_db_inst $part_buffer] setSourceType NETLIST
    lappend part_inputs [trunk_input $part_buffer]
  }
  # the gate and the root stand at the sinks' centre, where the tree builder had moved run L's
  # hold gate (400 um from where placement left it); the legalizer places both after
  set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
  set root [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $part_inputs \
    -location [list $gx $gy] -buffer_name clock_flat_root -net_name clock_flat_root_net]
  [sta::sta_to_db_inst $root] setSourceType NETLIST
  puts [format "flat tree: %s, %d sinks over %.0f um, %d parts, %d leaves" [$inst getName] [llength $sinks] $span $parts $leaf_count]
  return {}
}
